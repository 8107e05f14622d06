# ============================================================================
# floorplan.tcl
# Port partition: bands, line-buffer SRAMs, pins, grid
# ============================================================================

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# Buffer 0 holds lines 0 to 3 and sits south; the names sort in that order
set srams [instances_of $macros]
if {[llength $srams] != 2} {
  error "expected two line-buffer SRAMs, found [llength $srams]"
}
lassign [master_size [lindex $srams 0]] sram_width sram_height

# The outline is fixed at RTL freeze; utilization at placement is the result
set logic_area  [expr {[scan_logic_area] * $growth}]
set macro_area  [instances_area $srams]
set margin_x    [snap $core_margin $site_width]
set margin_y    [snap $core_margin $row_height]
set core_width  [snap [expr {$die_width - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
if {abs($core_width + 2 * $margin_x - $die_width) > 0.001 ||
    abs($core_height + 2 * $margin_y - $die_height) > 0.001} {
  error "die $die_width x $die_height um is off the site and row grid"
}

puts [format "partition core %.2f x %.2f um, logic %.0f um2, macros %.0f um2, expected utilization %.1f%% (target %.0f%%)" \
  $core_width $core_height $logic_area $macro_area \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site CoreSite
make_block_tracks

# ----------------------------------------------------------------------------
# Bands, south to north
# ----------------------------------------------------------------------------

# DSP side and line engine below buffer 0; drain and registers above buffer 1
set free_height [expr {$core_height - 2 * $sram_height - $channel_height}]
set sram_x      [snap [expr {$margin_x + ($core_width - $sram_width) / 2}] $site_width]
set sram0_y     [snap [expr {$margin_y + $free_height * $south_share}] $row_height]
set sram1_y     [snap [expr {$sram0_y + $sram_height + $channel_height}] $row_height]

# Pin edges face the channel: buffer 0 mirrored so its pins look north
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $sram0_y] -orientation MX
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x $sram1_y] -orientation R0
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Held where layout r28 placed them: the DSP bus in the middle of the south
# edge, configuration, clock and test, and link from west to east on the
# north edge. The top routes to these spots, so a new partition layout keeps
# them.
source $::env(BLOCK_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap

# ----------------------------------------------------------------------------
# DSP port registers
# ----------------------------------------------------------------------------

# Kept within reach of the DSP pins; grouped after the swap, which makes the
# flops anew
set center_x  [expr {$die_width / 2}]
set rx_region [odb::dbRegion_create $db_block port_rx]
$rx_region setRegionType INCLUSIVE
odb::dbBox_create $rx_region \
  [expr {round(($center_x - $dsp_reach / 2) * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($center_x + $dsp_reach / 2) * $dbu)}] [expr {round(($margin_y + $dsp_reach / 2) * $dbu)}]
set rx_group [odb::dbGroup_create $rx_region port_rx]
foreach inst [$db_block getInsts] {
  if {[string match u_rx.* [$inst getName]]} {
    $rx_group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
connect_supplies

# Cell rails tied straight to the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes across the SRAMs' upright Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo 2 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
