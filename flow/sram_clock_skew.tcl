# SRAM clock latencies against the skew bound, at the slow corner alone
#
# Reads a layout from a DEF with its slow corner's wires, in a session that loads the slow corner
# only, as the clock report does, so that each latency is that corner's, midway between early and
# late. For each SRAM clock buffer whose macro pin is more than clock_max_skew less eco_skew_margin
# ahead of the latest register, it measures what each way of slowing that pin's clock adds: a
# lighter cell for the buffer (light MASTER), or a cell of its own in series beside the pin
# (series MASTER), whose added latency is that of the cell driving the pin, taken by trying it as
# the buffer. For each way it prints the latency added, the slew at the pin and the macro's read
# slack (1 where the pin has no read data):
#
#   sram_clock_skew: latest L floor F
#   sram_clock_skew: BUFFER start S slack R WAY MASTER ADDED SLEW SLACK ...
#
# It then takes the earliest latency that remains, with each such pin slowed the way that the ECO
# would first try, and lists the last-level buffers whose latest register is later than the bound
# allows, each with an earlier tree net for it (retap) or none (keep):
#
#   sram_clock_skew: earliest E ceiling C
#   sram_clock_skew: retap LEAF NET latest L gain G needed N
#
# Last, it lists the leaves that can take the lighter cell within that bound:
#
#   sram_clock_skew: light LEAF latest L slew S
#
#   SKEW_DEF   the layout
#   SKEW_SPEF  its wires at the slow corner

source flow/settings.tcl
source flow/helpers.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(SKEW_SPEF)

proc read_slack {pin} {
    set paths [find_timing_paths -from $pin -path_delay max]
    if {![llength $paths]} {
        return 1.0
    }
    get_property [lindex $paths 0] slack
}

set latest 0.0
foreach pin [all_registers -clock $clock_entry_port -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [mid_arrival $pin])}]
}
set floor [expr {$latest - $clock_max_skew + $eco_skew_margin}]
puts [format "sram_clock_skew: latest %.4f floor %.4f" $latest $floor]
set planned [dict create]
foreach buffer [get_cells sram_clock_*] {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
    set start [mid_arrival $macro_pin]
    if {$start >= $floor} {
        continue
    }
    set slack [read_slack $macro_pin]
    set line [format "sram_clock_skew: %s start %.4f slack %.4f" [get_full_name $buffer] $start $slack]
    set original [get_property $buffer ref_name]
    foreach master $sram_clock_slow_buffers {
        replace_cell $buffer $master
        append line [format " light %s %.4f %.4f %.4f" $master [expr {[mid_arrival $macro_pin] - $start}] \
            [get_property $macro_pin slew_max] [read_slack $macro_pin]]
    }
    foreach master $sram_clock_series_buffers {
        replace_cell $buffer $master
        set added [expr {[mid_arrival $macro_pin] - [mid_arrival $input]}]
        append line [format " series %s %.4f %.4f %.4f" $master $added [get_property $macro_pin slew_max] \
            [expr {$slack - $added}]]
    }
    replace_cell $buffer $original
    puts $line

    # The way the ECO would take, for the latency that the leaves are held to below
    set best ""
    foreach {way master added slew slack} [lrange $line 6 end] {
        if {$slew > $sram_clock_slew || $slack < $eco_sram_read_margin} {
            continue
        }
        if {$best eq "" || ([lindex $best 0] < $floor - $start && $added > [lindex $best 0])
            || ($added >= $floor - $start && $added < [lindex $best 0])} {
            set best [list $added]
        }
    }
    if {$best ne ""} {
        dict set planned [get_full_name $macro_pin] [expr {$start + [lindex $best 0]}]
    }
}

# Leaves whose registers are late against the earliest latency that remains
# A leaf buffer fed from a tree net far off can leave the registers behind it, and behind
# their gates and gate buffers, more than the skew bound after the earliest pin. Such a buffer
# takes its clock from a tree net within sram_clock_radius that has room for another load and is
# earlier by what its latest register is over the bound, plus clock_retap_wire for the longer wire,
# and by no more than clock_retap_overshoot beyond that. Leaves are taken from the earliest input
# on, and a leaf below one that moves keeps its net. The buffers that clock the registers capturing
# a macro's read data count as leaves.
set earliest 1e9
foreach pin [all_registers -clock $clock_entry_port -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set mid [expr {[dict exists $planned $name] ? [dict get $planned $name] : [mid_arrival $pin]}]
    set earliest [expr {min($earliest, $mid)}]
}
set ceiling [expr {$earliest + $clock_max_skew - $eco_skew_margin}]
puts [format "sram_clock_skew: earliest %.4f ceiling %.4f" $earliest $ceiling]

