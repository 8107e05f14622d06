# ============================================================================
# open_on_core_reset.sed
# Line 0 open-packet flag reset by the core reset
# ============================================================================
# Bit 80 of a line's stored context is its open flag.
/^ sg13g2_[a-z0-9_]* @FLOP@ (/,/\.RESET_B(/s/\.RESET_B([^)]*)/.RESET_B(core_rst_n)/
