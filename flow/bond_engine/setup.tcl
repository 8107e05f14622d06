# ============================================================================
# setup.tcl
# Settings of the top level, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set macros               {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                          RM_IHPSG13_1P_256x16_c2_bm_bist}
set partitions           {bond_port}
set dont_use_cells       {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
# The first mode's scenes are the corners; the others are timed and repaired
# beside it
set timing_modes         {func shift}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze (2.22:1)
set die_width            4442.88
set die_height           1999.62
set growth               1.15
set partition_channel    30.0
set edge_margin          30.0
set pin_strip            15.12
set link_share           0.18
set channel_share        0.62
set macro_halo           10.0
set channel_clearance    2.0
set rail_width           0.44
set strap_width          2.20
set strap_pitch          75.6
set top_strap_width      4.00
set top_strap_pitch      75.6
set ring_width           5.00
set ring_spacing         2.00
set ring_offset          4.00
set macro_strap_width    1.80
set macro_strap_pitch    20.16

# Boxes for the link registers and the SRAM output registers
set link_margin          40.0
set link_depth           80.0
set sram_register_depth  20.0

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
set signal_layers        Metal2-TopMetal1
set clock_layers         Metal2-Metal5
set layer_adjustments    {Metal2 0.40 Metal3 0.25 Metal4 0.15 Metal5 0.05 TopMetal1 0.00}

# Global routing may take more of the lower layers than placement counts on,
# since the gaps beside the slot table and the link list overflowed at the
# placement's values
set route_adjustments    {Metal2 0.30 Metal3 0.15 Metal4 0.10 Metal5 0.05 TopMetal1 0.00}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set trunk_cell           sg13g2_buf_16
set trunk_distance       600.0
set scan_distance        1200.0
set clock_buffers        {sg13g2_buf_16 sg13g2_buf_8}
set clock_gate_cells     {sg13g2_slgcp_1}
set sink_cluster         7
set cluster_diameter     100
set buffer_distance      250
set max_skew             0.15
set balance_buffer       sg13g2_buf_8
set balance_step         0.10
set balance_rounds       6

# The views give the latest register behind each partition pin. Flat, the
# DSP side's synchronizer sources then still led the core side's by about
# 0.35 ns in shift, so the scan_clk pins are set that much later.
set scan_lag             0.35

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin         0.0

# On layout r23's routed database the platform's per-layer values put the
# worst path 1.44 ns short of the extracted one, and estimates from the
# extraction rules 0.30 ns short, which is about the slow corner's 12% of
# extra capacitance
set estimate_from_rules  1
set hold_margin          0.05
set sram_hold_margin     0.10
set slew_margin          20
set cap_margin           20
set reset_share          2.0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
