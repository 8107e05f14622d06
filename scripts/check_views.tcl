# ============================================================================
# check_views.tcl
# Hand-off views read back against the routed layout
# ============================================================================

set block_name $::env(BLOCK)
set mode       $::env(MODE)
set source     $::env(SOURCE)
set views_dir  $::env(VIEWS_DIR)/$block_name
set layout_dir $::env(OUT)/$block_name
set table      $::env(TABLE)
set tolerance  0.005
set corners    {slow fast}
set kit_ref    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

array set corner_stem {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m*
}

# Top layer of each level's power grid, where its supply pins must lie
array set grid_layer {
  bond_port    TopMetal1
  bond_engine  TopMetal2
}

source flow/$block_name/setup.tcl
set level_partitions $partitions
set level_macros     $macros

set failures 0
proc result {passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# A partition's views in the one session, and its abstract, with which the
# level was built, in the other
proc partition_file {partition suffix} {
  if {$::source eq "layout"} {
    return [need_file $::env(OUT)/$partition/abstract/$partition$suffix]
  }
  return [need_file $::env(VIEWS_DIR)/$partition/$partition$suffix]
}

# In shift a partition's DSP side runs on scan_clk, which only its shift
# view shows
proc liberty_files {corner} {
  set stem $::corner_stem($corner)
  set files [glob $::platform/lib/sg13g2_stdcell_$stem.lib]
  foreach macro $::level_macros {
    lappend files {*}[glob $::kit_ref/sg13g2_sram/lib/${macro}_$stem.lib]
  }
  set view [expr {$::mode eq "func" ? "_$corner.lib" : "_${::mode}_$corner.lib"}]
  foreach partition $::level_partitions {
    lappend files [partition_file $partition $view]
  }
  return $files
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

if {$source eq "layout"} {
  # As the views were written: extraction, then the committed constraints
  # with the mode set and the tree built. The extraction is read once more,
  # since a load that the constraints set later is otherwise timed wrongly.
  read_db [need_file $layout_dir/6_final.odb]
  foreach corner $corners {
    read_spef -corner $corner [need_file $layout_dir/6_final_$corner.spef]
  }
  set ::clock_tree_built 1
  set ::BOND_MODE $mode
  read_sdc constraints/$block_name.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/6_final_$corner.spef
  }
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $level_macros {
    read_lef $kit_ref/sg13g2_sram/lef/$macro.lef
  }
  foreach partition $level_partitions {
    read_lef [partition_file $partition .lef]
  }
  read_verilog [need_file $views_dir/$block_name.v]
  link_design $block_name
  read_sdc [need_file $views_dir/${block_name}_$mode.sdc]
  foreach corner $corners {
    read_spef -corner $corner [need_file $views_dir/${block_name}_$corner.spef]
  }
}

# ----------------------------------------------------------------------------
# Linked cells
# ----------------------------------------------------------------------------
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set unlinked [lmap master [dict keys $masters] {
  expr {[llength [get_lib_cells -quiet */$master]] ? [continue] : $master}
}]
result [expr {![llength $unlinked]}] \
  "linked     $source: [dict size $masters] masters, [llength $unlinked] without timing view [lrange $unlinked 0 4]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup also lists input ports that drive nothing, since a vertex
# without fanout counts as an endpoint; those are set aside and counted
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock}
set unloaded {}
set open     {}
set section  ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[string match "unconstrained*" $section] && [llength $port]
      && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unloaded $name
  } else {
    lappend open "$name ($section)"
  }
}
# A raw reset's hold side is a false path, so an endpoint that it alone
# reaches through a setup check is listed although its setup is bounded.
# Such an endpoint is set aside only with a bounded setup path and every
# startpoint a raw reset port.
set reset_only {}
set still_open {}
foreach item $open {
  set name [lindex [split $item] 0]
  set pin  [get_pins -quiet $name]
  set bounded 0
  if {[llength $pin]} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set resets [lmap start $starts {
      expr {[llength [get_ports -quiet [get_full_name $start]]] && [string match *rst_n [get_full_name $start]] ? $start : [continue]}
    }]
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $starts] && [llength $resets] == [llength $starts] && [llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      set bounded [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
    }
  }
  if {$bounded} {
    lappend reset_only "$name (setup [format %.3f $slack] ns, hold false from the raw reset)"
  } else {
    lappend still_open $item
  }
}
set open $still_open
foreach item $reset_only {
  puts "      set aside: $item"
}

