# ECO 1 repair of the changed paths
#
# ECO_MODE=func repairs slew, capacitance, fanout, setup and hold in the functional mode, and
# ECO_MODE=shift repairs hold in scan shift on the new chain links.

source flow/settings.tcl
source flow/helpers.tcl
source eco/settings.tcl
set mode $::env(ECO_MODE)
set_thread_count $route_threads
read_corners
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_db $build_dir/1_eco_netlist.odb
    read_sdc $func_sdc
    set output 2_eco_repair
} else {
    read_db $build_dir/2_eco_repair.odb
    read_sdc $shift_sdc
    set output 3_eco_shift

    # Keep the functional bound on data slew, which the shift constraints do not carry
    set_max_transition $data_slew_limit -data_path [all_clocks]
}
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set eco_dir $build_dir/eco

# List the ECO's cells and the nets that they touch
set start_cells [dict create]
set stream [open $eco_dir/start_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set start_cells $name 1
}
close $stream
set eco_cells {}
set eco_nets [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend eco_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set eco_nets [$net getName] $net
            }
        }
    }
}
puts "eco_$mode: [llength $eco_cells] ECO cells on [dict size $eco_nets] nets"

# Report the ECO's paths at every corner
proc report_eco {label} {
    global eco_cells timed_corners mode
    puts "eco_$mode: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    set pins [get_pins -of_objects [lmap inst $eco_cells {sta::db_inst_to_sta $inst}]]
    foreach corner $timed_corners {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
            if {[llength $path]} {
                puts [format "eco_$mode: %s %s worst path through an ECO cell: %.3f ns, to %s" $corner $delay \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

if {$mode eq "func"} {
    extract_openrcx $eco_dir/routed.spef
} else {
    extract_openrcx $eco_dir/shift_routed.spef $eco_dir/repaired.spef
}
report_eco "before repair"
report_checks -through [get_pins -of_objects [lmap inst $eco_cells {sta::db_inst_to_sta $inst}]] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -corner slow > $eco_dir/${mode}_paths_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/${mode}_electrical_before.txt

# Hold every start cell and every net that the ECO does not touch
set held_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [sta::db_inst_to_sta $inst] : [continue]}}]
set_dont_touch $held_cells
set held_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    } else {
        $net setDoNotTouch 0
    }
}
puts "eco_$mode: [llength $held_cells] cells and $held_nets nets held"

# Repair slew, capacitance, fanout, setup and hold on the ECO's nets, then route them again
set before [layout_state]
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $eco_repair_setup_margin
}
repair_timing -hold -hold_margin $eco_repair_hold_margin
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
set added [changed_cells $before]
puts "eco_$mode: [llength $added] cells added or resized by the repair"
set stream [open $eco_dir/${mode}_cells.txt w]
puts $stream [join $added \n]
close $stream
lassign [unwire_changed $before] touched rewired
puts "eco_$mode: $touched nets touched, $rewired of them had wires taken off"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/${mode}_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Report on OpenRCX's wires
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $eco_cells $inst] < 0} {
        lappend eco_cells $inst
    }
}
if {$mode eq "func"} {
    extract_openrcx $eco_dir/repaired.spef
} else {
    extract_openrcx $eco_dir/shift_repaired.spef
}
report_eco "after repair"
report_checks -through [get_pins -of_objects [lmap inst $eco_cells {sta::db_inst_to_sta $inst}]] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -corner slow > $eco_dir/${mode}_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/${mode}_electrical_after.txt
check_antennas -report_file $eco_dir/${mode}_antennas.rpt

write_db $build_dir/$output.odb
write_def $build_dir/$output.def
puts "eco_$mode: wrote $build_dir/$output.def"
