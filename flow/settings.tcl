# Layout flow settings

# Design and kit
set design_top wpe
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
set netlist $build_dir/synth/wpe.v
if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set row_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set histogram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$row_buffer_master.lef $kit/sg13g2_sram/lef/$histogram_master.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${row_buffer_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_slow_1p08V_125C.lib]
set func_sdc constraints/func.sdc
set threads 4

# Floorplan
set start_utilization 0.62
set die_aspect 1.6
set site CoreSite
set core_margin_x 9.6
set core_margin_y 11.34
set macro_channel 40.0
set macro_halo 10.0
set channel_mouth 20.0
set west_strip 120.0
set learner_strip 80.0
set fence_density 0.60
set regfile_pattern {*u_regfile*}
set lane_regexp {lanes?[^0-9]{0,3}([0-9]+)}
set lane_count 4

# Routing layers and tracks
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set signal_top_layer Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set track_x_pitch 0.48
set track_y_pitch 0.42

# Pins by edge
set west_ports {s_px_*}
set east_ports {m_tok_*}
set south_ports {cfg_* scan_* test_mode core_rst_n cfg_rst_n core_clk}
set clock_entry_port core_clk
set clock_entry_offset 20.0

# Power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 30.24
set metal5_strap_offset 1.89
set top_strap_width 4.0
set top_strap_pitch 50.4
set top_strap_offset 12.6

# Scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set core_chains 16
set cfg_chain 16
set sync_first_stage_regexp {\.stage1(\$|$)}
set chain_track_height 15.12

# Placement
set place_density 0.65
