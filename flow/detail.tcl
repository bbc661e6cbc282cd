# Detailed placement and placed timing

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners {slow slow_kit}
read_db $build_dir/5_scan_stitch.odb
read_sdc $func_sdc
source $layer_rc

# Build the read selects' trees
# The schedule's one-hot selects each reach hundreds of the register file's read multiplexers
# across both boxes of its fence. The repairs buffered them as chains whose levels crossed the
# fence several times, about 2.5 ns from register to multiplexer, so each gets a tree by location
# with a branch for each box, built before the repairs and held from them.
set block [ord::get_db_block]
set trees 0
foreach inst [lsort [lmap cell [$block getInsts] {$cell getName}]] {
    if {![string match $select_registers $inst]} {
        continue
    }
    foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [cone_loads $net] > $select_tree_loads} {
            build_buffer_tree $net select_tree_[incr trees] 1
        }
    }
}
join_fences
puts "detail: $trees read select trees built"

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
