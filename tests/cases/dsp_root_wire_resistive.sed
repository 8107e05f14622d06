# ============================================================================
# dsp_root_wire_resistive.sed
# dsp_clk root wire at 100 kOhm
# ============================================================================
# Net *168 is _00168_ of partition layout r21, from the clock mux to the
# root buffer of the tree.
/^\*D_NET \*168 /,/^\*END/s/^\(1 \*[0-9]*:X \*168:1\) [0-9.e+-]*$/\1 100000/
