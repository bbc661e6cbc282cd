# Detailed placement and placed timing

source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/5_scan_stitch.odb
read_sdc $func_sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Hand the repairs' new cells inside a fence to its group
# A new buffer joins no group, so the legaliser would push one that lands in a register-file fence
# out of it, up to the fence's far edge.
proc join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "detail: $joined cells joined a fence"
}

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
