# ============================================================================
# flop_off_clock_tree.sed
# One core_clk flop clocked straight from the port
# ============================================================================
/^ sg13g2_[a-z0-9_]* @FLOP@ (/,/;$/s/\.CLK(@LEAF@)/.CLK(core_clk)/
