# ============================================================================
# design.tcl
# Kit views, corners, design loading and saving
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings from make
# ----------------------------------------------------------------------------
set block   $::env(BLOCK)
set results $::env(RESULTS)
set reports $results/reports
set out_dir [file dirname $results]
file mkdir $reports

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Cells and technology from the flow's platform, which sign-off reads too;
# the line-buffer and table SRAMs come from the kit alone
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_rules     $platform_dir/rcx_patterns.rules

# Liberty file stems by corner; the SRAMs were characterized at -55 C for the fast corner
array set corner_stem {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m*
}

# Extracted capacitance by corner, as the sign-off reads it: the maximum RC
# at the slow corner and the minimum at the fast one, 12% from nominal
array set rc_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

# Views of a hardened partition, written by its abstract stage, or the
# budget views named by PARTITION_VIEWS that a level's layout is built on
proc partition_view {name kind {corner ""}} {
  set folder $::out_dir/$name/abstract
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set folder $::env(PARTITION_VIEWS)
  }
  switch $kind {
    lef { return $folder/$name.lef }
    lib { return $folder/${name}_$corner.lib }
    shift_lib { return $folder/${name}_shift_$corner.lib }
  }
}

proc liberty_files {corner} {
  set stem $::corner_stem($corner)
  set files [glob $::platform_dir/lib/sg13g2_stdcell_$stem.lib]
  foreach macro $::macros {
    lappend files {*}[glob $::kit_ref/sg13g2_sram/lib/${macro}_$stem.lib]
  }
  foreach partition $::partitions {
    lappend files [partition_view $partition lib $corner]
  }
  return $files
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef $::kit_ref/sg13g2_sram/lef/$macro.lef
  }
  foreach partition $::partitions {
    read_lef [partition_view $partition lef]
  }
}

# Every session times the corners it was given; slow is the setup corner
proc read_timing_views {corners} {
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Scenes of a mode: the corners themselves for the first mode, named copies
# for the others
proc mode_scenes {mode} {
  if {$mode eq [lindex $::timing_modes 0]} {
    return $::corners
  }
  return [lmap corner $::corners {string cat $mode _ $corner}]
}

# Each mode takes its constraints from the same files, which read the mode
# from BOND_MODE. Repairs then see every mode at every corner.
proc read_constraints {} {
  foreach mode $::timing_modes {
    set ::BOND_MODE $mode
    foreach file $::env(SDC) {
      read_sdc -mode $mode $file
    }

    # Hold into the SRAMs is repaired with a margin of its own, since their
    # hold arcs proved optimistic; it serves the repair only and is no constraint
    set_mode $mode
    foreach inst [get_cells -quiet -hierarchical *] {
      if {[get_property $inst ref_name] in $::macros} {
        set_clock_uncertainty -hold $::sram_hold_margin \
          [get_pins -of_objects $inst -filter "name =~ *_CLK && name !~ *BIST*"]
      }
    }

    if {$mode ne [lindex $::timing_modes 0] && ![info exists ::scenes_made($mode)]} {
      foreach corner $::corners scene [mode_scenes $mode] {
        define_scene $scene -mode $mode -liberty [liberty_files $corner]
      }
      set ::scenes_made($mode) 1
    }
  }
  set_mode [lindex $::timing_modes 0]
  unset ::BOND_MODE
}

proc load_netlist {corners} {
  read_physical_views
  read_timing_views $corners
  read_verilog $::env(NETLIST)
  link_design $::block
  read_constraints
  setup_rc
}

proc load_stage {stage corners} {
  read_timing_views $corners
  read_db $::results/$stage.odb
  read_constraints
  setup_rc
  setup_routing
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  write_verilog $::results/$stage.v
}

# ----------------------------------------------------------------------------
# Parasitics and routing resources
# ----------------------------------------------------------------------------
# Resistance of one cut in ohms, as the kit's technology LEF gives it and the
# sign-off extracts it. The platform's estimate script writes a tenth of these
# into the database, where the extraction then takes them too.
array set via_ohms {
  Cont     22.0
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
}

# The platform's nominal values, with capacitance scaled for each loaded
# corner as in the extraction, and the kit's via resistance
proc setup_rc {} {
  source $::platform_dir/setRC.tcl
  set stream [open $::platform_dir/setRC.tcl]
  set lines  [split [read $stream] \n]
  close $stream
  foreach corner $::corners {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} {
        continue
      }
      if {[regexp -- {-capacitance (\S+)} $line -> value]} {
        regsub -- {-capacitance \S+} $line "-capacitance [expr {$value * $::rc_scale($corner)}]" line
      }
      {*}$line -corner $corner
    }
    foreach {layer ohms} [array get ::via_ohms] {
      if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
      }
    }
  }
  foreach {layer ohms} [array get ::via_ohms] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # A level may have the estimates read the extraction rules, where the
  # router can, in place of the platform's values per layer
  if {[info exists ::estimate_from_rules] && $::estimate_from_rules && [info exists ::env(ESTIMATE_RULES)]} {
    source $::env(ESTIMATE_RULES)
  }
}

# Needs the tracks, so it follows the floorplan
proc setup_routing {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Clock trees are built after every register has been placed, so the repair
# sees the propagated latencies once this is set and the constraints re-read
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_constraints
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
}

# A nominal SPEF is copied once for each corner, with its capacitance unit
# scaled to that corner, and each loaded corner reads its copy
proc read_extraction {spef} {
  set stream [open $spef]
  set text   [read $stream]
  close $stream
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    error "$spef has no nominal capacitance unit"
  }
  foreach corner [array names ::rc_scale] {
    set stream [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $stream [string replace $text $unit [expr {$unit + 11}] \
      "*C_UNIT $::rc_scale($corner) PF"]
    close $stream
  }
  foreach corner $::corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
