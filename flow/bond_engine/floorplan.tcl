# ============================================================================
# floorplan.tcl
# Top level: partition row, bank rows, pins, grid
# ============================================================================

# ----------------------------------------------------------------------------
# Partitions along the south edge
# ----------------------------------------------------------------------------
set ports [instances_of $partitions]
if {[llength $ports] != 4} {
  error "expected four partitions, found [llength $ports]"
}
lassign [master_size [lindex $ports 0]] port_width port_height

set banks      [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set slot_table [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set link_list  [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $banks] != 8} {
  error "expected eight reorder banks, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. The row of partitions must fill its
# width, and the band of the top's own logic and SRAMs takes the height above
# the partitions' north edge.
set margin      [snap $edge_margin $row_height]
# Channels round down to the site grid, since their width is a limit
set channel     [expr {floor($partition_channel / $site_width + 1e-6) * $site_width}]
set core_width  [snap [expr {4 * $port_width + 3 * $channel}] $site_width]
if {abs($core_width + 2 * $margin - $die_width) > 0.001} {
  error "partitions and channels take [expr {$core_width + 2 * $margin}] um, the outline $die_width um"
}

set logic_area  [expr {[scan_logic_area] * $growth}]
set sram_area   [instances_area [concat $banks $slot_table $link_list]]
set port_y      [snap [expr {$margin + $pin_strip}] $row_height]
set band_y      [snap [expr {$port_y + $port_height}] $row_height]
set band_height [expr {$die_height - $margin - $band_y}]
if {abs([snap $band_height $row_height] - $band_height) > 0.001} {
  error "band height $band_height um is off the row grid"
}

puts [format "top die %.2f x %.2f um (%.2f:1), band %.2f um, logic %.0f um2, SRAMs %.0f um2, band utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_height $logic_area $sram_area \
  [expr {100.0 * ($logic_area + $sram_area) / ($band_height * $core_width)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site CoreSite
make_block_tracks

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# South row mirrored and north row upright, so every pin edge faces the central
# channel; assembly sits below the south row and the egress side above the
# north. The slot table and the link list stand in the middle of their rows,
# beside the release reader.
lassign [master_size [lindex $banks 0]] bank_width bank_height
set free_height [expr {$band_height - 2 * $bank_height}]
set south_row_y [snap [expr {$band_y + $free_height * $link_share}] $row_height]
set north_row_y [snap [expr {$south_row_y + $bank_height + $free_height * $channel_share}] $row_height]
set left        $margin
set right       [expr {$die_width - $margin}]

place_macro_row [concat [lrange $banks 0 1] $slot_table [lrange $banks 2 3]] $left $right $south_row_y MX
place_macro_row [concat [lrange $banks 4 5] $link_list [lrange $banks 6 7]]  $left $right $north_row_y R0

# Rows are cut around the SRAMs only, before the partitions are placed, so
# that the strip below the partitions keeps its rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# Partitions in port order, west to east, DSP edge south
set x $margin
foreach port $ports {
  place_macro -macro_name [$port getName] -location [list [snap $x $site_width] $port_y] -orientation R0
  $port setPlacementStatus FIRM
  set x [expr {$x + $port_width + $channel}]
}

# The rows beside the partitions go, since their outer rail would lie on the
# partitions' Metal1 obstruction. The rows run on through the channels,
# because the placer's legality check indexes rows by height and stops on a
# gap in them; the channels hold only filler.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set site     [[lindex [$block getRows] 0] getSite]
set channel_rows {}
foreach row [$block getRows] {
  set row_y [microns [[$row getBBox] yMin]]
  if {$row_y > $port_y - $row_height - 0.01 && $row_y < $band_y + $row_height - 0.01} {
    dict set channel_rows [[$row getBBox] yMin] [$row getOrient]
    odb::dbRow_destroy $row
  }
}
set channel_gap  [snap $channel_clearance $site_width]
set channel_x    {}
set index        0
foreach west [lrange $ports 0 end-1] east [lrange $ports 1 end] {
  set x0    [expr {[[$west getBBox] xMax] + round($channel_gap * $dbu)}]
  set x1    [expr {[[$east getBBox] xMin] - round($channel_gap * $dbu)}]
  set sites [expr {($x1 - $x0) / [$site getWidth]}]
  dict for {row_y orient} $channel_rows {
    odb::dbRow_create $block channel${index}_$row_y $site $x0 $row_y $orient HORIZONTAL \
      $sites [$site getWidth]
  }
  lappend channel_x [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  incr index
}

# Global placement stays out of the strip, which is meant for the cells at
# the DSP pins; the placement stage lifts the blockage once the logic stands
odb::dbBlockage_create $block \
  [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($die_width - $margin) * $dbu)}] [expr {round($port_y * $dbu)}]

# The same keeps logic out of the channels
foreach span $channel_x {
  lassign $span x0 x1
  odb::dbBlockage_create $block $x0 [expr {round($port_y * $dbu)}] $x1 [expr {round($band_y * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each DSP pin lies on the south die edge straight below the partition pin it feeds
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^dsp([0-3])_} $name]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $partitions} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  # The location is the pin's centre, so it stands half its length inside the die
  set pin_x [microns [[$target getBBox] xCenter]]
  place_pin -pin_name $name -layer Metal4 -location [list $pin_x 0.50] -pin_size {0.20 1.00}
}

# Egress west, clock and test in the middle, register port east on the north edge
set center_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {eg_*}] -region \
  top:[expr {$center_x - 500}]-[expr {$center_x - 60}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}] \
  -region top:[expr {$center_x - 50}]-[expr {$center_x + 50}]
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region \
  top:[expr {$center_x + 60}]-[expr {$center_x + 500}]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap

