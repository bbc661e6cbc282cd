# Global route

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $route_threads
read_corners
read_db $build_dir/8_shift_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $layer_rc

# Set layers and their capacity
# Metal2 and Metal3 keep room that the detailed router needs for pin access, which halves its run
# time on this kit.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and time on the routes
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes
# A second round takes up the detours that the first round's new routes make around crowded gcells.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    join_fences
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "global_route: after repair round $round"
    report_worst_slack -max
    report_worst_slack -min
}

# Repair antennas with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Report timing on the final routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/reports/global_route_hold.txt
report_clock_skew
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $timed_corners {
    puts "global_route: worst ends at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_design_area

write_db $build_dir/9_global_route.odb
write_def $build_dir/9_global_route.def
puts "global_route: wrote $build_dir/9_global_route.def"
