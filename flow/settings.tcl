# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of pilchuck_sfn, by flow stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and files
# ---------------------------------------------------------------------------

set design               pilchuck_sfn
set flow_dir             $::env(FLOW_BUILD)
set netlist              $::env(NETLIST)
set sdc_file             $::env(SDC_FILE)
set flow_threads         $::env(FLOW_THREADS)

set kit_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The sign-off reads the layout with the platform's technology LEF, whose
# via rules differ from the kit's own copy.
set tech_lef             $platform_dir/lef/sg13g2_tech.lef
set cell_lef             $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib_slow        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_suffix      {slow slow_1p08V_125C fast fast_1p32V_m55C}

set sram_masters         {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site_name            CoreSite
set aspect_ratio         1.4
set notch_width_share    0.25
set notch_height_share   [expr {1.0 / 3}]
set target_utilization   0.62

# The clock tree, scan and repairs add 15 to 20% to the cell area, and
# Metal1 to Metal5 stop routing cleanly above about 75%.
set routed_utilization_max 0.75

# 21 sites and 3 rows, so the core corners sit on the site grid
set core_margin_x        10.08
set core_margin_y        11.34

# Die size in microns, frozen at RTL freeze from the outline that 62%
# starting utilization gave for the frozen netlist.
set frozen_die_width     2367.84
set frozen_die_height    1689.66

# routing tracks of the signal layers
set signal_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x        0.48
set track_pitch_y        0.42

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# functional flip-flop and its scan twin, pins alike but for SCD and SCE
set scan_twins           {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_chain_count     16
set scan_fabric_clock    hclk
set scan_core_clock      clk_core

# Register names inside the synchronizer wrappers. A flop named meta is
# the first stage of a synchronizer. Where its second stage is named
# synced, the pair is a reset synchronizer and stays out of the chains.
set sync_first_register  meta
set reset_sync_register  synced

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macro_halo           10.0
set macro_row_gap        40.0
set macro_pin_channel    80.0
set notch_clearance      80.0
set south_pair_gap       40.0
set min_row_width        40.0
set capture_band         25.0
set sram_metal1_ring     0.5

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set pin_pitch_tracks     4
set pin_width            0.2
set pin_length           0.72
set south_pin_pitch_max  8.0
set notch_pin_clearance  1.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width           0.44
set metal5_strap_width   2.0
set metal5_strap_pitch   75.6
set metal5_strap_rows    10
set top_strap_width      2.2
set top_strap_pitch      75.6
set top_strap_offset     13.6

# Metal5 strap slots of the SRAM grids
set sram_strap_width     2.5
set sram_strap_slot      8.0
set sram_strap_margin    1.5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density        0.68
set signal_layer_range   Metal2-Metal5
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size     8

# tree levels by which the SRAM clock pins run ahead of the flops
set sram_clock_advance_levels 3

# Repair margins from the clock tree on. Hold into the SRAMs needs
# 0.1 ns in hand.
set setup_margin         0.05
set hold_margin          0.10

# Share of the slew and capacitance limits, in percent, kept in hand by
# the repair on extracted routes: sign-off's extraction read long nets
# round the SRAMs up to 30% heavier than the flow's.
set routed_drv_margin    35

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_layer_range    Metal1-Metal5

# Share of each layer's capacity held back at global route. Metal2 is
# held back most, because crowding it slows detailed routing most. With
# 0.65 on Metal2 and 0.5 on Metal3, global routes detoured round 800
# gcells over capacity and misled the repair on them.
set route_layer_adjustments {
  Metal2 0.30
  Metal3 0.25
  Metal4 0.15
  Metal5 0.15
}

# Routing stops at global route where setup misses by more than this.
set global_route_slack_floor -1.0

# diode cell, and the margin kept below the antenna ratios in percent
set antenna_diode        sg13g2_antennanp
set antenna_margin       10

# Fill cells only: the kit's decap cells break rule M1.b.
set fill_cells           {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
