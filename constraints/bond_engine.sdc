# ============================================================================
# bond_engine.sdc
# Top-level timing in functional and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BOND_MODE is func or shift.
proc bond_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set mode [bond_setting BOND_MODE func]

set core_period 7.0765
set dsp_period  14.153
set scan_period 40.0
set dsp_ports   {0 1 2 3}

set reset_top_share 4.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 0.2123 [get_clocks core_clk]
  set_clock_uncertainty -hold  0.05   [get_clocks core_clk]

  foreach port $dsp_ports {
    create_clock -name dsp${port}_clk -period $dsp_period [get_ports dsp${port}_clk]
    set_clock_uncertainty -setup 0.4246 [get_clocks dsp${port}_clk]
    set_clock_uncertainty -hold  0.05   [get_clocks dsp${port}_clk]
  }
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode: scan flops take D and every clock mux passes its
  # functional clock, in the top and in each partition.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers are not bypassed.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift: scan flops take SCD and every clock mux passes scan_clk.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: every reset comes straight from its pin.
  set_case_analysis 1 [get_ports test_mode]
  # Shift: each partition's DSP clock mux passes scan_clk, so the DSP clocks
  # reach no register. They are held at 0 because the partitions' timing
  # views, written in functional mode, still show a clock pin there.
  set_case_analysis 0 [get_ports dsp*_clk]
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
# Outputs drive a short wire and one pad or register input (10 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

set reset_ports [get_ports {core_rst_n dsp*_rst_n}]

if {$mode eq "func"} {

  # --------------------------------------------------------------------------
  # DSP ports (dspN_clk, timed at the pins)
  # --------------------------------------------------------------------------
  foreach port $dsp_ports {
    set dsp_inputs [get_ports "dsp${port}_data* dsp${port}_line* dsp${port}_valid"]
    set dsp_xoff   [get_ports dsp${port}_xoff*]

    set_input_delay  -clock dsp${port}_clk -max 9.2 $dsp_inputs
    set_input_delay  -clock dsp${port}_clk -min 2.0 $dsp_inputs
    set_output_delay -clock dsp${port}_clk -max 9.2 $dsp_xoff
    set_output_delay -clock dsp${port}_clk -min 0.0 $dsp_xoff
  }

  # --------------------------------------------------------------------------
  # Egress and register port (core_clk)
  # --------------------------------------------------------------------------
  set core_outside [at_mean_arrival core_clk]
  set egress_in    [get_ports eg_ready]
  set egress_out   [get_ports {eg_valid eg_data* eg_group* eg_sof eg_eof eg_bytes* eg_err}]
  set reg_in       [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set reg_out      [get_ports {reg_ack reg_rdata*}]

  set_input_delay  {*}$core_outside -max 3.2 $egress_in
  set_input_delay  {*}$core_outside -min 0.0 $egress_in
  set_output_delay {*}$core_outside -max 3.2 $egress_out
  set_output_delay {*}$core_outside -min 0.0 $egress_out

  set_input_delay  {*}$core_outside -max 3.5 $reg_in
  set_input_delay  {*}$core_outside -min 0.0 $reg_in
  set_output_delay {*}$core_outside -max 3.5 $reg_out
  set_output_delay {*}$core_outside -min 0.0 $reg_out

  # --------------------------------------------------------------------------
  # Resets
  # --------------------------------------------------------------------------
  # Raw resets are asynchronous and reach only synchronizers, here and in the
  # partitions. One core period from the port to the last synchronizer lets
  # an assertion land within a cycle. Each partition takes 3.0 ns of it
  # behind its pin, so the route to the partition pins gets the other 4.0 ns.
  # Flat, those pins lie inside the hierarchy, and the period alone applies.
  set_max_delay $core_period -ignore_clock_latency -from $reset_ports
  set partition_resets [get_pins -quiet -filter "is_hierarchical == 0" \
                          {u_port*/core_rst_n u_port*/dsp_rst_n}]
  if {[llength $partition_resets]} {
    set_max_delay $reset_top_share -ignore_clock_latency -from $reset_ports -to $partition_resets
  }
  # Asynchronous pins have no hold relation to any clock.
  set_false_path -hold -from $reset_ports

  # --------------------------------------------------------------------------
  # Test ports
  # --------------------------------------------------------------------------
  # Chains 2N and 2N+1 are the core and DSP sides of partition N, chains 8
  # and 9 the top's own. Their ports carry nothing while scan_en is low, but
  # the paths exist, so each is timed to the clock of its chain. The
  # partitions take half a period at their pins, and the top's wire to them
  # up to 1.5 ns more.
  set core_chains [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
  set core_outs   [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]

  set_input_delay  {*}$core_outside -max 2.0 $core_chains
  set_input_delay  {*}$core_outside -min 0.0 $core_chains
  set_output_delay {*}$core_outside -max 2.0 $core_outs
  set_output_delay {*}$core_outside -min 0.0 $core_outs

  foreach port $dsp_ports {
    set chain       [expr {2 * $port + 1}]
    set dsp_outside [at_mean_arrival dsp${port}_clk]
    set_input_delay  {*}$dsp_outside -max 5.5 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$dsp_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$dsp_outside -max 5.5 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$dsp_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }

} else {

  # --------------------------------------------------------------------------
  # Test ports (scan_clk)
  # --------------------------------------------------------------------------
  # The tester and pads take 10 ns of the 40 ns shift period at each end.
  set scan_outside [at_mean_arrival scan_clk]

  set_input_delay  {*}$scan_outside -max 10.0 [get_ports scan_in*]
  set_input_delay  {*}$scan_outside -min 0.0  [get_ports scan_in*]
  set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

  # --------------------------------------------------------------------------
  # Functional ports (scan_clk)
  # --------------------------------------------------------------------------
  # The functional pins are held by the tester during shift. They get the
  # test budget so that no input or output is left untimed.
  set held_inputs  [get_ports {dsp*_data* dsp*_line* dsp*_valid eg_ready
                               reg_req reg_write reg_addr* reg_wdata*}]
  set held_outputs [get_ports {dsp*_xoff* eg_valid eg_data* eg_group* eg_sof
                               eg_eof eg_bytes* eg_err reg_ack reg_rdata*}]

  set_input_delay  {*}$scan_outside -max 10.0 $held_inputs
  set_input_delay  {*}$scan_outside -min 0.0  $held_inputs
  set_output_delay {*}$scan_outside -max 10.0 $held_outputs
  set_output_delay {*}$scan_outside -min 0.0  $held_outputs

  # --------------------------------------------------------------------------
  # Resets (scan_clk)
  # --------------------------------------------------------------------------
  # In shift the raw resets reach every register through the bypassed
  # synchronizers, and only scan_clk runs. The tester drives them as it
  # drives the other pins, so they get the same 10 ns of each scan_clk
  # period, and recovery and removal are checked at every register.
  set_input_delay  {*}$scan_outside -max 10.0 $reset_ports
  set_input_delay  {*}$scan_outside -min 0.0  $reset_ports
}
