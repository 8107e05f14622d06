# ============================================================================
# eco.tcl
# Top level: antenna cells at partitions, late fixes
# ============================================================================

# Estimates from the extraction rules are nominal, and the slow corner's
# extraction takes 12% more capacitance, 0.30 ns on layout r23's worst
# path, so the repair on global routes aims that far past zero
set route_setup_margin 0.30

# The partitions' abstract carries no antenna figures, so every net across a
# partition edge gets a diode: beside the partition's input pin, and beside
# each gate that a partition output drives
proc before_route {} {
  router_settings
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [iterm_point $target] x y
        set cell [odb::dbInst_create $block $diode "antenna_[incr count]"]
        [$cell findITerm A] connect $net
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
      }
    }
  }
  puts "antenna cells at partition edges: $count"
  global_connect
  detailed_placement
  route_resources
  reset_budget
}

# The top's logic lies in channels far larger than the cells need, so the
# repairs may spend more area on a near miss than the router's default
# allows. The router's own settings for that are kept with the tool.
proc router_settings {} {
  if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
  }
}

proc route_resources {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The constraints give the top 4.0 ns from a reset port to a partition pin,
# which the repair rounds after routing read and hold. The routing stage's
# repairs aim lower, at reset_share, so that the rounds' buffers still fit.
# Like the SRAMs' hold margin, this tighter bound serves the repairs only.
proc reset_budget {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      lappend pins {*}[get_pins "[$inst getName]/*rst_n"]
    }
  }
  # Functional mode only: in shift the tester's 10 ns input delay on the
  # resets would read this bound as a 12 ns miss and send the repair after it
  set_mode [lindex $::timing_modes 0]
  set_max_delay $::reset_share -ignore_clock_latency -from [get_ports {core_rst_n dsp*_rst_n}] -to $pins
}

# The routed trunk and taps part from the placement's estimate, so the
# branches of core_clk and the partitions' scan_clk pins are balanced again
# on the global routes
proc after_global_route {} {
  set ::trunk_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lappend ::trunk_cells [$inst getName]
    }
  }
  set port_pins [lmap port [instances_of $::partitions] {string cat [$port getName] /core_clk}]
  set balance [balance_branches core_clk $port_pins [partition_view [lindex $::partitions 0] lib slow] \
    {} $::balance_buffer $::balance_step $::balance_rounds -global_routing]

  set partition  [lindex $::partitions 0]
  set scan_pairs [lmap port [instances_of $::partitions] {
    list "[$port getName]/scan_clk" "[$port getName]/core_clk"
  }]
  set scan_balance [balance_block_pins shift $scan_pairs [partition_view $partition shift_lib slow] \
    [partition_view $partition lib slow] $::scan_lag $::balance_buffer $::balance_step \
    $::balance_rounds -global_routing]

  set stream [open $::reports/5_global_route.balance.rpt w]
  puts $stream $balance
  puts $stream \n$scan_balance
  close $stream
}

# Slew, capacitance, setup and hold on extracted wires, since the detailed
# routes of a few nets run far longer than their global routes
# Each round's new routes can cost what the round gained: in run r17 the
# second round's incremental global route met an overflow, and the detour of
# one rerouted net took a path from -0.15 ns to -2.10 ns. Rounds therefore go
# on until the extracted block meets setup and hold in every mode, at most
# eco_rounds of them.
# The setup repair aims past zero, since the second round's new routes took
# 0.12 ns from a path that the first round had left at +0.007 ns.
set eco_setup_margin 0.15
set eco_rounds       5

# Where the router has a routed repair of its own, with rounds that it takes
# back when they lose, that repair goes first. It reads nominal extraction,
# so it aims as far past zero as the global-route repair.
set routed_repair_margin [expr {$eco_setup_margin + $route_setup_margin}]

# The project's rounds start once the routed repair has run, or else after
# two rounds, which repair slew and capacitance as well. Each round reroutes
# what it changed, and on layout r24 a round after the routed repair took
# setup from +0.088 to -0.137 ns and the next to -0.677 ns.
proc after_route {} {
  router_settings
  set first_check 3
  if {[info exists ::env(ROUTED_REPAIR)]} {
    source $::env(ROUTED_REPAIR)
    set first_check 1
  }
  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    set name [expr {$round == 1 ? "6_eco" : "6_eco$round"}]
    set repairs [list \
      [list repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin] \
      [list repair_timing -setup -setup_margin $::eco_setup_margin] \
      [list repair_timing -hold -hold_margin $::hold_margin]]
    if {$round >= $first_check && [routed_slack_met]} {
      puts "eco: met after [expr {$round - 1}] rounds"
      break
    }
    eco_round $name $repairs
  }
}

# Worst setup and hold slack over every mode and scene, on the wires that the
# last extraction gave
proc routed_slack_met {} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/6_eco_check.spef
  read_extraction $::results/6_eco_check.spef
  set met 1
  foreach mode $::timing_modes {
    set_mode $mode
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes [mode_scenes $mode] \
        -group_path_count 1 -sort_by_slack]
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          puts "eco: $mode $delay slack [format %.3f [get_property $path slack]]"
          set met 0
        }
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $met
}
