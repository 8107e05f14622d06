# ============================================================================
# expiry_decided_late.sed
# Expiry decided 30 cycles later in the group state
# ============================================================================
# The offset of 16 below the timeout places the decision LOSS_TIMEOUT - 15
# cycles after the timer's start. An offset of 14 above it places the
# decision at LOSS_TIMEOUT + 15, so the first word after a lone expiry leaves
# beyond the bound of LOSS_TIMEOUT + 8 cycles.
s/loss_timeout - 24'd16 : 24'd2;/loss_timeout + 24'd14 : 24'd2;/
