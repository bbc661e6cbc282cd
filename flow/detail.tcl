# Detailed placement and placed timing

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/5_scan_stitch.odb
read_sdc $func_sdc
source $layer_rc

# Repair slew and load
estimate_parasitics -placement
repair_design
join_fences
puts "detail: before setup repair"
report_wns
report_tns

# Repair setup, then legalise
repair_timing -setup
join_fences
detailed_placement
optimize_mirroring
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/placed_paths.txt
report_checks -path_delay max
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build_dir/6_placed.odb
write_def $build_dir/6_placed.def
puts "detail: wrote $build_dir/6_placed.def"
