# Final wires and timing
#
# OpenRCX extracts the final DEF as written by flow/final.tcl, the same DEF that it would write here,
# and the final timing is reported on those wires.

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners
set final_dir $build_dir/final
read_db $final_dir/wpe.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# Extract the routed wires by OpenRCX, as sign-off does
file delete -force $final_dir/wpe.spef
extract_openrcx_def $final_dir/wpe.def $final_dir/wpe.spef
read_scaled_corners $final_dir/wpe.spef

# Report timing on the extracted wires
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/reports/final_hold.txt
report_clock_latency
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $timed_corners {
    puts "final: worst ends at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_design_area
