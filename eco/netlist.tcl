# ECO 1 netlist change and route

source flow/settings.tcl
source flow/helpers.tcl
source eco/settings.tcl
set_thread_count $route_threads
read_corners
read_db $eco_start
set ::clock_tree_built 1
read_sdc $func_sdc
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Record the start cells
set stream [open $eco_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $stream [$inst getName]
}
close $stream
source $eco_dir/cone.tcl

# Time the start layout on its final wires, for the clock arrivals
foreach corner $timed_corners {
    read_spef -corner $corner $eco_start_dir/wpe_[dict get $corner_wires $corner].spef
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Connect a pin to a net that the tree stages marked as not to be touched
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Escape brackets in new names as the database holds the start layout's names
# A plain bracket in a cell name reaches the DEF as a bus index, and sign-off's extraction then
# leaves the cell's nets without parasitics.
proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc new_net {name} {
    set name [escaped $name]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

proc new_cell {name master} {
    set name [escaped $name]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name ($master)"
    }
    lappend ::eco_cells $inst
    return $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc lsum {values} {
    tcl::mathop::+ 0 {*}$values
}

proc clock_arrival {inst} {
    mid_arrival [sta::find_pin "[$inst getName]/CLK"]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Record the start layout for the incremental route
# Every net whose pins change from here on loses its wires and is routed again.
set before [layout_state]
global_route -start_incremental

set eco_cells {}
set changed_nets {}
set boundary [dict create]

# Make the new registers as scan flops
set counter_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set name "u_regs.token_beats\[$bit\]\$_DFFE_PP0P_"
    set flop [new_cell $name [dict get $scan_twins sg13g2_dfrbpq_1]]
    set q [new_net "u_regs.token_beats\[$bit\]"]
    dict set boundary "u_regs.token_beats\[$bit\]" $q
    [$flop findITerm Q] connect $q
    lappend counter_flops $flop
}
set strobe_flop [new_cell "u_packer.token_beat\$_DFF_PP0_" [dict get $scan_twins sg13g2_dfrbpq_1]]
set q [new_net "u_packer.token_beat"]
dict set boundary "u_packer.token_beat" $q
[$strobe_flop findITerm Q] connect $q

# Map the cone's boundary onto the start layout
# A register keeps its name through the layout. A port's own net feeds only its port buffer,
# so the cone reads the buffer's output.
dict for {net kind} $cone_boundary {
    if {[dict exists $boundary $net]} {
        continue
    }
    switch [lindex $kind 0] {
        register {
            set target [pin_net [find_inst [lindex $kind 1]] [lindex $kind 2]]
        }
        port {
            set target [[$block findBTerm [lindex $kind 1]] getNet]
            set loads [lmap iterm [$target getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set target [output_net [[lindex $loads 0] getInst]]
            }
        }
        named {
            set target [lindex $kind 1]
        }
        default {
            error "eco: boundary $net of kind $kind"
        }
    }
    dict set boundary $net $target
}

# Make the cone's nets and cells
set cone_nets [dict create]
proc cone_net {name} {
    global boundary cone_nets
    if {[dict exists $boundary $name]} {
        return [dict get $boundary $name]
    }
    if {![dict exists $cone_nets $name]} {
        dict set cone_nets $name [new_net "eco1$name"]
    }
    dict get $cone_nets $name
}

set reset_loads {}
foreach {name master pins} $cone_cells {
    set inst [new_cell "eco1$name" $master]
    foreach {pin net} $pins {
        set target [cone_net $net]
        if {$target eq "core_reset"} {
            lappend reset_loads [$inst findITerm $pin]
        } else {
            join_net [$inst findITerm $pin] $target
        }
    }
}
puts "eco: [expr {[llength $cone_cells] / 3}] cone cells, [dict size $cone_nets] cone nets"

# Join the beat strobe to its cone
[$strobe_flop findITerm D] connect [cone_net [dict get $cone_roots "u_packer.token_beat\$_DFF_PP0_/D"]]
foreach flop [concat $counter_flops [list $strobe_flop]] {
    lappend reset_loads [$flop findITerm RESET_B]
}

# Decode TOKEN_BEATS' word address (0x00C) from the held command
set address_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_nets [pin_net [find_inst "u_cfg_port.command_address\[$bit\]\$_DFF_P_"] Q]
}
proc gate {name master pins} {
    set inst [new_cell $name $master]
    foreach {pin net} $pins {
        join_net [$inst findITerm $pin] $net
    }
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getMTerm]
    set net [new_net ${name}_net]
    [$inst findITerm [$output getName]] connect $net
    return $net
}
set high_zero [gate eco1_select_high sg13g2_nor4_1 [list A [lindex $address_nets 9] B [lindex $address_nets 8] \
    C [lindex $address_nets 7] D [lindex $address_nets 6]]]
set low_zero [gate eco1_select_low sg13g2_nor4_1 [list A [lindex $address_nets 5] B [lindex $address_nets 4] \
    C [lindex $address_nets 1] D [lindex $address_nets 0]]]
set select_net [gate eco1_select sg13g2_and4_1 [list A $high_zero B $low_zero C [lindex $address_nets 3] \
    D [lindex $address_nets 2]]]

# Clear on a write access to that address
set access [gate eco1_access sg13g2_nor2b_1 [list A [pin_net [find_inst "u_cfg_core.request_seen\$_DFF_PP0_"] Q] \
    B_N [pin_net [find_inst "u_cfg_core.u_request_sync.stage2\$_DFF_P_"] Q]]]
set clear [gate eco1_clear sg13g2_and3_1 [list A $access B [pin_net [find_inst "u_cfg_port.command_write\$_DFF_P_"] Q] \
    C $select_net]]

# Count by a prefix AND of the lower bits
# The patched netlist's incrementer ripples through 22 gates, over 10 ns at the slow corner in
# the ECO's single-drive cells. A prefix tree of five AND levels carries into every bit instead,
# and the count holds once every bit is set.
set prefix [lmap flop $counter_flops {[$flop findITerm Q] getNet}]
for {set level 0} {$level < 5} {incr level} {
    set size [expr {1 << $level}]
    set next $prefix
    for {set bit 0} {$bit < 32} {incr bit} {
        if {($bit >> $level) & 1} {
            set low [expr {(($bit >> $level) << $level) - 1}]
            lset next $bit [gate "eco1_carry_${level}_$bit" sg13g2_and2_1 [list A [lindex $prefix $bit] B [lindex $prefix $low]]]
        }
    }
    set prefix $next
}
set full [lindex $prefix 31]
for {set bit 0} {$bit < 32} {incr bit} {
    set value [[[lindex $counter_flops $bit] findITerm Q] getNet]
    if {$bit == 0} {
        set toggled [gate "eco1_toggle_$bit" sg13g2_xnor2_1 [list A $value B $full]]
    } else {
        set step [gate "eco1_step_$bit" sg13g2_nor2b_1 [list A $full B_N [lindex $prefix [expr {$bit - 1}]]]]
        set toggled [gate "eco1_toggle_$bit" sg13g2_xor2_1 [list A $value B $step]]
    }
    set next [gate "eco1_next_$bit" sg13g2_nor2b_1 [list A $clear B_N $toggled]]
    join_net [[lindex $counter_flops $bit] findITerm D] $next
}

# Merge the counter into the read word
# The old read path gives zero at TOKEN_BEATS' address, so each read bit takes an OR with the
# counter bit under the address match, and no start cell changes.
for {set bit 0} {$bit < 32} {incr bit} {
    set word [find_inst "u_cfg_core.read_word\[$bit\]\$_DFF_P_"]
    set old [pin_net $word D]
    set merge [new_cell "eco1_read_merge_$bit" sg13g2_a21o_1]
    [$merge findITerm A1] connect $select_net
    [$merge findITerm A2] connect [dict get $boundary "u_regs.token_beats\[$bit\]"]
    join_net [$merge findITerm B1] $old
    set merged [new_net "eco1_read_merged_$bit"]
    [$merge findITerm X] connect $merged
    $old setDoNotTouch 0
    [$word findITerm D] disconnect
    join_net [$word findITerm D] $merged
    lappend changed_nets $old
}

# Place the new cells where their connections pull them
# Start cells stay where they are, and each new cell goes to the middle of its pins, a few passes
# over, so that cells between two new cells settle between their anchors.
proc pull_location {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
            continue
        }
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend points [location [$other getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set die [$block getDieArea]
foreach inst $eco_cells {
    $inst setLocation {*}[location [find_inst "u_cfg_core.read_word\[0\]\$_DFF_P_"]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $eco_cells {
        set points [pull_location $inst]
        if {![llength $points]} {
            continue
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set middle [expr {[llength $points] / 2}]
        $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
    }
}

# Find room for the counter near the read word
# The rows round the other counters are nearly full, and the legaliser spread the counter's cells
# up to 190 um apart, so that its carry chain missed setup. The counter goes into the window with
# the most fill near the read word, and its cells are held to that window.
# Only runs of fill as wide as a flop count, since the rows hold many narrow gaps.
set bin [expr {$eco_room_bin * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
set free [dict create]
set runs {}
set shortest [expr {$eco_room_run * $dbu}]
dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] start end
    foreach span [concat [lrange $spans 1 end] [list {-1 -1}]] {
        if {[lindex $span 0] == $end} {
            set end [lindex $span 1]
            continue
        }
        if {$end - $start >= $shortest} {
            dict incr free "[expr {$start / $bin}] [expr {$y / $bin}]" [expr {$end - $start}]
            lappend runs [list $y $start $end]
        }
        lassign $span start end
    }
}
set words [lmap inst [$block getInsts] {expr {[string match {u_cfg_core.read_word*} [$inst getName]] ? [location $inst] : [continue]}}]
set anchor [list [expr {[lsum [lmap point $words {lindex $point 0}]] / [llength $words]}] \
    [expr {[lsum [lmap point $words {lindex $point 1}]] / [llength $words]}]]
set reach [expr {int($eco_room_reach / $eco_room_bin)}]
set span $eco_room_span
lassign [list [expr {[lindex $anchor 0] / $bin}] [expr {[lindex $anchor 1] / $bin}]] centre_x centre_y
set best ""
for {set bx [expr {$centre_x - $reach}]} {$bx <= $centre_x + $reach - $span} {incr bx} {
    for {set by [expr {$centre_y - $reach}]} {$by <= $centre_y + $reach - $span} {incr by} {
        set room 0
        for {set dx 0} {$dx < $span} {incr dx} {
            for {set dy 0} {$dy < $span} {incr dy} {
                if {[dict exists $free "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
                    incr room [dict get $free "[expr {$bx + $dx}] [expr {$by + $dy}]"]
                }
            }
        }
        if {$best eq "" || $room > [lindex $best 0]} {
            set best [list $room $bx $by]
        }
    }
}
lassign $best room bx by
set window [list [expr {$bx * $bin}] [expr {$by * $bin}] [expr {($bx + $span) * $bin}] [expr {($by + $span) * $bin}]]
puts [format "eco: counter window (%.0f, %.0f) to (%.0f, %.0f) um, %.0f um of wide fill runs in its rows" \
    {*}[lmap value $window {expr {$value / double($dbu)}}] [expr {$room / double($dbu)}]]

# Hold the counter's cells to the window
# The beat strobe's own cone stays beside the packer.
set strobe_cone [dict create]
set work [list [[$strobe_flop findITerm D] getNet]]
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [lsearch -exact $eco_cells [$driver getInst]] < 0 || [$driver getInst] eq $strobe_flop} {
        continue
    }
    dict set strobe_cone [[$driver getInst] getName] 1
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [$iterm getNet]
        }
    }
}
lassign $window x0 y0 x1 y1
foreach inst $eco_cells {
    set name [$inst getName]
    if {$inst eq $strobe_flop || [dict exists $strobe_cone $name] || [string match eco1_read_* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
}

set core [$block getCoreArea]
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock each group of 8 counter flops through a copy of the block's clock gate
# Each copy hangs on a clock net that already feeds gate copies, with room under the fanout
# limit, at the arrival of the other counters' gates, and drives its flops through a buffer as
# the clock tree stage does.
set gate_nets [dict create]
set counter_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [lsearch -exact $eco_cells $inst] >= 0} {
        continue
    }
    set arrival [clock_arrival $inst]
    if {[string match {u_regs.g_counter*.u_gate.u_cell*} [$inst getName]]} {
        lappend counter_arrivals $arrival
    }
    set net [pin_net $inst CLK]
    if {![dict exists $gate_nets [$net getName]]} {
        dict set gate_nets [$net getName] [list $net $arrival]
    }
}
set target_arrival [expr {[lsum $counter_arrivals] / [llength $counter_arrivals]}]
puts [format "eco: the counters' %d gate copies are clocked at %.3f ns on average" [llength $counter_arrivals] $target_arrival]

set gate_enable [cone_net [dict get $cone_roots u_regs.u_token_gate.u_cell/GATE]]
set scan_enable_loads {}
set gates {}
set index 0
foreach group [cluster [lmap flop $counter_flops {concat [list $flop] [location $flop]}] 8] {
    set flops [lmap item $group {lindex $item 0}]
    set middle [list [expr {round([tcl::mathfunc::double [lsum [lmap item $group {lindex $item 1}]]] / [llength $group])}] \
        [expr {round([tcl::mathfunc::double [lsum [lmap item $group {lindex $item 2}]]] / [llength $group])}]]
    set name [expr {$index ? "u_regs.u_token_gate.u_cell_copy$index" : "u_regs.u_token_gate.u_cell"}]
    set gate [new_cell $name sg13g2_slgcp_1]
    $gate setLocation {*}$middle
    $gate setPlacementStatus PLACED
    [$gate findITerm GATE] connect $gate_enable
    lappend scan_enable_loads [$gate findITerm SCE]

    # Pick the clock net by arrival among nearby ones with room
    set best ""
    dict for {net_name entry} $gate_nets {
        lassign $entry net arrival
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        set driver [driver_of $net]
        if {$loads >= $clock_fanout || $driver eq "NULL"} {
            continue
        }
        set far [distance [location [$driver getInst]] $middle]
        if {$far > $eco_clock_reach * $dbu} {
            continue
        }
        set miss [expr {abs($arrival - $target_arrival)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $net $miss $arrival $far]
        }
    }
    if {$best eq ""} {
        error "eco: no clock net with room near $name"
    }
    lassign $best net miss arrival far
    join_net [$gate findITerm CLK] $net
    lappend changed_nets $net
    puts [format "eco: %s on %s, arrival %.3f ns, %.0f um from its driver" $name [$net getName] $arrival [expr {$far / double($dbu)}]]

    set buffer [new_cell "u_regs.u_token_gate.buffer$index" $gate_clock_buffer]
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    set gated [new_net "u_regs.u_token_gate.gclk$index"]
    [$gate findITerm GCLK] connect $gated
    [$buffer findITerm A] connect $gated
    set clock [new_net "u_regs.u_token_gate.clock$index"]
    [$buffer findITerm X] connect $clock
    foreach flop $flops {
        [$flop findITerm CLK] connect $clock
    }
    lappend gates $gate
    incr index
}

# Clock the beat strobe from a leaf net near it, at the arrival of the packer's valid flag
set strobe_arrival [clock_arrival [find_inst "u_packer.u_output.out_valid\$_DFF_PP0_"]]
set strobe_place [location $strobe_flop]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf* [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] >= $clock_fanout || ![llength $loads]} {
        continue
    }
    set first [lindex $loads 0]
    if {![string match sg13g2_sdfr* [[[$first getInst] getMaster] getName]] || [[$first getMTerm] getName] ne "CLK"} {
        continue
    }
    set far [distance [location [$driver getInst]] $strobe_place]
    if {$far > $eco_clock_reach * $dbu} {
        continue
    }
    set arrival [clock_arrival [$first getInst]]
    set miss [expr {abs($arrival - $strobe_arrival)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss $arrival $far]
    }
}
if {$best eq ""} {
    error "eco: no leaf clock net with room near the beat strobe"
}
lassign $best net miss arrival far
join_net [$strobe_flop findITerm CLK] $net
lappend changed_nets $net
puts [format "eco: beat strobe on %s, arrival %.3f ns against %.3f, %.0f um from its driver" \
    [$net getName] $arrival $strobe_arrival [expr {$far / double($dbu)}]]

