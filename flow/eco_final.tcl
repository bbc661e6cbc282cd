# Functional touch-up after the scan-shift hold ECO

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $route_threads
read_corners
read_db $build_dir/10_eco_shift.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the functional mode on OpenRCX's wires
# The layout is the one whose wires the shift ECO extracted last, and those are taken when its DEF is
# the same byte for byte.
set eco_dir $build_dir/eco
extract_openrcx $eco_dir/final_openrcx.spef $eco_dir/shift_openrcx.spef
puts "eco_final: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_final_before.txt

# Keep the shift ECO's cells
# Its delay cells share some gate enables with functional paths, so setup there is mended on the
# other cells of the path.
set kept 0
set stream [open $eco_dir/shift_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
        set_dont_touch [get_cells $name]
        incr kept
    }
}
close $stream
puts "eco_final: $kept cells of the shift ECO kept"

# Repair slew, capacitance and setup, then route the touched nets again
set before [layout_state]
global_route -start_incremental

# Mend the slow branches of the reset and scan-enable trees
# Their nets are held from the repairs. A branch whose routed wires leave a load within 50 ps of the
# data slew limit gets the next larger tree buffer as its driver. Where its driver is the largest
# already, the loads over the limit less 150 ps get a repeater of their own, halfway between the
# driver and their middle, and the new net is held as the tree's are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set next_size [dict create $tree_leaf_buffer $tree_buffer $tree_buffer $tree_root_buffer]
set upsized 0
set repeaters 0
foreach net [$block getNets] {
    if {![string match {reset_tree_*} [$net getName]] && ![string match {scan_enable_*} [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set worst 0.0
    set far {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $data_slew_limit - 0.15} {
            lappend far $pin
        }
    }
    if {$worst <= $data_slew_limit - 0.05} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[dict exists $next_size $master]} {
        puts "eco_final: [[$driver getInst] getName] drives [$net getName] at $worst ns, now [dict get $next_size $master]"
        [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr upsized
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $far {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
    set name [$net getName]_repeater
    unset_dont_touch [get_nets [$net getName]]
    insert_buffer -buffer_cell $tree_root_buffer -load_pins $far -location [list $x $y] -buffer_name $name \
        -net_name ${name}_net
    set_dont_touch [get_nets [$net getName]]
    foreach new [$block getNets] {
        if {[string match ${name}_net* [$new getName]]} {
            set_dont_touch [get_nets [$new getName]]
        }
    }
    puts "eco_final: [$net getName] reaches a load at $worst ns, [llength $far] loads now behind a repeater at $x $y"
    incr repeaters
}
puts "eco_final: $upsized tree buffers made larger, $repeaters repeaters added"
repair_design
repair_timing -setup -setup_margin $eco_final_setup_margin
join_fences
detailed_placement
check_placement
lassign [unwire_changed $before] touched rewired
puts "eco_final: $touched nets touched, $rewired of them had wires taken off"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/final_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Report on the router's own extraction
# The final stage extracts the final layout by OpenRCX (flow/final_timing.tcl), so an OpenRCX run
# here, about 150 s, would serve this report alone. The two extractions agree to about 10 ps of
# worst slack on this layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
read_extracted_corners $eco_dir/final_after.spef
puts "eco_final: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_final_after.txt
check_antennas -report_file $eco_dir/final_antennas.rpt
report_design_area

write_db $build_dir/10_eco_final.odb
write_def $build_dir/10_eco_final.def
puts "eco_final: wrote $build_dir/10_eco_final.def"
