# ============================================================================
# setup.tcl
# Settings of the port partition, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set macros          {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions      {}
set dont_use_cells  {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
# The first mode's scenes are the corners; the others are timed and repaired
# beside it
set timing_modes    {func shift}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze, sized for 52% utilization at placement, where
# the scan netlist has grown by about 7% (run r13)
set die_width       1073.28
set die_height      1081.08
set utilization     0.52
set growth          1.07
set channel_height  130.0
set south_share     0.50
set core_margin     3.78
set macro_halo      10.0
set rail_width      0.44
set strap_width     2.20
set strap_pitch     75.6
set macro_strap_width 1.80
set macro_strap_pitch 20.16

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60
set dsp_reach       150.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers   {sg13g2_buf_16 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set sink_cluster    7
set cluster_diameter 100
set buffer_distance 250
set max_skew        0.30

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin    0.0
set hold_margin     0.05
set sram_hold_margin 0.10
set slew_margin     20
set cap_margin      20

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