# Stitch the new flops into the nearest core_clk chain
# The new flops go in ahead of a chain flop of the same unit, in a walk from the one nearest to
# that flop's scan input, and the chain's own order stays as it was.
proc stitch_before {flops anchor_pattern} {
    global block changed_nets scan_enable_loads
    set anchors [lmap inst [$block getInsts] {
        expr {[string match $anchor_pattern [$inst getName]] && [string match sg13g2_sdfr* [[$inst getMaster] getName]] \
            && [lsearch -exact $flops $inst] < 0 ? $inst : [continue]}
    }]
    set centre [location [lindex $flops 0]]
    set anchor [lindex [lsort -integer -index 1 [lmap inst $anchors {list $inst [distance [location $inst] $centre]}]] 0 0]
    set scan_net [[$anchor findITerm SCD] getNet]
    set previous [location [[driver_of $scan_net] getInst]]
    set order {}
    set left $flops
    while {[llength $left]} {
        set next [lindex [lsort -integer -index 1 [lmap inst $left {list $inst [distance [location $inst] $previous]}]] 0 0]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set previous [location $next]
    }
    set net $scan_net
    foreach flop $order {
        join_net [$flop findITerm SCD] $net
        lappend scan_enable_loads [$flop findITerm SCE]
        set net [[$flop findITerm Q] getNet]
    }
    set held [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    [$anchor findITerm SCD] disconnect
    $scan_net setDoNotTouch $held
    join_net [$anchor findITerm SCD] $net
    lappend changed_nets $scan_net $net
    puts "eco: [llength $order] flops stitched ahead of [$anchor getName]"
}
stitch_before $counter_flops u_regs.g_counter*
stitch_before [list $strobe_flop] u_packer.*

# Feed the new loads of the reset and the scan enable from their trees
# Every net of both trees already drives its fanout limit, so a new buffer near the new loads
# takes the place of one load of the nearest leaf net and drives that load and the new ones.
proc feed_from_tree {loads root prefix} {
    global clock_fanout tree_leaf_buffer
    set items [lmap iterm $loads {concat [list $iterm] [location [$iterm getInst]]}]
    set inputs [build_levels $items $prefix]
    if {[llength $inputs] >= $clock_fanout} {
        set inputs [list [drive_group $inputs [[ord::get_db] findMaster $tree_leaf_buffer] "${prefix}_top" A X]]
    }
    set middle [list [expr {round([lsum [lmap item $inputs {lindex $item 1}]] / double([llength $inputs]))}] \
        [expr {round([lsum [lmap item $inputs {lindex $item 2}]] / double([llength $inputs]))}]]
    set best ""
    foreach entry [tree_leaves $root] {
        lassign $entry net place
        set far [distance $place $middle]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $net $far]
        }
    }
    lassign $best net far
    set taken [lindex [lsort -integer -index 1 [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [list $iterm [distance [location [$iterm getInst]] $middle]] : [continue]}
    }]] 0 0]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $taken disconnect
    $net setDoNotTouch $held
    lappend inputs [concat [list $taken] [location [$taken getInst]]]
    lassign [drive_group $inputs [[ord::get_db] findMaster $tree_leaf_buffer] "${prefix}_tap" A X] input
    join_net $input $net
    lappend ::changed_nets $net
    puts [format "eco: %d loads fed from %s, %.0f um away, through %s, which also takes %s" [llength $loads] \
        [$net getName] [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}] "${prefix}_tap" \
        "[[$taken getInst] getName]/[[$taken getMTerm] getName]"]
}