# ----------------------------------------------------------------------------
# Link receive registers
# ----------------------------------------------------------------------------

# Each port's link registers stay in a box just above its partition's link
# pins. The assembler is left free: held near the partition too, its logic
# was drawn to the shared state in the channel and its paths ran up and down
# the band. Grouped after the swap, which makes the flops anew.
foreach port $ports index {0 1 2 3} {
  set link_x {}
  foreach iterm [$port getITerms] {
    if {[string match link_* [[$iterm getMTerm] getName]]} {
      lappend link_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
  set region [odb::dbRegion_create $block link$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {[tcl::mathfunc::min {*}$link_x] - round($link_margin * $dbu)}] \
    [expr {round(($band_y + $row_height) * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$link_x] + round($link_margin * $dbu)}] \
    [expr {round(($band_y + $row_height + $link_depth) * $dbu)}]
  set group [odb::dbGroup_create $region link$index]
  set members 0
  set pattern [format {^g_link\\?\[%d\\?\]\.u_link_rx\.} $index]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "link$index: $members registers above [$port getName]"
}

# ----------------------------------------------------------------------------
# SRAM output registers
# ----------------------------------------------------------------------------

# Each SRAM's output register stays in a strip along its pin edge, in the
# channel, since its read data leaves only about 1 ns after the clock-to-output
foreach sram [concat $banks $slot_table $link_list] {
  set box    [$sram getBBox]
  set halo   [expr {round($macro_halo * $dbu)}]
  set depth  [expr {round($sram_register_depth * $dbu)}]
  if {[$sram getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [expr {[$box yMin] - $halo - $depth}]
  }
  set name   [$sram getName]
  set prefix "[string range $name 0 [expr {[string last . $name] - 1}]].rdata"
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]
  set group [odb::dbGroup_create $region $prefix]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
    }
  }
  puts "$prefix: [llength [$group getInsts]] registers at the pin edge"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
connect_supplies

# Band rails tied to TopMetal1, and TopMetal2 over the whole die for chip power.
# The ring joins the TopMetal2 straps over the partitions to those of the band,
# which no TopMetal1 strap reaches across the partition row.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# TopMetal1 straps fit a whole number of times into the partition pitch and
# one runs down the middle of each channel, to feed the channel rows
set port_pitch   [expr {$port_width + $channel}]
set strap_count  [expr {round($port_pitch / $strap_pitch)}]
set strap_pitch  [expr {round($port_pitch / $strap_count * 200.0) / 200.0}]
set strap_offset [expr {fmod($port_width + $channel / 2 - $strap_width / 2, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 200.0) / 200.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 stripes across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo 2 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The partitions' TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
