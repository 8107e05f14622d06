# ============================================================================
# functional.tcl
# Gate edits of a functional ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Lookup by register name
# ----------------------------------------------------------------------------
# Brackets in bus names are escaped in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "functional eco: no net $name"
  }
  return $net
}

# The flip-flop whose Q drives the net of the register's name
proc find_register {name} {
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      return [$iterm getInst]
    }
  }
  error "functional eco: no flip-flop drives $name"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "functional eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "functional eco: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# A cell on the given nets, placed at the mean of the pins it joins, or at
# the pin named by near; the legalizer then takes it to the nearest free sites
proc add_cell {master_name name connections {near ""}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set points {}
  foreach {pin net} $connections {
    foreach iterm [$net getITerms] {
      lappend points [$iterm getAvgXY]
    }
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  set count 0
  foreach point $points {
    lassign $point found px py
    if {$found} {
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$near ne ""} {
    lassign [$near getAvgXY] found x y
    set count [expr {$found ? 1 : 0}]
  }
  if {$count == 0} {
    error "functional eco: $name joins no placed pin"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# A register's D pin moved to a new net
proc move_d_pin {flop net} {
  set iterm [$flop findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}
