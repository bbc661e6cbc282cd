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

set block [ord::get_db_block]

# The slow corner's clock latency at a pin, in this session of every corner
proc slow_latency {pin} {
    expr {[get_property $pin arrival_max_rise] / $::clock_late_derate}
}

# Repair in rounds until setup and hold are met, then mend the limits on OpenRCX's wires
# Each round repairs on the extracted wires and routes again only the nets whose cells or pins
# changed. The repairs keep margins, so that a round's new routes, which can take a few picoseconds
# back, leave the ends met. Further rounds run, up to eco_rounds in all, while setup or hold is still
# missed. A last round reads OpenRCX's wires, as sign-off does, and repairs only slew and capacitance
# there; its own result is read on the router's extraction. With the kit's cut resistance set in the database, the router's extraction and OpenRCX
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
    set before [layout_state]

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
        # The slow gates are all found before the first buffer goes in: a buffer changes only its
        # own gate's load, and timing queries between the edits would each time the whole netlist
        # again.
        set slow_nets {}
        set dbu [$block getDbUnitsPerMicron]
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
            set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
            lappend slow_nets [list [get_nets -of_objects $output] $location]
        }
        set slow_gates 0
        foreach entry $slow_nets {
            lassign $entry net location
            insert_buffer -buffer_cell $gate_buffer -net $net -location $location \
                -buffer_name gate_buffer_[incr slow_gates] -net_name gate_buffer_net_$slow_gates
        }
        puts "eco: ports buffered, $slow_gates clock gates over $eco_gate_slew ns buffered"
    }

    # Move late SRAM clock taps to earlier tree nets in the first round
    # This session times every corner, and a pin's early and late arrivals then come from different
    # corners. The slow corner's latency, midway between its early and late arrival as the clock
    # report takes it, is the latest arrival over the corners less the constraints' late derate.
    # Routing moves the tree's arrivals away from the estimates that chose each SRAM's tap. Where a
    # macro's read data now reach their capture registers with less than eco_sram_read_margin, which
    # no repair of the logic can add to, its clock buffer moves to the tree net within
    # sram_clock_radius that gains the missing time, or as much of it as the skew bound allows: the
    # macro's latency, midway between early and late as the clock report takes it, stays within
    # clock_max_skew less eco_skew_margin of the latest register's. This follows the gate buffers,
    # whose delay counts in that latest latency.
    if {$round == 1} {
        set latest 0.0
        foreach pin [all_registers -clock $clock_entry_port -edge_triggered -clock_pins] {
            set latest [expr {max($latest, [slow_latency $pin])}]
        }
        set tree_nets {}
        foreach driver [get_cells clkbuf_*_$clock_entry_port] {
            set output [get_pins -of_objects $driver -filter "direction == output"]
            set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
            if {$loads < $clock_fanout} {
                lappend tree_nets [list [get_nets -of_objects $output] [slow_latency $output] \
                    {*}[[sta::sta_to_db_inst $driver] getLocation] $loads]
            }
        }
        set radius [expr {$sram_clock_radius * [$block getDbUnitsPerMicron]}]
        set added [dict create]
        set moved 0
        foreach buffer [get_cells sram_clock_*] {
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            set output [get_pins -of_objects $buffer -filter "direction == output"]
            set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
            set paths [find_timing_paths -from $macro_pin -path_delay max]
            if {![llength $paths]} {
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$slack >= $eco_sram_read_margin} {
                continue
            }
            set wanted [expr {$eco_sram_read_margin - $slack}]
            set allowed [expr {[slow_latency $macro_pin] - ($latest - $clock_max_skew + $eco_skew_margin)}]
            set present [slow_latency [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $macro_pin]] getLocation] macro_x macro_y
            set best ""
            set best_gain 0.0
            foreach candidate $tree_nets {
                lassign $candidate net arrival x y
                set gain [expr {$present - $arrival}]
                if {$gain <= 0.0 || $gain > $allowed || abs($x - $macro_x) + abs($y - $macro_y) > $radius} {
                    continue
                }
                if {$best eq "" || ($best_gain < $wanted && $gain > $best_gain) \
                    || ($gain >= $wanted && $gain < $best_gain)} {
                    set best $candidate
                    set best_gain $gain
                }
            }
            if {$best eq ""} {
                puts [format "eco: %s keeps its tap, read slack %.3f ns, no tree net earlier within %.3f ns of skew" \
                    [get_full_name $buffer] $slack $allowed]
                continue
            }
            lassign $best net arrival x y
            dict incr added [get_full_name $net]
            set inst [sta::sta_to_db_inst $buffer]
            set iterm [$inst findITerm A]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $net]
            $inst setLocation $x $y
            incr moved
            puts [format "eco: %s to %s, read slack %.3f ns, clock about %.3f ns earlier, %.3f ns allowed" \
                [get_full_name $buffer] [get_full_name $net] $slack $best_gain $allowed]
        }
        puts "eco: $moved SRAM clock taps moved"

        # Give the registers that capture a short read a later clock
        # The tree stage hangs each cluster of a macro's capture registers on a buffer of its own,
        # aimed near the latest register, but routing can leave a cluster earlier than aimed. Where
        # a cluster's read data still arrive with less than eco_sram_read_margin at any timed corner
        # (0.1.4's cells included), its buffer takes
        # its clock from the tree net within sram_clock_radius that is later by the missing time,
        # or by as much of it as is allowed: the cluster stays no later than the latest register,
        # so the skew is not widened, and the paths that start at its registers keep
        # eco_setup_margin. The buffer stays beside its registers; only its input wire changes.
        set later 0
        foreach buffer [get_cells -quiet capture_clock_*] {
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            set output [get_pins -of_objects $buffer -filter "direction == output"]
            set clock_pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set registers [get_cells -of_objects $clock_pins]
            set reads [find_timing_paths -to $registers -path_delay max]
            if {![llength $reads]} {
                continue
            }
            set slack [get_property [lindex $reads 0] slack]
            if {$slack >= $eco_sram_read_margin} {
                continue
            }
            set wanted [expr {$eco_sram_read_margin - $slack}]
            set launches [find_timing_paths -from $registers -path_delay max]
            set launch [expr {[llength $launches] ? [get_property [lindex $launches 0] slack] : 1.0}]
            set cluster_latest 0.0
            foreach pin $clock_pins {
                set cluster_latest [expr {max($cluster_latest, [slow_latency $pin])}]
            }
            set allowed [expr {min($latest - $cluster_latest, $launch - $eco_setup_margin)}]
            set present [slow_latency $input]
            lassign [[sta::sta_to_db_inst $buffer] getLocation] buffer_x buffer_y
            set best ""
            set best_gain 0.0
            foreach candidate $tree_nets {
                lassign $candidate net arrival x y loads
                set gain [expr {$arrival - $present}]
                set taken [expr {[dict exists $added [get_full_name $net]] ? [dict get $added [get_full_name $net]] : 0}]
                if {$gain <= 0.0 || $gain > $allowed || abs($x - $buffer_x) + abs($y - $buffer_y) > $radius
                        || $loads + $taken >= $clock_fanout} {
                    continue
                }
                if {$best eq "" || ($best_gain < $wanted && $gain > $best_gain) \
                    || ($gain >= $wanted && $gain < $best_gain)} {
                    set best $candidate
                    set best_gain $gain
                }
            }
            if {$best eq ""} {
                puts [format "eco: %s keeps its clock, read slack %.3f ns, no tree net later within %.3f ns" \
                    [get_full_name $buffer] $slack $allowed]
                continue
            }
            lassign $best net
            dict incr added [get_full_name $net]
            set iterm [[sta::sta_to_db_inst $buffer] findITerm A]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $net]
            incr later
            puts [format "eco: %s to %s, read slack %.3f ns, clock about %.3f ns later, %.3f ns allowed" \
                [get_full_name $buffer] [get_full_name $net] $slack $best_gain $allowed]
        }
        puts "eco: $later capture clocks moved later"
    }

    if {$round == $limits_round} {
        # Slow the SRAM clocks that are early against the skew bound
        # A tap chosen at the tree stage for a macro's read data can leave its clock more than the
        # skew bound ahead of the latest register once routed. This runs on OpenRCX's wires, once
        # the gate buffers are routed, since their wires make the latest registers later. The
        # latencies come from a session of the slow corner alone (flow/sram_clock_skew.tcl, in the
        # layout tool that LAYOUT_SUBSESSION names), since this one mixes the corners in each pin's
        # early and late arrival. Each such pin takes the
        # way of slowing its clock that adds least while bringing its latency within clock_max_skew
        # less eco_skew_margin of the latest register's, or else the one that adds most: a lighter
        # cell for its buffer, or a cell of its own in series beside the pin. Every way keeps the
        # slew at the pin within sram_clock_slew and eco_sram_read_margin of read slack at the slow
        # corner there, and here, at every corner, the writes into the macro must keep
        # sram_clock_hold_margin, or the next way in that order is tried.
        set skew_def $eco_dir/sram_clock_skew.def
        write_def $skew_def
        set ::env(SKEW_DEF) $skew_def
        set ::env(SKEW_SPEF) "[file rootname $eco_dir/openrcx.spef]_[dict get $corner_wires slow].spef"
        set report [exec {*}$::env(LAYOUT_SUBSESSION) -threads $threads -exit flow/sram_clock_skew.tcl 2>@ stderr]
        file delete $skew_def
        set slowed 0
        set series 0
        foreach line [split $report "\n"] {
            if {![string match "sram_clock_skew: *" $line]} {
                continue
            }
            puts "eco: [string range $line 17 end]"
            set fields [lrange $line 1 end]
            if {[lindex $fields 0] eq "latest"} {
                set floor [lindex $fields 3]
                continue
            }
            if {![string match "sram_clock_*" [lindex $fields 0]]} {
                continue
            }
            set buffer [get_cells [lindex $fields 0]]
            set start [lindex $fields 2]
            set reaching {}
            set short {}
            foreach {way master added slew slack} [lrange $fields 5 end] {
                if {$slew > $sram_clock_slew || $slack < $eco_sram_read_margin} {
                    continue
                }
                if {$start + $added >= $floor} {
                    lappend reaching [list $added $way $master]
                } else {
                    lappend short [list $added $way $master]
                }
            }
            set ways [concat [lsort -real -index 0 $reaching] [lsort -real -decreasing -index 0 $short]]
            set output [get_pins -of_objects $buffer -filter "direction == output"]
            set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
            set macro_inputs [get_pins -of_objects [get_cells -of_objects $macro_pin] -filter "direction == input"]
            set original [get_property $buffer ref_name]
            set taken "none"
            foreach candidate $ways {
                lassign $candidate added way master
                if {$way eq "light"} {
                    replace_cell $buffer $master
                } else {
                    set macro_iterm [[sta::sta_to_db_inst [get_cells -of_objects $macro_pin]] findITerm \
                        [get_property $macro_pin lib_pin_name]]
                    lassign [pin_location $macro_iterm] x y
                    set dbu [$block getDbUnitsPerMicron]
                    set name sram_delay_[expr {$series + 1}]
                    insert_buffer -buffer_cell $master -net [get_nets -of_objects $output] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name $name -net_name ${name}_net
                }
                set holds [find_timing_paths -to $macro_inputs -path_delay min]
                set hold [expr {[llength $holds] ? [get_property [lindex $holds 0] slack] : 1.0}]
                if {$hold >= $sram_clock_hold_margin} {
                    set taken "$way $master"
                    if {$way eq "light"} {
                        incr slowed
                    } else {
                        incr series
                    }
                    break
                }
                if {$way eq "light"} {
                    replace_cell $buffer $original
                } else {
                    remove_buffers $name
                }
            }
            puts [format "eco: %s takes %s" [get_full_name $buffer] $taken]
        }
        puts "eco: $slowed SRAM clock buffers made lighter, $series SRAM clock delay cells added"

        # Feed the late leaves from earlier tree nets
        # The leaf stays in place, and only its input wire changes.
        set retapped 0
        foreach line [split $report "\n"] {
            if {![string match "sram_clock_skew: retap *" $line]} {
                continue
            }
            lassign [lrange $line 2 3] leaf net
            set iterm [[sta::sta_to_db_inst [get_cells $leaf]] findITerm A]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net [get_nets $net]]
            incr retapped
        }
        puts "eco: $retapped leaves fed from earlier tree nets"

        # Lighter leaves where the routed wires leave room
        set lightened 0
        foreach line [split $report "\n"] {
            if {![string match "sram_clock_skew: light *" $line]} {
                continue
            }
            replace_cell [get_cells [lindex $line 2]] $clock_light_buffer
            incr lightened
        }
        puts "eco: $lightened leaves take $clock_light_buffer"

        # Hold where the clock changes above made a capture later than its launch by more
        if {$slowed + $series + $retapped + $lightened} {
            repair_timing -hold -hold_margin 0.0
        }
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
    lassign [unwire_changed $before] touched rewired
    puts "eco: round $round, $touched nets touched, $rewired of them had wires taken off"
    global_route -end_incremental

    # Route the touched nets again
    detailed_route -output_drc $eco_dir/route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

    # Time the new wires
    # The last round's result is reported on the router's own extraction too: the next stage extracts
    # again before it repairs, and the final wires come from OpenRCX, whose single-threaded run
    # took about 150 s here for a report alone.
    extract_parasitics -ext_model_file $extraction_rules
    read_extracted_corners $eco_dir/round$round.spef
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
