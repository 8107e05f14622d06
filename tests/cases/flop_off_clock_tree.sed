# ============================================================================
# flop_off_clock_tree.sed
# One core_clk flop clocked straight from the port
# ============================================================================
/^ sg13g2_sdfrbpq_1 \\u_drain\.started\[5\]\$_DFFE_PP0P_ /,/;$/s/\.CLK(clknet_leaf_[0-9]*_core_clk)/.CLK(core_clk)/
