# Flow settings by stage

# Kit views
set kit_dir    $::env(KIT_DIR)
set tech_lef   $kit_dir/lef/sg13g2_tech.lef
set cell_lef   $kit_dir/lef/sg13g2_stdcell.lef
set sram_cell  RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef   $kit_dir/lef/$sram_cell.lef
set corner_libs [dict create \
    slow [list $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
    fast [list $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]
set setup_corner slow
# Corners of the hand-off timing views, by the sign-off's names; each view is written in a session of its own
set view_corner_libs [dict create \
    slow_1p08V_125C [dict get $corner_libs slow] \
    typ_1p20V_25C   [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_dir/lib/${sram_cell}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C [dict get $corner_libs fast]]

# Layout
set free_test_ports {scan_en scan_mode}
set tie_cells       {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set layout_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dll* sg13g2_fill_* sg13g2_decap_*
}

# Synthesis
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfrbp* sg13g2_fill_* sg13g2_decap_*
}
set synth_clock_gate sg13g2_slgcp_1
set synth_clock_gate_min_bits 8
# Asynchronous inputs and the clock that synthesis times them against
set synth_timed_async_inputs {dsp_rst_n dsp_clk cfg_rst_n cfg_clk scan_mode dsp_clk}
set synth_effort high

# Floorplan
set site            CoreSite
set row_height      3.78
set site_width      0.48
set track_pitch_x   0.48
set track_pitch_y   0.42
# Margins from core to die, on the site and row grids
set core_margin_x   10.08
set core_margin_y   11.34
set target_utilization 0.60
set die_aspect      1.5
# Frozen outline in um: the placed area of run R05 at 60% of the core, 1.5:1 (scripts/die_outline.py)
set frozen_die      {2483.46 1655.64}
set macro_halo      10.0
set min_band_height 60.0
set column_margin   20.0
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4
set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5

# Scan
set scan_twins [dict create \
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]
set scan_enable_port scan_en
# First stages of the synchronizers, each followed by its stage2
set synchronizer_first_stages {u_*reset_sync.stage1* u_cfg_cdc.*_sync.stage1*}
set clock_gate_cell  sg13g2_slgcp_1
# Script that stitches the chains by location after global placement
set scan_stitch_script flow/scan_stitch.tcl

# Power grid
set rail_width      0.44
set strap_width     5.0
set strap_pitch     100.0
set strap_offset    20.0
# Columns of cuts in each via stack from a rail up to a TopMetal1 strap
set rail_via_columns 2
set sram_strap_width  2.0
set sram_strap_pitch  20.0
set sram_strap_offset 6.0

# Placement
set place_density   0.70
set place_setup_margin  0.3
set place_repair_passes 200

# Clock tree
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_max_skew         0.15
set cts_max_slew         0.20
set cts_root_buffer      sg13g2_buf_16
set cts_trunk_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffers     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Empty sites each side of a clock cell, so that neighbouring trunk pins clear the trunk rule on Metal4
set clock_cell_padding   2
# SRAM clock pins arrive at least this much before the dsp_clk registers' median, on placement estimates
set sram_clock_lead      0.15
set trunk_rule           CLOCK_TRUNK
set trunk_width          0.40
set trunk_spacing        0.42
set cts_setup_margin     0.30
set cts_hold_margin      0.10

# Routing
# Capacity held back by layer for the detailed router's pin access and detours
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode        sg13g2_antennanp
# Trunk pieces below Metal4 up to this length are via landings (as in the trunk report); longer ones move their cell
set trunk_landing_length 1.0
set trunk_pin_rounds     5
set antenna_margin       30
set route_hold_margin    0.05
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The sign-off's slow corner takes the kit's nominal extraction with 1.12 times the capacitance and its fast
# corner 0.88 times: it read the routed repair's +0.225 ns of setup as +0.037 and its hold margin of 0.05 ns
# as 0.026 (run R07). The repair aims so much higher.
set routed_setup_margin  0.35
set routed_hold_margin   0.08

# Derivative
# A derivative's own settings file (DESIGN_SETTINGS, flow/rxdsp4.tcl for the four-bank block) is read last and
# overrides the values above. Release 1.0 has none. Each stage's content stamp reads the derivative's file whole.
# Steps that only a derivative turns on: ports whose registers are fixed beside their pins before global
# placement, and how far from its pin the floorplan check allows such a register (um)
set port_register_ports {}
set port_register_reach 100.0
# Registers whose clock is taken higher up the tree, and by how much earlier at least (ns)
set early_clock_registers {}
set early_clock_lead 0.30
set early_clock_buffer sg13g2_buf_4
# Sites either way that the trunk pin stage tries for a clock cell
set trunk_pin_sites 12
if {[info exists ::env(DESIGN_SETTINGS)] && $::env(DESIGN_SETTINGS) ne ""} {
    source $::env(DESIGN_SETTINGS)
}
