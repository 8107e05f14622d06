# ============================================================================
# bond_port.sdc
# Port partition timing in functional and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode and variant
# ----------------------------------------------------------------------------
# BOND_MODE is func or shift. BOND_VIEWS=1 leaves out the input drivers, for
# writing the timing views that the top reads.
proc bond_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set mode  [bond_setting BOND_MODE func]
set views [bond_setting BOND_VIEWS 0]

set core_period 7.0765
set dsp_period  14.153
set scan_period 40.0

set reset_partition_share 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name dsp_clk  -period $dsp_period  [get_ports dsp_clk]

  set_clock_uncertainty -setup 0.2123 [get_clocks core_clk]
  set_clock_uncertainty -hold  0.05   [get_clocks core_clk]
  set_clock_uncertainty -setup 0.4246 [get_clocks dsp_clk]
  set_clock_uncertainty -hold  0.05   [get_clocks dsp_clk]
} else {
  # The top's clock mux puts scan_clk on core_clk during shift, so both pins
  # carry the one test clock.
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]

  set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode: scan flops take D, the DSP clock mux passes dsp_clk and
  # every reset synchronizer drives its domain.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers are not bypassed.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift: scan flops take SCD and the DSP clock mux passes scan_clk.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: every reset comes straight from its pin.
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers, loads and fanout
# ----------------------------------------------------------------------------
# Outputs drive a short wire at the top and one register or buffer (10 fF).
if {!$views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

set reset_ports [get_ports {core_rst_n dsp_rst_n}]

if {$mode eq "func"} {

  # --------------------------------------------------------------------------
  # DSP port (dsp_clk, timed at the pins)
  # --------------------------------------------------------------------------
  # Inputs keep the top's budget because data and clock cross the same short
  # gap to the die edge. Outputs lose both crossings, 0.1 ns each.
  set dsp_inputs [get_ports {dsp_data* dsp_line* dsp_valid}]
  set dsp_xoff   [get_ports dsp_xoff*]

  set_input_delay  -clock dsp_clk -max 9.2 $dsp_inputs
  set_input_delay  -clock dsp_clk -min 2.0 $dsp_inputs
  set_output_delay -clock dsp_clk -max 9.4 $dsp_xoff
  set_output_delay -clock dsp_clk -min 0.0 $dsp_xoff

  # --------------------------------------------------------------------------
  # Link and configuration (core_clk)
  # --------------------------------------------------------------------------
  # Both ends are registers. The period less uncertainty (6.86 ns) is shared
  # about evenly: the top's side holds up to 2 mm of buffered wire to its
  # register port (about 1 ns) and its setup.
  set core_outside [at_mean_arrival core_clk]
  set link_inputs  [get_ports {link_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set link_outputs [get_ports {link_valid link_data* link_line* link_first link_last
                               link_bytes* link_seq* link_sop link_eop link_good
                               link_up cfg_ack cfg_rdata*}]

  set_input_delay  {*}$core_outside -max 3.5 $link_inputs
  set_input_delay  {*}$core_outside -min 0.0 $link_inputs
  set_output_delay {*}$core_outside -max 3.5 $link_outputs
  set_output_delay {*}$core_outside -min 0.0 $link_outputs

  # --------------------------------------------------------------------------
  # Resets
  # --------------------------------------------------------------------------
  # Raw resets are asynchronous and reach only synchronizers here. Of the one
  # core period from the top's port to the last synchronizer, this partition
  # takes 3.0 ns behind its pin and the top's route the other 4.0 ns.
  set_max_delay $reset_partition_share -ignore_clock_latency -from $reset_ports
  # Asynchronous pins have no hold relation to either clock.
  set_false_path -hold -from $reset_ports

  # --------------------------------------------------------------------------
  # Crossings between core_clk and dsp_clk
  # --------------------------------------------------------------------------
  # The clocks are asynchronous. Every crossing is a synchronizer, a Gray
  # pointer or a word that such a pointer qualifies, so only the datapath is
  # bounded. One core period keeps the bits of a pointer that steps every core
  # cycle within one step of each other, in both directions.
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks dsp_clk] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks dsp_clk]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dsp_clk]

  # --------------------------------------------------------------------------
  # Test ports
  # --------------------------------------------------------------------------
  # Chain 0 holds the core side and chain 1 the DSP side. Their ports carry
  # nothing while scan_en is low, but the paths exist, so each is timed to the
  # clock of its chain with half a period, the DSP side at the pins.
  set_input_delay  {*}$core_outside -max 3.5 [get_ports {scan_in[0]}]
  set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
  set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[0]}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]

  set_input_delay  -clock dsp_clk   -max 7.0 [get_ports {scan_in[1]}]
  set_input_delay  -clock dsp_clk   -min 0.0 [get_ports {scan_in[1]}]
  set_output_delay -clock dsp_clk   -max 7.0 [get_ports {scan_out[1]}]
  set_output_delay -clock dsp_clk   -min 0.0 [get_ports {scan_out[1]}]

} else {

  # --------------------------------------------------------------------------
  # Test ports (scan_clk)
  # --------------------------------------------------------------------------
  # The tester and pads take 10 ns at the top's pins, and the top's wire to
  # this partition up to 4 ns more.
  set scan_outside [at_mean_arrival scan_clk]

  set_input_delay  {*}$scan_outside -max 14.0 [get_ports scan_in*]
  set_input_delay  {*}$scan_outside -min 0.0  [get_ports scan_in*]
  set_output_delay {*}$scan_outside -max 14.0 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

  # --------------------------------------------------------------------------
  # Functional ports (scan_clk)
  # --------------------------------------------------------------------------
  # The functional pins are held by the tester during shift. They get the
  # test budget so that no input or output is left untimed.
  set held_inputs  [get_ports {dsp_clk dsp_data* dsp_line* dsp_valid link_ready
                               cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set held_outputs [get_ports {dsp_xoff* link_valid link_data* link_line*
                               link_first link_last link_bytes* link_seq*
                               link_sop link_eop link_good link_up cfg_ack
                               cfg_rdata*}]

  set_input_delay  {*}$scan_outside -max 14.0 $held_inputs
  set_input_delay  {*}$scan_outside -min 0.0  $held_inputs
  set_output_delay {*}$scan_outside -max 14.0 $held_outputs

  # In shift every register of the top behind these outputs takes its scan
  # input, so a change at them reaches no register. Their hold is therefore
  # bounded 2.0 ns early rather than at the mean arrival, which the repair
  # met with about 2 ns of delay cells on every link and configuration output
  # of layout r30, all of it on the functional paths into the top.
  set_output_delay {*}$scan_outside -min 2.0  $held_outputs

  # --------------------------------------------------------------------------
  # Resets (scan_clk)
  # --------------------------------------------------------------------------
  # In shift the raw resets reach every register through the bypassed
  # synchronizers, and only scan_clk runs. The tester drives
  # them within 10 ns of a scan_clk edge at the top's pins, and the top's
  # route takes up to its 4.0 ns share, so recovery and removal are checked
  # at every register against scan_clk.
  set_input_delay  {*}$scan_outside -max 14.0 $reset_ports
  set_input_delay  {*}$scan_outside -min 0.0  $reset_ports
}
