# ============================================================================
# eco.tcl
# Functional ECO on a released routed block
# ============================================================================
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/functional.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/functional_eco.tcl

# ----------------------------------------------------------------------------
# Released database
# ----------------------------------------------------------------------------
read_timing_views {slow fast}
read_db $::env(START_ODB)
read_constraints
setup_rc
setup_routing
set_dont_use $dont_use_cells
propagate_clocks
file copy -force $::env(START_SPEF) $results/7_eco_start.spef
read_extraction $results/7_eco_start.spef
report_stage 7_eco_start

set before      [cell_states]
set pins_before [pin_states]
set eco_cells   {}

# ----------------------------------------------------------------------------
# Gate edits
# ----------------------------------------------------------------------------
global_route -start_incremental
functional_eco

# Fill is taken out only under and beside the new cells, where the
# legalizer needs free sites
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set fill_reach [expr {int(8.0 * $dbu)}]
set fill_rows  [expr {int(4.0 * $dbu)}]
set removed_fill {}
foreach cell $eco_cells {
  lassign [$cell getLocation] x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $fill_reach && [$box xMin] < $x + $fill_reach &&
        [$box yMax] > $y - $fill_rows && [$box yMin] < $y + $fill_rows} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
puts "functional eco: [llength $eco_cells] cells added, [llength $removed_fill] fill cells taken out"

# Every start cell is locked, so the legalizer moves the new ones only
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {$inst ni $eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set nets [changed_nets $pins_before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "functional eco: [llength $nets] nets routed again: [lmap net $nets {$net getName}]"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 0
check_open_nets 7_eco
check_antennas -report_file $reports/7_eco_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

set moved {}
foreach inst [changed_cells $before] {
  if {$inst ni $eco_cells && [[$inst getMaster] getName] ni $fill_cells} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  error "functional eco: start cells moved or changed: [lrange $moved 0 19]"
}

save_stage 6_final
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc $results/6_final.sdc

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $results/6_final.spef
read_extraction $results/6_final.spef
report_stage 6_final

# Paths through the new cells at each scene
set scenes [concat {*}[lmap mode $timing_modes {mode_scenes $mode}]]
set pins [concat {*}[lmap cell $eco_cells {get_pins "[$cell getName]/*"}]]
report_checks -through $pins -path_delay max -scenes $scenes -group_path_count 5 -digits 3 > $reports/7_eco_cells.setup.rpt
report_checks -through $pins -path_delay min -scenes $scenes -group_path_count 5 -digits 3 \
  > $reports/7_eco_cells.hold.rpt
