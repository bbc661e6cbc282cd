# ECO 1 fill

source flow/settings.tcl
source eco/settings.tcl
set_thread_count $threads
read_db $build_dir/3_eco_shift.odb
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $build_dir/eco

# Index the new cells by row
set start_cells [dict create]
set stream [open $eco_dir/start_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set start_cells $name 1
}
close $stream
set rows [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    incr new_cells
}

# Put back every fill cell of the start layout that no new cell overlaps
set stream [open $eco_dir/fill_removed.txt]
set restored 0
set taken {}
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name master x y orient
    set width [[$db findMaster $master] getWidth]
    set overlap 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend taken $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $stream
set stream [open $eco_dir/fill_taken.txt w]
puts $stream [join [lsort $taken] \n]
close $stream
puts "eco_fill: $restored fill cells put back, [llength $taken] gave way to $new_cells new cells (listed in $eco_dir/fill_taken.txt)"

# Fill the gaps beside the new cells
filler_placement -prefix eco1_fill_ $fill_cells
global_connect
check_placement

write_db $build_dir/11_fill.odb
write_def $build_dir/11_fill.def
puts "eco_fill: wrote $build_dir/11_fill.def"
