# Scan-shift hold ECO on the routed layout

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $route_threads
read_corners
read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
source $layer_rc

# Keep the functional bound on data slew
# The shift constraints carry none, and the hold repair would otherwise size drivers of nets that
# the functional mode holds to it.
set_max_transition $data_slew_limit -data_path [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the shift mode on the extracted wires
# The functional ECO times func alone, where the crossings into core_clk's clock gates carry no hold
# check, and its setup repair can take the delay that the shift hold stage put on them.
set eco_dir $build_dir/eco
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
read_extracted_corners $eco_dir/shift_routed.spef
puts "eco_shift: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair hold with the stage's margin, then route the touched nets again
# The cells that the repair adds or resizes are listed for the functional touch-up, which keeps them.
set before [layout_state]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement
lassign [unwire_changed $before] touched rewired
puts "eco_shift: $touched nets touched, $rewired of them had wires taken off"
set changed [changed_cells $before]
set stream [open $eco_dir/shift_cells.txt w]
puts $stream [join $changed \n]
close $stream
puts "eco_shift: [llength $changed] cells added or resized, listed in $eco_dir/shift_cells.txt"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/shift_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Report shift timing on OpenRCX's wires
extract_openrcx $eco_dir/shift_openrcx.spef
puts "eco_shift: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach corner $timed_corners {
    puts "eco_shift: worst ends at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
check_antennas -report_file $eco_dir/shift_antennas.rpt
report_design_area

write_db $build_dir/10_eco_shift.odb
write_def $build_dir/10_eco_shift.def
puts "eco_shift: wrote $build_dir/10_eco_shift.def"
