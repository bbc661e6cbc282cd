# Clock tree

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners
read_db $build_dir/6_placed.odb
read_sdc $func_sdc
source $layer_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked apart from the flops that
# capture their read data, so their pins join the register tree after it is built.
set clock_net [[$block findBTerm $clock_entry_port] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            lappend sram_clock_pins $iterm
        }
    }
}
puts "clock_tree: [llength $sram_clock_pins] SRAM clock pins taken off $clock_entry_port"

# Split items into nearby groups no wider than span
# span is the half perimeter of a group's box, in database units.
proc split_far {items span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_far [lrange $sorted 0 $half-1] $span] [split_far [lrange $sorted $half end] $span]
}

# Copy each clock gate until every copy drives one cluster of nearby registers
# Many gates drive registers on both sides of the die, and a gate with a tree below it leaves its
# registers later than those of small gates, which the tree builder then pads with long chains.
# A gate that drives at most one fanout's worth of registers directly stands in for a leaf buffer
# instead. Each copy takes the same clock, enable and test enable.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set copies 0
set split_gates 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set output [$gate findITerm $clock_gate_output]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set items {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [list $iterm] [pin_location $iterm]]
        }
    }
    set groups {}
    foreach part [split_far $items [expr {round($clock_gate_span * $dbu)}]] {
        lappend groups {*}[cluster $part $clock_fanout]
    }
    if {[llength $groups] < 2} {
        continue
    }
    incr split_gates
    set sum_x 0
    set sum_y 0
    foreach item [lindex $groups 0] {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
    foreach group [lrange $groups 1 end] {
        set name "[$gate getName]_copy[incr copies]"
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach iterm [$gate getITerms] {
            if {$iterm ne $output && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm $clock_gate_output] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            [lindex $item 0] connect $net
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
global_connect
puts "clock_tree: $copies copies of $split_gates clock gates, each driving at most $clock_fanout registers within $clock_gate_span um"

# Give scan_en its own tree
build_buffer_tree [[$block findBTerm $scan_enable_port] getNet] scan_enable

# Give each wide reset its own tree
# A reset root is the first net ahead of a register's reset pin that no buffer drives.
set reset_loads {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm $reset_pin]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set net [$reset getNet]
    while {[set driver [driver_of $net]] ne "NULL" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr reset_loads [$net getName]
}
set made 0
dict for {name loads} $reset_loads {
    if {$loads > $clock_fanout * $clock_fanout} {
        build_buffer_tree [$block findNet $name] reset_tree_[incr made]
    }
}
global_connect

# Build the clock trees
# CTS_ARGS may add the options of the tool that runs the flow, such as a bound on skew, and
# PRE_CTS_TCL its settings, such as the clock gates that stand in for leaf buffers.
if {[info exists ::env(PRE_CTS_TCL)]} {
    source $::env(PRE_CTS_TCL)
}
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}

# Build the tree on the platform's wire values
# With the kit's 20 ohm a cut the tree builder chained its repeaters into a tree of twice the depth
# (13 to 15 levels), which came out of routing with 2.98 ns of insertion and 0.72 ns of skew, against
# 6 to 7 levels, 2.22 ns and 0.59 ns when the tree is built on the platform's 2 ohm. The tree is built
# on those values, then timed and repaired on the kit's again.
source $platform_layer_rc
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance {*}$cts_args
source $layer_rc

# Time the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Drive the tree's last level with lighter buffers
# The tree builder gives each cluster of gates and registers its tree buffer, whose own power at
# every edge is most of the tree's. A last-level buffer takes clock_leaf_buffer where that leaves its
# latest register no more than clock_leaf_delay later than the tree buffer did, and the lighter
# clock_light_buffer where its registers then stay clock_light_headroom ahead of the tree's latest
# register as built, since the routed wires slow a weak buffer's edge more than the estimate shows.
# Registers behind a clock gate arrive a gate delay after those on a leaf buffer directly, so these
# are the ones with headroom. The registers are read behind the gates, since a slower edge also
# delays the gates. The levels above keep their drive, so the balance that the tree builder struck
# moves little.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_tree_buffer} {
        continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set leaf 0
            break
        }
    }
    if {$leaf} {
        lappend leaves $inst
    }
}
proc leaf_sinks {inst} {
    global clock_gate_output
    set sinks {}
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set gated [$load findITerm $clock_gate_output]
        if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
            lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach register [[$gated getNet] getITerms] {
            if {[$register isInputSignal]} {
                lappend sinks "[[$register getInst] getName]/[[$register getMTerm] getName]"
            }
        }
    }
    return $sinks
}
proc leaf_arrival {inst} {
    set latest 0.0
    foreach pin [get_pins [dict get $::leaf_sinks [$inst getName]]] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set leaf_sinks [dict create]
set built [dict create]
foreach inst $leaves {
    dict set leaf_sinks [$inst getName] [leaf_sinks $inst]
    dict set built [$inst getName] [leaf_arrival $inst]
}
set latest_built [tcl::mathfunc::max {*}[dict values $built]]
set light_master [[ord::get_db] findMaster $clock_light_buffer]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
foreach inst $leaves {
    $inst swapMaster $light_master
}
set counts [dict create $clock_light_buffer 0 $clock_leaf_buffer 0 $clock_tree_buffer 0]
set heavier {}
foreach inst $leaves {
    if {[leaf_arrival $inst] > $latest_built - $clock_light_headroom} {
        lappend heavier $inst
    } else {
        dict incr counts $clock_light_buffer
    }
}
foreach inst $heavier {
    $inst swapMaster $leaf_master
}
foreach inst $heavier {
    if {[leaf_arrival $inst] - [dict get $built [$inst getName]] > $clock_leaf_delay} {
        $inst swapMaster [[ord::get_db] findMaster $clock_tree_buffer]
        dict incr counts $clock_tree_buffer
    } else {
        dict incr counts $clock_leaf_buffer
    }
}
dict for {size count} $counts {
    puts "clock_tree: $count last-level buffers take $size"
}
puts "clock_tree: latest register [format %.3f $latest_built] ns as built"

# Find the uninverted nets of the register tree with room for a load
# A net's arrival is read at its first load pin, and its driver's cell is kept. Nets that a capture
# buffer drives (below) are left out.
proc find_tree_nets {clock_net} {
    global clock_fanout
    set tree_nets {}
    set work [list [list $clock_net 0]]
    while {[llength $work]} {
        lassign [lindex $work 0] net inverted
        set work [lrange $work 1 end]
        set loads 0
        set first_pin ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {$first_pin eq ""} {
                set first_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
            if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
                set flip [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
                lappend work [list [output_net $inst] [expr {$inverted ^ $flip}]]
            }
        }
        set driver [driver_of $net]
        if {$first_pin ne "" && !$inverted && $loads < $clock_fanout && $driver ne "NULL"
                && ![string match capture_clock_* [[$driver getInst] getName]]} {
            lappend tree_nets [concat [list $net $loads [get_property $first_pin arrival_max_rise]] [pin_location $driver] \
                [[[$driver getInst] getMaster] getName]]
        }
    }
    return $tree_nets
}
set tree_nets [find_tree_nets $clock_net]

# Register arrivals as this stage estimates them
set arrivals [lsort -real [lmap pin [all_registers -clock $clock_entry_port -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]]
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock_tree: %d tree nets of %s with room for a load, register arrivals %.2f to %.2f ns, middle %.2f ns" \
    [llength $tree_nets] $clock_entry_port [lindex $arrivals 0] [lindex $arrivals end] $middle]

# Give the registers that capture each macro's read data a late clock of their own
# A macro's read takes most of the period. The skew bound lets the macro's clock pin run up to
# clock_max_skew ahead of the latest register, and the read gains what its capture registers
# arrive after the macro. Captured on an early leaf, the read keeps only the margin of a balanced
# clock, which routing can take. So each macro's capture registers that arrive more than
# capture_clock_keep ahead of the latest register leave their leaf and are driven, a cluster of at
# most a fanout at a time, by a capture_clock_buffer at the cluster's middle. It hangs on the tree
# net within sram_clock_radius whose arrival, plus capture_clock_buffer_delay, comes nearest to
# the latest register less capture_clock_lag without being later, and whose driver is none of
# capture_clock_weak_drivers: the tree builder gives some leaves its weakest buffer to balance
# them, and capture buffers on such leaves came out of routing up to 0.3 ns later than estimated.
# The macros' own clocks are tapped early below. The capture registers' other paths start a read's
# worth of logic later and had over 0.7 ns to spare on the trial layouts. A leaf left with no load
# goes.
proc capture_registers {inst} {
    set found {}
    set work {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [$iterm getNet]
        }
    }
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend work [output_net $load]
            } elseif {[$load findITerm CLK] ne "NULL" && [[$load getMaster] getName] ne $::clock_gate_cell} {
                dict set found [$load getName] [$load findITerm CLK]
            }
        }
    }
    dict values $found
}
set capture_target [expr {[lindex $arrivals end] - $capture_clock_lag}]
set capture_master [[ord::get_db] findMaster $capture_clock_buffer]
set radius [expr {round($sram_clock_radius * $dbu)}]
set capture_buffers 0
set capture_moved 0
set old_leaves {}
set macros {}
foreach iterm $sram_clock_pins {
    if {[lsearch -exact $macros [$iterm getInst]] < 0} {
        lappend macros [$iterm getInst]
    }
}
foreach macro $macros {
    set items {}
    foreach clock_pin [capture_registers $macro] {
        set pin [get_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"]
        set driver [driver_of [$clock_pin getNet]]
        if {[get_property $pin arrival_max_rise] >= [lindex $arrivals end] - $capture_clock_keep
                || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        lappend items [concat [list $clock_pin] [pin_location $clock_pin]]
    }
    if {![llength $items]} {
        continue
    }
    foreach group [cluster $items $clock_fanout] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set best -1
        set best_cost 1e12
        for {set candidate 0} {$candidate < [llength $tree_nets]} {incr candidate} {
            lassign [lindex $tree_nets $candidate] net loads arrival driver_x driver_y driver_master
            if {$driver_master in $capture_clock_weak_drivers} {
                continue
            }
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            set reached [expr {$arrival + $capture_clock_buffer_delay}]
            set late [expr {max(0.0, $reached - $capture_target)}]
            set cost [expr {$distance <= $radius ? abs($reached - $capture_target) + 4.0 * $late : 1e6 + $distance}]
            if {$loads < $clock_fanout && $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best < 0} {
            error "clock_tree: no tree net left for the capture registers of [$macro getName]"
        }
        lassign [lindex $tree_nets $best] net loads arrival driver_x driver_y
        foreach item $group {
            set old [[lindex $item 0] getNet]
            set driver [driver_of $old]
            if {$driver ne "NULL"} {
                dict set old_leaves [[$driver getInst] getName] 1
            }
            [lindex $item 0] disconnect
        }
        set name capture_clock_[incr capture_buffers]
        lassign [drive_group $group $capture_master $name A X] input
        $input connect $net
        lset tree_nets $best 1 [expr {$loads + 1}]
        incr capture_moved [llength $group]
        puts [format "clock_tree: %d capture registers of %s through %s on %s, arrival %.2f ns for %.2f ns" \
            [llength $group] [$macro getName] $name [$net getName] $arrival $capture_target]
    }
}
set removed_leaves 0
foreach name [dict keys $old_leaves] {
    set leaf [$block findInst $name]
    set net [output_net $leaf]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr removed_leaves
    }
}
puts "clock_tree: $capture_moved capture registers on $capture_buffers buffers of $capture_clock_buffer, $removed_leaves leaves left empty and removed"
global_connect
estimate_parasitics -placement
set tree_nets [find_tree_nets $clock_net]

# Give each SRAM clock pin its own buffer on a tree net nearby
# The read access takes most of the period and grows with the clock's slew at the macro, so each
# pin gets a buffer of its own. The buffer hangs on the tree net within the search radius whose
# arrival, plus the buffer's own delay, comes nearest to sram_clock_lead ahead of the latest
# register, as this stage estimates it. Routing and the routed ECO's gate buffers make the latest
# register about 0.17 ns later than that estimate, and the SRAM pins about as much, so the pin
# lands near the skew bound's floor, well ahead of its capture registers. A net later than the
# target costs four times its lateness on top, and so does one earlier by more than
# sram_clock_early_room, which the ECO would have to slow against the skew bound. The nearest
# net serves where none is within the radius. The buffer stands beside the net's driver and
# drives the long wire to the macro itself, so that the tree net keeps the arrival it was chosen
# for.
set radius [expr {round($sram_clock_radius * $dbu)}]
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clock_pins {
    set target [expr {[lindex $arrivals end] - $sram_clock_lead - $sram_clock_buffer_delay}]
    lassign [pin_location $iterm] x y
    set best -1
    set best_cost 1e12
    for {set candidate 0} {$candidate < [llength $tree_nets]} {incr candidate} {
        lassign [lindex $tree_nets $candidate] net loads arrival driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set late [expr {max(0.0, $arrival - $target)}]
        set early [expr {max(0.0, $target - $arrival - $sram_clock_early_room)}]
        set cost [expr {$distance <= $radius ? abs($arrival - $target) + 4.0 * ($late + $early) : 1e6 + $distance}]
        if {$loads < $clock_fanout && $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best < 0} {
        error "clock_tree: no tree net left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [lindex $tree_nets $best] net loads arrival driver_x driver_y
    set name sram_clock_[incr index]
    set buffer [odb::dbInst_create $block $sram_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lset tree_nets $best 1 [expr {$loads + 1}]
    puts [format "clock_tree: %s/%s through %s on %s, driver %.0f um away, arrival %.2f ns for %.2f ns" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$net getName] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] $arrival $target]
}
global_connect

# Legalise the tree
join_fences
detailed_placement

# Time with the SRAMs on the tree
estimate_parasitics -placement
puts "clock_tree: before repair"
report_clock_latency
report_wns
report_tns
report_worst_slack -min

# Repair slew, setup and hold
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
optimize_mirroring
check_placement

# Report the tree and timing at both corners
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_latency > $build_dir/reports/clock_tree_latency.txt
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/clock_tree_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/clock_tree_hold.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $timed_corners {
    puts "clock_tree: worst ends at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_design_area

write_db $build_dir/7_clock_tree.odb
write_def $build_dir/7_clock_tree.def
puts "clock_tree: wrote $build_dir/7_clock_tree.def"