# The layout only records them, and the views are judged
set summary "endpoints  $source: [llength $open] unconstrained or unclocked, [llength $unloaded] unloaded inputs and [llength $reset_only] raw reset endpoints set aside"
if {$source eq "layout"} {
  puts "      $summary"
} else {
  result [expr {![llength $open]}] $summary
}
foreach item [lrange $open 0 9] {
  puts "      $item"
}

# ----------------------------------------------------------------------------
# Worst slack per clock and corner
# ----------------------------------------------------------------------------
proc clock_slack {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -scenes $corner \
    -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set slacks {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner $corners {
    dict set slacks "$clock $corner setup" [clock_slack $clock $corner max]
    dict set slacks "$clock $corner hold"  [clock_slack $clock $corner min]
  }
}
foreach corner $corners {
  dict set slacks "all $corner setup" [format %.4f [worst_slack -max -scene $corner]]
  dict set slacks "all $corner hold"  [format %.4f [worst_slack -min -scene $corner]]
}

if {$source eq "layout"} {
  set stream [open $table w]
  dict for {key slack} $slacks {
    puts $stream "slack $key $slack"
  }
  foreach item $open {
    puts $stream [list open $item]
  }
  close $stream
  dict for {key slack} $slacks {
    puts [format "      %-22s %9s" $key $slack]
  }
  puts "$block_name $mode layout: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Against the layout
# ----------------------------------------------------------------------------
set stream [open [need_file $table]]
set reference {}
set routed_open {}
foreach line [split [string trim [read $stream]] \n] {
  switch [lindex $line 0] {
    slack { dict set reference [lrange $line 1 3] [lindex $line 4] }
    open  { lappend routed_open [lindex $line 1] }
  }
}
close $stream

set added   [lmap item $open {expr {$item in $routed_open ? [continue] : $item}}]
set dropped [lmap item $routed_open {expr {$item in $open ? [continue] : $item}}]
result [expr {![llength $added] && ![llength $dropped]}] \
  "endpoints  views add [llength $added] and drop [llength $dropped] against the layout [lrange [concat $added $dropped] 0 2]"

proc display {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

puts [format "      %-22s %9s %9s  (tolerance %.3f ns)" "clock corner check" layout views $tolerance]
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
  set routed [expr {[dict exists $reference $key] ? [dict get $reference $key] : "absent"}]
  set viewed [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "absent"}]
  if {[string is double -strict $routed] && [string is double -strict $viewed]} {
    set passed [expr {abs($routed - $viewed) <= $tolerance}]
  } else {
    set passed [expr {$routed eq $viewed}]
  }
  result $passed [format "%-22s %9s %9s" $key [display $routed] [display $viewed]]
}

# ----------------------------------------------------------------------------
# Abstract against the netlist's ports
# ----------------------------------------------------------------------------
# Every port is a pin of the LEF on a routing layer at the die's edge, and
# the supplies are pins on the grid's top layer
if {$mode eq [lindex $timing_modes 0]} {
  read_lef [need_file $views_dir/$block_name.lef]
  set master [[ord::get_db] findMaster $block_name]
  set width  [$master getWidth]
  set height [$master getHeight]
  set missing {}
  set inside  {}
  set outside {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend missing $name
      continue
    }
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
          lappend outside $name
        } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend inside $name
        }
      }
    }
  }
  result [expr {![llength $missing]}] \
    "lef pins   [llength [get_ports *]] ports, [llength $missing] without a pin [lrange $missing 0 4]"
  result [expr {![llength $inside]}] \
    "lef sides  [llength $inside] pins short of the die's edge [lrange $inside 0 4]"
  set outside [lsort -unique $outside]
  result [expr {![llength $outside]}] \
    "lef die    [llength $outside] pins beyond the die [lrange $outside 0 4]"

  set supply_layer $grid_layer($block_name)
  foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    set layers {}
    if {$mterm ne "NULL"} {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq $supply_layer}] "lef supply $supply on [expr {[llength $layers] ? $layers : "no layer"}], grid on $supply_layer"
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  result [expr {[llength $obstructions] > 0}] "lef obs    on [expr {[llength $obstructions] ? $obstructions : "no layer"}]"
}

puts "$block_name $mode views: $failures failed"
exit [expr {$failures ? 1 : 0}]
