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
# Final layout that the checks and views read
set final_layout $build_dir/final
if {[info exists ::env(FINAL_DIR)] && $::env(FINAL_DIR) ne ""} {
    set final_layout $::env(FINAL_DIR)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set row_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set histogram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$row_buffer_master.lef $kit/sg13g2_sram/lef/$histogram_master.lef]
# Standard cells from the platform's release of the kit's library, which sign-off times with
# The kit's newer release (0.1.4) gives input capacitance as a range, up to about 11% above the single
# value of the platform's release (0.1.3) that sign-off reads, and its worst setup on the same layout
# and wires read 0.19 ns below sign-off's. The layout steps read sign-off's release so that their slack
# foretells sign-off's. Synthesis, frozen with the RTL, keeps the kit's release.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${row_buffer_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${row_buffer_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_fast_1p32V_m55C.lib]
# The kit's own release of the slow corner's cells, which the layout steps time as a corner of its own
# A top timed on that release sees the block's paths through its larger input capacitance.
set slow_kit_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${row_buffer_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${histogram_master}_slow_1p08V_125C.lib]
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [list $kit/sg13g2_sram/gds/$row_buffer_master.gds $kit/sg13g2_sram/gds/$histogram_master.gds]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set platform_layer_rc $platform_dir/setRC.tcl
set layer_rc flow/layer_rc.tcl
# Cut resistance in ohms, as the kit's LEF and sign-off's extraction take it
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# Capacitance of the slow and fast corners against the nominal extraction, as sign-off takes it
set rc_scale {slow 1.12 fast 0.88}
set corner_wires {slow slow slow_kit slow fast fast}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set threads 4
set route_threads 8

# Floorplan
set start_utilization 0.62
set die_aspect 1.6
# Die width and height in um, frozen with the RTL at 62% start
set frozen_outline {2979.36 1863.54}
set site CoreSite
set core_margin_x 9.6
set core_margin_y 11.34
set macro_channel 40.0
set macro_halo 10.0
set channel_mouth 20.0
set west_strip 120.0
set learner_strip 80.0
# Fence density at sizing, and the most that the floorplan check allows before repair buffers
# The repairs add 3 to 4 points inside an L-shaped fence, so it is sized below the planned 60%.
set fence_density 0.57
set fence_density_limit 0.60
# Strip of rows kept from the fence on each row buffer's pin side, and the fence's west end
set row_buffer_pin_strip 50.0
set fence_west_margin 200.0
# Predictor region against each fence, its share of the band's height and its density
set predictor_unit u_predictor
set predictor_region_height 0.70
set predictor_region_density 0.75
set regfile_pattern {*u_regfile*}
set lane_regexp {g_lane\\?\[([0-9]+)\\?\]}
set histogram_count 7

# Routing layers and tracks
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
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
set place_density 0.60
# Registers whose wide nets get a buffer tree by location, one branch for each region box
set select_registers {*u_schedule.current*}
set select_tree_loads 64
# Distance of an SRAM's read-data registers from its pin edge, in um
set sram_capture_offset 4.0

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_delay 0.05
set clock_light_buffer sg13g2_buf_4
set clock_light_headroom 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 600
set clock_fanout 8
set sram_clock_radius 300
# How far ahead of the latest register an SRAM clock pin aims, as the tree stage estimates
# latencies, and how much earlier its tree net may be without a penalty
set sram_clock_lead 0.29
set sram_clock_early_room 0.1
# Clock of the registers that capture a macro's read data: their buffer, its delay as the tree
# stage estimates it, how far ahead of the latest register they aim to arrive and may already
# arrive to stay where they are, and the tree buffers too weak to feed them
set capture_clock_buffer sg13g2_buf_4
set capture_clock_buffer_delay 0.2
set capture_clock_lag 0.0
set capture_clock_keep 0.1
set capture_clock_weak_drivers {sg13g2_buf_1 sg13g2_buf_2}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.25
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
set clock_gate_span 150
set hold_margin 0.05
set reset_pin RESET_B
set tree_leaf_buffer sg13g2_buf_4
set tree_buffer sg13g2_buf_8
set tree_root_buffer sg13g2_buf_16
set tree_branch_buffer sg13g2_buf_16
set tree_lead_buffer sg13g2_buf_16
set tree_lead_spacing 500

# Routing
set eco_rounds 3
# The ECO buffers the ports, and the output of every clock gate whose registers see a slew over
# eco_gate_slew at the slow corner, which keeps them under 150 ps at the typical corner
set port_buffer sg13g2_buf_4
set gate_buffer sg13g2_buf_4
set eco_gate_slew 0.17
set eco_setup_margin 0.08
set eco_slew_margin 25
set eco_cap_margin 10
# Bound on core_clk skew, and the part of it that a moved SRAM clock tap leaves free
set clock_max_skew 0.6
set eco_skew_margin 0.05
# The constraints' late derate, by which the ECO takes the slow corner's latency from a pin's latest
# arrival
set clock_late_derate 1.05
# Read slack that an SRAM's clock tap keeps, and the lighter cells for its buffer, the cells in
# series, the pin slew at the slow corner and the hold slack of the writes with which the ECO may
# slow an SRAM clock that is early against the skew bound
set eco_sram_read_margin 0.32
set sram_clock_slow_buffers {sg13g2_buf_4 sg13g2_buf_2}
set sram_clock_series_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set sram_clock_slew 0.16
set sram_clock_hold_margin 0.03
# What the ECO allows for the longer wire when a late leaf takes an earlier tree net, and how much
# earlier than needed that net may be
set clock_retap_wire 0.03
set clock_retap_overshoot 0.15
# Room that a leaf made lighter after routing keeps inside the skew bound
set clock_light_margin 0.03
# Functional bound on data slew, and the setup margin of the touch-up after the shift ECO
# The touch-up repairs setup to 0.32 ns on the flow's wires at every corner, 0.1.4's cells included,
# which keeps sign-off above Release 1.3's worst setup less 50 ps (0.293 ns, and 0.258 ns on 0.1.4).
set data_slew_limit 0.65
set eco_final_setup_margin 0.32
set layer_adjustments {Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
