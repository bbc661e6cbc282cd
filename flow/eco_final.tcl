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

# Report on OpenRCX's wires
extract_openrcx $eco_dir/final_after.spef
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
