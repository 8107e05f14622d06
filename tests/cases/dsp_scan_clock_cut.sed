# ============================================================================
# dsp_scan_clock_cut.sed
# DSP clock mux of the partition without scan_clk
# ============================================================================
/clock_mux u_dsp_clock_mux (/,/);/s/\.scan_clk (scan_clk)/.scan_clk (1'b0)/