# Leaf nets below a root through buffers, with their drivers' places
proc tree_leaves {root} {
    set leaves {}
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend work [output_net [$iterm getInst]]
                incr buffers
            }
        }
        set driver [driver_of $net]
        if {!$buffers && $driver ne "NULL"} {
            lappend leaves [list $net [location [$driver getInst]]]
        }
    }
    return $leaves
}

set reset_mux [lindex [lmap iterm [[pin_net [find_inst "u_core_reset.stage2\$_DFF_PN0_"] Q] getITerms] {
    expr {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}] 0]
if {$reset_mux eq ""} {
    error "eco: no reset bypass multiplexer after u_core_reset.stage2"
}
# The beat strobe beside the packer takes its own taps
set strobe_pins [list [$strobe_flop findITerm RESET_B] [$strobe_flop findITerm SCE]]
set reset_loads [lmap iterm $reset_loads {expr {$iterm in $strobe_pins ? [continue] : $iterm}}]
set scan_enable_loads [lmap iterm $scan_enable_loads {expr {$iterm in $strobe_pins ? [continue] : $iterm}}]
feed_from_tree $reset_loads [output_net $reset_mux] eco1_reset
feed_from_tree [list [$strobe_flop findITerm RESET_B]] [output_net $reset_mux] eco1_strobe_reset
feed_from_tree $scan_enable_loads [[$block findBTerm $scan_enable_port] getNet] eco1_scan_enable
feed_from_tree [list [$strobe_flop findITerm SCE]] [[$block findBTerm $scan_enable_port] getNet] eco1_strobe_scan_enable

# Put each of the counter's cells into the nearest wide run of fill in the window, in the order
# of their pulled places, so that the legaliser has little left to move.
lassign $window x0 y0 x1 y1
set slots [lmap run $runs {
    lassign $run y start end
    expr {$y >= $y0 && $y < $y1 && $end > $x0 && $start < $x1 ? $run : [continue]}
}]
set counter_cells [lmap inst [concat $eco_cells [lmap inst [$block getInsts] {
    expr {[regexp {^eco1_(reset|scan_enable)_} [$inst getName]] ? $inst : [continue]}
}]] {
    set name [$inst getName]
    expr {$inst eq $strobe_flop || [dict exists $strobe_cone $name] || [string match eco1_read_* $name] ? [continue] : $inst}
}]
set fitted 0
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $counter_cells] {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach slot $slots {
        lassign $slot row start end
        if {$end - $start >= $width} {
            set far [expr {abs($row - $y) + abs(max($start, min($x, $end - $width)) - $x)}]
            if {$best eq "" || $far < [lindex $best 1]} {
                set best [list $index $far]
            }
        }
        incr index
    }
    if {$best eq ""} {
        $inst setLocation $x $y
        continue
    }
    set index [lindex $best 0]
    lassign [lindex $slots $index] row start end
    set place [expr {max($start, min($x, $end - $width))}]
    set place [expr {$start + (($place - $start) / $site_width) * $site_width}]
    $inst setLocation $place $row
    set slots [lreplace $slots $index $index [list $row $start $place] [list $row [expr {$place + $width}] $end]]
    incr fitted
}
puts "eco: $fitted of [llength $counter_cells] counter cells fitted into fill runs, [dict size $strobe_cone] cells of the strobe's cone stay beside the packer"

# Legalize the new cells with every start cell held
# The fill comes out first and goes back in the fill stage, except where a new cell now stands.
set fill_list $eco_dir/fill_removed.txt
set stream [open $fill_list w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $stream

remove_fillers
set new_names [dict create]
foreach inst $eco_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [string match eco1_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lappend placed $inst
    } elseif {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $placed] new cells placed, [llength $held] start cells held"

# Route the new and changed nets
lassign [unwire_changed $before] touched rewired
puts "eco: $touched nets touched, $rewired of them had wires taken off"
global_route -end_incremental
write_db $build_dir/1_eco_placed.odb
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $build_dir/1_eco_netlist.odb
write_def $build_dir/1_eco_netlist.def
puts "eco: wrote $build_dir/1_eco_netlist.def"
