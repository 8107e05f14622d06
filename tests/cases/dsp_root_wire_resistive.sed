# ============================================================================
# dsp_root_wire_resistive.sed
# dsp_clk root wire at 100 kOhm
# ============================================================================
# @NET@ is the extraction's index of the net from the DSP clock mux to the
# root buffer of the tree, @DRIVER@ the mux's index.
/^\*D_NET \*@NET@ /,/^\*END/s/^\([0-9]* \*@DRIVER@:@PIN@ \*@NET@:[0-9]*\) [0-9.e+-]*$/\1 100000/
