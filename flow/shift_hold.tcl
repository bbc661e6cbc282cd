# Hold repair in scan shift

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners
read_db $build_dir/7_clock_tree.odb
source $layer_rc

# Time the shift mode with the built tree
# The functional constraints hold scan_en low, so the paths from each flop to the next one's scan
# input are timed only here.
set ::clock_tree_built 1
read_sdc $shift_sdc
estimate_parasitics -placement
puts "shift_hold: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair hold, then legalise
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
optimize_mirroring
check_placement

# Report shift timing at both corners
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/reports/shift_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach corner $timed_corners {
    puts "shift_hold: worst ends at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_design_area

write_db $build_dir/8_shift_hold.odb
write_def $build_dir/8_shift_hold.def
puts "shift_hold: wrote $build_dir/8_shift_hold.def"
