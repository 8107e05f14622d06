# ============================================================================
# eco.tcl
# Repair round on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and their nets before and after a repair
# ----------------------------------------------------------------------------
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# One round: time the extracted wires, repair, legalize the changed cells
# only, and route again the nets whose pins changed
# ----------------------------------------------------------------------------
# The extraction reaches the timer only through a SPEF read back; without it
# every repair here would see ideal wires.
proc eco_round {name repairs} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/$name.spef
  read_extraction $::results/$name.spef
  report_stage ${name}_before

  set before      [cell_states]
  set pins_before [pin_states]
  global_route -start_incremental
  foreach repair $repairs {
    {*}$repair
  }

  # Unchanged cells are locked, so the legalizer moves new and resized ones
  set changed [changed_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets to route again: every net whose pins changed or moved, and every
  # net that the repairs left without wires. A repair can strip a net's
  # wires while its cells end as they were (run r22: the hold repair of the
  # fifth round changed no cell, yet left net5815 unrouted).
  set changed [changed_cells $before]
  set nets [changed_nets $pins_before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $name: [llength $changed] cells changed, [llength $nets] nets routed again"
  global_route -end_incremental
  if {[llength $nets]} {
    detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 0
  }
  check_open_nets $name
  return [llength $changed]
}

# ----------------------------------------------------------------------------
# Pins of each routed net
# ----------------------------------------------------------------------------
proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[$iterm getAvgXY]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_states {} {
  set states [dict create]
  foreach net [routed_nets] {
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

proc changed_nets {before} {
  set changed {}
  foreach net [routed_nets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $before $name] || \
        [dict get $before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Every net with two or more pins must carry wires before the extraction,
# which otherwise drops all parasitics for one open net
proc check_open_nets {name} {
  set open {}
  foreach net [routed_nets] {
    if {[$net isConnectedByAbutment]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco $name: [llength $open] signal nets left without wires: [lrange $open 0 19]"
  }
}
