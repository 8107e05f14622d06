# ============================================================================
# clock_buffer_removed.sed
# One branch buffer of core_clk's tree dropped
# ============================================================================
# @BUFFER@ is a buffer of the tree that drives leaf buffers alone
/^ sg13g2_[a-z0-9_]* @BUFFER@ (/,/;$/d