proc downstream {net} {
    global clock_gate_cell
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match "clkbuf_*" [get_name $cell]] || $ref eq $clock_gate_cell
                || [string match "gate_buffer_*" [get_name $cell]] || [string match "capture_clock_*" [get_name $cell]]} {
            set out [get_pins -of_objects $cell -filter "direction == output"]
            lappend sinks {*}[downstream [get_nets -of_objects $out]]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

set tree_nets {}
foreach driver [get_cells clkbuf_*_$clock_entry_port] {
    set output [get_pins -of_objects $driver -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads < $clock_fanout} {
        lassign [[sta::sta_to_db_inst $driver] getLocation] x y
        dict set tree_nets [get_full_name $net] [list [mid_arrival $output] $x $y $loads]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set radius [expr {$sram_clock_radius * $dbu}]
proc tree_below {cell} {
    set names {}
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {[string match "clkbuf_*" [get_name $load]] || [string match "capture_clock_*" [get_name $load]]} {
            lappend names [get_name $load] {*}[tree_below $load]
        }
    }
    return $names
}

set leaves [lsort -real -index 0 [lmap leaf [concat [get_cells clkbuf_leaf_*_$clock_entry_port] [get_cells -quiet capture_clock_*]] {
    list [mid_arrival [get_pins -of_objects $leaf -filter "direction == input"]] [get_name $leaf]
}]]
set shifted [dict create]
foreach entry $leaves {
    set leaf [get_cells [lindex $entry 1]]
    if {[dict exists $shifted [get_name $leaf]]} {
        continue
    }
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    set input [get_pins -of_objects $leaf -filter "direction == input"]
    set mids [lmap pin [downstream [get_nets -of_objects $output]] {mid_arrival $pin}]
    if {![llength $mids]} {
        continue
    }
    set latest_down [tcl::mathfunc::max {*}$mids]
    set earliest_down [tcl::mathfunc::min {*}$mids]
    if {$latest_down <= $ceiling} {
        continue
    }
    set needed [expr {$latest_down - $ceiling + $clock_retap_wire}]
    set present [mid_arrival $input]
    set own [get_full_name [get_nets -of_objects $input]]
    lassign [[sta::sta_to_db_inst $leaf] getLocation] leaf_x leaf_y
    set best ""
    dict for {net data} $tree_nets {
        lassign $data arrival x y loads
        set gain [expr {$present - $arrival}]
        if {$net eq $own || $loads >= $clock_fanout || $gain < $needed || $gain > $needed + $clock_retap_overshoot
                || $earliest_down - $gain < $earliest || abs($x - $leaf_x) + abs($y - $leaf_y) > $radius} {
            continue
        }
        if {$best eq "" || $gain < [lindex $best 1]} {
            set best [list $net $gain]
        }
    }
    if {$best eq ""} {
        puts [format "sram_clock_skew: keep %s latest %.4f, no tree net earlier by %.4f ns" [get_full_name $leaf] $latest_down $needed]
        continue
    }
    lassign $best net gain
    foreach name [tree_below $leaf] {
        dict set shifted $name 1
    }
    dict set tree_nets $net [lreplace [dict get $tree_nets $net] 3 3 [expr {[lindex [dict get $tree_nets $net] 3] + 1}]]
    puts [format "sram_clock_skew: retap %s %s latest %.4f gain %.4f needed %.4f" [get_full_name $leaf] $net $latest_down $gain $needed]
}

# Leaves that can take a lighter cell
# The tree stage sizes each leaf on estimated wires, with clock_light_headroom to spare for the
# routed wires' slower edges. On the routed wires a leaf of clock_leaf_buffer whose latest register
# would stay clock_light_margin inside the bound with clock_light_buffer, and whose registers' clock
# slew would stay within eco_gate_slew, takes the lighter cell, leaves with the most room first.
set light [lsort -real -index 0 [lmap leaf [get_cells clkbuf_leaf_*_$clock_entry_port] {
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    set sinks [downstream [get_nets -of_objects $output]]
    list [tcl::mathfunc::max 0.0 {*}[lmap pin $sinks {mid_arrival $pin}]] [get_name $leaf]
}]]
set lightened 0
foreach entry $light {
    set leaf [get_cells [lindex $entry 1]]
    if {[get_property $leaf ref_name] ne $clock_leaf_buffer || [dict exists $shifted [get_name $leaf]]} {
        continue
    }
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    set sinks [downstream [get_nets -of_objects $output]]
    if {![llength $sinks]} {
        continue
    }
    replace_cell $leaf $clock_light_buffer
    set latest_down [tcl::mathfunc::max {*}[lmap pin $sinks {mid_arrival $pin}]]
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    if {$latest_down > $ceiling - $clock_light_margin || $slew > $eco_gate_slew} {
        replace_cell $leaf $clock_leaf_buffer
        continue
    }
    incr lightened
    puts [format "sram_clock_skew: light %s latest %.4f slew %.4f" [get_name $leaf] $latest_down $slew]
}
puts "sram_clock_skew: $lightened leaves can take $clock_light_buffer"
