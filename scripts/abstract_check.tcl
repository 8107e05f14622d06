# ============================================================================
# abstract_check.tcl
# Partition abstract against its flat boundary timing
# ============================================================================

set corner   $::env(CORNER)
set source   $::env(SOURCE)
set table    $::env(TABLE)
set netlist  $::env(NETLIST)
set kit_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

array set corner_stem {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m*
}
if {![info exists corner_stem($corner)]} {
  error "unknown corner $corner"
}
if {$source ni {flat abstract}} {
  error "unknown source $source"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Periods as the partition's constraints state them
set constraints [read [open constraints/bond_port.sdc]]
foreach name {core_period dsp_period} {
  if {![regexp -line "^set $name\\s+(\\S+)" $constraints -> $name]} {
    error "constraints/bond_port.sdc sets no $name"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Flat: the routed netlist and its extraction. Abstract: the timing view in
# a wrapper whose ports carry the partition's own names.
set stem $corner_stem($corner)
read_liberty [glob $platform/lib/sg13g2_stdcell_$stem.lib]
if {$source eq "flat"} {
  source flow/bond_port/setup.tcl
  foreach macro $macros {
    read_liberty [glob $kit_ref/sg13g2_sram/lib/${macro}_$stem.lib]
  }
  read_verilog [need_file $netlist]
  link_design bond_port
} else {
  read_liberty [need_file $::env(ABSTRACT)]
  set ports {}
  set stream [open [need_file $netlist]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $stream
  set wrapper [file rootname $table]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module bond_port_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  bond_port u_port ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design bond_port_wrapper
}

# ----------------------------------------------------------------------------
# Boundary conditions
# ----------------------------------------------------------------------------
# The same in both sessions: ideal clocks at the pins, functional mode,
# every input at the edge of its clock and every output loaded as the
# partition's constraints load it. The constraints' derates are applied in
# both, as the top applies its own to the view's delay arcs. The view's
# setup and hold arcs hold the derated paths already, which the top does
# not derate again. No uncertainty is set.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dsp_clk  -period $dsp_period  [get_ports dsp_clk]
set_propagated_clock [all_clocks]
set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
if {![llength $derates]} {
  error "constraints/bond_port.sdc sets no derate"
}
foreach derate $derates {
  eval $derate
}
# Driven: the inputs see the partition's own driving cell, so that the
# view's tables are read at a slew other than their first
set driven [expr {[info exists ::env(DRIVEN)] && $::env(DRIVEN)}]
if {$driven} {
  if {![regexp -line {^\s*(set_driving_cell .*)$} $constraints -> driver]} {
    error "constraints/bond_port.sdc sets no driving cell"
  }
  eval $driver
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.010 [all_outputs]

proc class_of {name} {
  switch -glob -- $name {
    *_clk     { return clock }
    *_rst_n   { return reset }
    link_*    { return link }
    cfg_*     { return cfg }
    dsp_*     { return dsp }
    scan_*    -
    test_mode { return scan }
  }
  return other
}

# Chain 1 of the scan ports belongs to the DSP side. The raw resets are
# launched by core_clk, which the top's reset synchronizer runs on.
proc clock_of {name} {
  if {[string match *_rst_n $name]} {
    return core_clk
  }
  if {[string match dsp_* $name] || $name in {scan_in[1] scan_out[1]}} {
    return dsp_clk
  }
  return core_clk
}

set boundary {}
foreach port [lsort -dictionary [lmap item [get_ports *] {get_full_name $item}]] {
  set class [class_of $port]
  if {$class eq "clock" || $port in {scan_en test_mode}} {
    lappend boundary [list $port $class none]
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock [clock_of $port] [get_ports $port]
  } else {
    set_output_delay 0.0 -clock [clock_of $port] [get_ports $port]
  }
  lappend boundary [list $port $class $direction]
}

if {$source eq "flat"} {
  read_spef [need_file $::env(SPEF)]
}

# ----------------------------------------------------------------------------
# Arcs of every pin
# ----------------------------------------------------------------------------
# Inputs: setup and hold needed at the pin, as the launching clock's period
# less the worst slack and as the negated hold slack. Outputs: clock to
# output, late and early. Both: the load on the pin's net, pin and wire, in
# fF.
# One path a group is returned, and a pin can reach several groups
proc worst_path {port delay side} {
  set worst ""
  foreach path [find_timing_paths -$side [get_ports $port] -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc net_load {port} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {![llength $net]} {
    return ""
  }
  with_output_to_variable report {report_net -digits 5 $net}
  # A rise and fall pair is given as a range, whose upper end is taken
  if {![regexp {Total capacitance:\s*([0-9.e]+)(?:-([0-9.e]+))?} $report -> low high]} {
    error "no total capacitance on the net of $port"
  }
  return [expr {1000.0 * ($high eq "" ? $low : max($low, $high))}]
}

report_worst_slack -max > /dev/null
set rows [dict create]
foreach entry $boundary {
  lassign $entry port class direction
  set values [dict create setup "" hold "" out_max "" out_min "" load [net_load $port]]
  if {$direction eq "input"} {
    set path [worst_path $port max from]
    if {$path ne ""} {
      dict set values setup [expr {[get_property [get_clocks [clock_of $port]] period] - [get_property $path slack]}]
    }
    set path [worst_path $port min from]
    if {$path ne ""} {
      dict set values hold [expr {-[get_property $path slack]}]
    }
  } elseif {$direction eq "output"} {
    foreach {name delay} {out_max max out_min min} {
      set path [worst_path $port $delay to]
      if {$path ne ""} {
        dict set values $name [get_property $path arrival]
      }
    }
  }
  dict set rows $port [list $class $direction $values]
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.4f $value]
}

if {$source eq "flat"} {
  set stream [open $table w]
  dict for {port row} $rows {
    lassign $row class direction values
    puts $stream [list $port $class $direction $values]
  }
  close $stream
  puts "flat boundary of bond_port at $corner, [expr {$driven ? "driven" : "ideal"} ] inputs: [dict size $rows] pins written to $table"
  exit
}

# ----------------------------------------------------------------------------
# Abstract less flat
# ----------------------------------------------------------------------------
# The view is optimistic where it asks less of the top than the netlist
# does: a smaller setup, hold or load, a later early output or an earlier
# late output.
set flat [dict create]
set stream [open [need_file $table]]
while {[gets $stream line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $stream

set missing [lmap port [dict keys $flat] {expr {[dict exists $rows $port] ? [continue] : $port}}]
set extra   [lmap port [dict keys $rows] {expr {[dict exists $flat $port] ? [continue] : $port}}]
if {[llength $missing] || [llength $extra]} {
  error "pins differ: flat only [lrange $missing 0 4], abstract only [lrange $extra 0 4]"
}

# Differences within 1 ps, or within the 0.01 fF that the net report
# prints, are rounding
array set kinder    {setup -1    hold -1    load -1    out_max -1    out_min 1}
array set tolerance {setup 0.001 hold 0.001 load 0.015 out_max 0.001 out_min 0.001}
set summary [dict create]
puts [format "%-14s %-6s %-6s %-7s %9s %9s %9s" pin class dir arc flat abstract difference]
foreach port [lsort -dictionary [dict keys $rows]] {
  lassign [dict get $rows $port] class direction values
  lassign [dict get $flat $port] flat_class flat_direction flat_values
  foreach arc {setup hold out_max out_min load} {
    set a [dict get $values $arc]
    set f [dict get $flat_values $arc]
    if {$a eq "" && $f eq ""} {
      continue
    }
    set key [list $class $arc]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 0 "" "" 0 ""]
    }
    lassign [dict get $summary $key] count one_sided worst worst_port optimistic optimistic_port
    incr count
    if {$a eq "" || $f eq ""} {
      incr one_sided
      puts [format "%-14s %-6s %-6s %-7s %9s %9s %9s  only in %s" $port $class $direction $arc \
        [number $f] [number $a] - [expr {$a eq "" ? "flat" : "abstract"}]]
      dict set summary $key [list $count $one_sided $worst $worst_port $optimistic $optimistic_port]
      continue
    }
    set difference [expr {$a - $f}]
    puts [format "%-14s %-6s %-6s %-7s %9.4f %9.4f %9.4f" $port $class $direction $arc $f $a $difference]
    if {$worst eq "" || abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
    set kind [expr {$kinder($arc) * $difference}]
    if {$kind > $optimistic && $kind > $tolerance($arc)} {
      set optimistic $kind
      set optimistic_port $port
    }
    dict set summary $key [list $count $one_sided $worst $worst_port $optimistic $optimistic_port]
  }
}

# ----------------------------------------------------------------------------
# Per class
# ----------------------------------------------------------------------------
puts ""
puts [format "%-6s %-7s %-5s %5s %5s %9s %-14s %10s  %s" class arc corner pins "1-way" "worst" "at" optimistic "at"]
foreach key [lsort [dict keys $summary]] {
  lassign $key class arc
  lassign [dict get $summary $key] count one_sided worst worst_port optimistic optimistic_port
  puts [format "%-6s %-7s %-5s %5d %5d %9s %-14s %10.4f  %s" $class $arc $corner $count $one_sided \
    [number $worst] [expr {$worst_port eq "" ? "-" : $worst_port}] $optimistic \
    [expr {$optimistic_port eq "" ? "-" : $optimistic_port}]]
}
puts "abstract of bond_port at $corner, [expr {$driven ? "driven" : "ideal"}] inputs: [dict size $rows] pins compared, report only"
