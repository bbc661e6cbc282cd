# Timing ECO on the routed layout

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $route_threads
read_corners
read_db $build_dir/10_detail_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the extracted wires
set eco_dir $build_dir/eco
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
read_extracted_corners $eco_dir/routed.spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_before.txt

# Record cells and connections
set block [ord::get_db_block]
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_state {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

# Repair in rounds until setup and hold are met, then mend the limits on OpenRCX's wires
# Each round repairs on the extracted wires and routes again only the nets whose cells or pins
# changed. The repairs keep margins, so that a round's new routes, which can take a few picoseconds
# back, leave the ends met. Further rounds run, up to eco_rounds in all, while setup or hold is still
# missed. A last round reads OpenRCX's wires, as sign-off does, and repairs only slew and capacitance
# there. With the kit's cut resistance set in the database, the router's extraction and OpenRCX
# agree to about 10 ps of worst slack and 5 ps of clock latency on this layout.
lassign [split $signal_layers -] bottom_layer top_layer
set limits_round [expr {$eco_rounds + 1}]
for {set round 1} {$round <= $limits_round} {incr round} {
    if {$round > 1 && $round < $limits_round && [sta::worst_slack_cmd max] >= $eco_setup_margin && [sta::worst_slack_cmd min] >= 0} {
        set round $limits_round
    }
    if {$round == $limits_round} {
        extract_openrcx $eco_dir/openrcx.spef
        puts "eco: on OpenRCX's wires"
        report_worst_slack -max
        report_worst_slack -min
        report_tns
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_openrcx.txt
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_state $net]
        }
    }

    global_route -start_incremental

    # Buffer the ports and the slow clock gates in the first round
    # Every port that switches meets a buffer first. buffer_ports leaves out inputs under case
    # analysis, so test_mode, which both modes hold, gets its buffer by name, and scan_en already
    # drives the root of its own tree. A clock gate copy drives its registers straight, and where
    # their clock slew is over eco_gate_slew a buffer beside the registers takes the load.
    if {$round == 1} {
        buffer_ports -inputs -outputs -buffer_cell $port_buffer
        insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer \
            -net_name test_mode_buffered
        set slow_gates 0
        foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] {
            set output [get_pins -of_objects $gate -filter "direction == output"]
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $eco_gate_slew} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $loads {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
            insert_buffer -buffer_cell $gate_buffer -net [get_nets -of_objects $output] -location $location \
                -buffer_name gate_buffer_[incr slow_gates] -net_name gate_buffer_net_$slow_gates
        }
        puts "eco: ports buffered, $slow_gates clock gates over $eco_gate_slew ns buffered"
    }

    # Repair slew, capacitance, setup and hold on the routes
    # The last round mends only what breaks a limit on OpenRCX's wires, with no margin: with the
    # margins of the other rounds it buffered 68 nets and took setup from -0.15 to -0.50 ns there.
    if {$round < $limits_round} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $hold_margin
    } else {
        repair_design
    }
    join_fences
    detailed_placement
    check_placement

    # Take the wires off every net whose cells or pins changed
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net])} {
            dict set touched $name 1
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco: round $round, [dict size $touched] nets touched, $rewired of them had wires taken off"
    global_route -end_incremental

    # Route the touched nets again
    detailed_route -output_drc $eco_dir/route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

    # Time the new wires
    if {$round < $limits_round} {
        extract_parasitics -ext_model_file $extraction_rules
        read_extracted_corners $eco_dir/round$round.spef
    } else {
        extract_openrcx $eco_dir/limits.spef
    }
    puts "eco: after round $round"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
check_antennas -report_file $eco_dir/antennas.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_after.txt
report_design_area

write_db $build_dir/10_eco.odb
write_def $build_dir/10_eco.def
puts "eco: wrote $build_dir/10_eco.def"
