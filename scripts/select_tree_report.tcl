# Read-select and reset buffer trees

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting SELECT_TREE_CORNER slow]
set mode [setting SELECT_TREE_MODE func]
set release [setting SELECT_TREE_RELEASE 0.1.3]
set parts [setting SELECT_TREE_PARTS {layout timing}]
set layout_dir [setting SELECT_TREE_LAYOUT $build_dir/final]
set signoff_dir [setting SELECT_TREE_SIGNOFF build/signoff/wpe]
set out_dir [setting SELECT_TREE_OUT build/select_tree/$corner-$mode-$release]
set before_file [setting SELECT_TREE_BEFORE ""]

# Paths under study
# The first slow session picks them on the layout that it is given and writes them to paths.tcl. Every
# later session reads that file, so that all of them split and compare the same paths.
set paths_file [setting SELECT_TREE_PATHS ""]
set path_count 2
set reset_sync {u_core_reset.stage2$_DFF_PN0_}
set select_pattern {*u_schedule.current*}
set select_min_loads 64

file mkdir $out_dir
set report [open $out_dir/report.txt w]

proc say {text} {
    puts "select_tree: $text"
}

proc out {{text ""}} {
    set text [string trimright $text]
    puts $::report $text
    flush $::report
    puts $text
}

proc quit_with {text} {
    say "FAIL  $text"
    exit 1
}

proc need_file {what path} {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        quit_with "missing $what ($path)"
    }
    return $path
}

# Write kit paths as the environment names them
proc shown {path} {
    foreach name {FLOW_HOME PDK_ROOT} {
        set root $::env($name)
        if {[string first $root/ $path] == 0} {
            return "\$$name[string range $path [string length $root] end]"
        }
    }
    return $path
}

# Check the session's settings
if {$corner ni {slow fast}} {
    quit_with "SELECT_TREE_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    quit_with "SELECT_TREE_MODE must be func or shift, not '$mode'"
}
if {$release ni {0.1.3 0.1.4}} {
    quit_with "SELECT_TREE_RELEASE must be 0.1.3 or 0.1.4, not '$release'"
}
foreach part $parts {
    if {$part ni {layout timing}} {
        quit_with "SELECT_TREE_PARTS holds '$part', which is neither layout nor timing"
    }
}
regexp {^sg13g2_stdcell_(.+)\.lib$} [file tail [lindex [set ${corner}_libs] 0]] -> corner_name

# Take sign-off's own list of libraries
# Sign-off writes its session with absolute paths, so its own output folder is mapped to the one given here.
set signoff_session [need_file "sign-off session" $signoff_dir/timing/$mode/$corner_name/sta.tcl]
set stream [open $signoff_session]
set session_text [read $stream]
close $stream
if {![regexp -line {^set ::so::here "([^"]+)"} $session_text -> signoff_here] ||
    ![regexp -line {^set ::so::libs \[list (.*)\]$} $session_text -> signoff_libs]} {
    quit_with "no library list in $signoff_session"
}
set signoff_root [file dirname [file dirname [file dirname $signoff_here]]]
set lib_files {}
foreach lib $signoff_libs {
    if {[string first $signoff_root/ $lib] == 0} {
        set lib $signoff_dir[string range $lib [string length $signoff_root] end]
    }
    lappend lib_files $lib
}
if {$release eq "0.1.4"} {
    set cells [lsearch -glob $lib_files */sg13g2_stdcell_*.lib]
    if {$cells < 0} {
        quit_with "sign-off's list holds no standard-cell library"
    }
    lset lib_files $cells $kit/sg13g2_stdcell/lib/[file tail [lindex $lib_files $cells]]
}
foreach lib $lib_files {
    need_file library $lib
}
set def_file [need_file layout $layout_dir/wpe.def]
set spef_file [need_file parasitics $signoff_dir/parasitics/$corner_name.spef]
set sdc_file [need_file constraints [set ${mode}_sdc]]

out "Session: $corner corner ($corner_name), $mode mode, standard cells $release"
out "  layout $def_file"
out "  parasitics $spef_file"
out "  constraints $sdc_file, with the clock tree taken as built"
foreach lib $lib_files {
    out "  library [shown $lib]"
}

# Read the kit, the libraries and the layout
say "reading the layout"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
suppress_message STA 1212
# The clocks' periods have no common multiple, which the timer notes on every search
suppress_message STA 1010
foreach lib $lib_files {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# A register or clock gate, by its clock pin
proc is_clocked {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place {inst} {
    lassign [$inst getLocation] x y
    format "(%.1f, %.1f)" [um $x] [um $y]
}

# Plain names, as the timer prints them
proc plain {name} {
    string map {\\ {}} $name
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# Walk a net's cone through buffers and inverters
# Every repeater is kept with its depth, driver pin and input pin; every other load is a leaf.
proc walk_cone {driver} {
    set net [$driver getNet]
    set repeaters {}
    set leaves {}
    set nets {}
    set work [list [list $net 0 $driver]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net depth driver
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set next [output_iterm $inst]
            if {[is_repeater $inst] && $next ne "NULL"} {
                lappend repeaters [list $inst [expr {$depth + 1}] $driver $iterm]
                lappend work [list [$next getNet] [expr {$depth + 1}] $next]
            } else {
                lappend leaves [list $iterm $depth]
            }
        }
    }
    dict create repeaters $repeaters leaves $leaves nets $nets
}

# Length of a rectilinear spanning tree over points, by Prim's method
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set best [lrepeat $count Inf]
    set done [lrepeat $count 0]
    set total 0
    set current 0
    lset done 0 1
    for {set step 1} {$step < $count} {incr step} {
        set cx [lindex $xs $current]
        set cy [lindex $ys $current]
        set next -1
        set next_best Inf
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $done $index]} {
                continue
            }
            set gap [expr {abs([lindex $xs $index] - $cx) + abs([lindex $ys $index] - $cy)}]
            if {$gap < [lindex $best $index]} {
                lset best $index $gap
            }
            if {[lindex $best $index] < $next_best} {
                set next_best [lindex $best $index]
                set next $index
            }
        }
        set total [expr {$total + $next_best}]
        lset done $next 1
        set current $next
    }
    return $total
}

# Take the register-file fences, largest box first
set fence_boxes {}
foreach lane {0 1} {
    set region [$block findRegion regfile_lane$lane]
    if {$region eq "NULL"} {
        quit_with "the layout has no fence regfile_lane$lane"
    }
    set boxes [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set boxes [lsort -decreasing -command {apply {{a b} {
        set gap [expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1]) -
            ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
        expr {$gap < 0 ? -1 : $gap > 0}}}} $boxes]
    dict set fence_boxes $lane $boxes
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    format "(%.2f, %.2f)-(%.2f, %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]
}

proc in_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Count points in each box of a fence and outside it
proc box_counts {points boxes} {
    set counts [lrepeat [expr {[llength $boxes] + 1}] 0]
    foreach point $points {
        set found [llength $boxes]
        for {set index 0} {$index < [llength $boxes]} {incr index} {
            if {[in_box $point [lindex $boxes $index]]} {
                set found $index
                break
            }
        }
        lset counts $found [expr {[lindex $counts $found] + 1}]
    }
    return $counts
}

proc points_box {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Find the read-select registers
say "walking the read-select cones"
set select_bits {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $select_pattern $name] || ![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        continue
    }
    set driver [output_iterm $inst]
    if {$driver eq "NULL" || ![is_clocked $inst]} {
        continue
    }
    set cone [walk_cone $driver]
    if {[llength [dict get $cone leaves]] > $select_min_loads} {
        lappend select_bits [list $inst $lane $cone]
    }
}
set select_bits [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
    if {$order == 0} {
        regexp {current\\?\[([0-9]+)} [[lindex $a 0] getName] -> left
        regexp {current\\?\[([0-9]+)} [[lindex $b 0] getName] -> right
        set order [expr {$left - $right}]
    }
    return $order
}}} $select_bits]
if {![llength $select_bits]} {
    quit_with "no register matching $select_pattern drives more than $select_min_loads loads"
}
say "[llength $select_bits] read-select registers"

# Find the reset chain from the synchroniser to its tree root
set sync [$block findInst [string map {[ \\[ ] \\]} $reset_sync]]
if {$sync eq "NULL"} {
    quit_with "the layout has no reset synchroniser $reset_sync"
}
set reached [dict create [output_iterm $sync] {}]
set work [list [output_iterm $sync]]
set root NULL
while {[llength $work] && $root eq "NULL"} {
    set work [lassign $work driver]
    foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set next [output_iterm $inst]
        if {$next eq "NULL" || [dict exists $reached $next] || [is_clocked $inst]} {
            continue
        }
        dict set reached $next [concat [dict get $reached $driver] [list $iterm]]
        if {[string match reset_tree_*_root [$inst getName]]} {
            set root $inst
            break
        }
        lappend work $next
    }
}
if {$root eq "NULL"} {
    quit_with "no reset tree root is reached from $reset_sync"
}
set chain [dict get $reached [output_iterm $root]]

# Measure routed wire on every net of the cones and the chain
set measured {}
foreach bit $select_bits {
    lappend measured {*}[dict get [lindex $bit 2] nets]
}
foreach iterm $chain {
    lappend measured [[output_iterm [$iterm getInst]] getNet]
}
lappend measured [[output_iterm $sync] getNet]
set reset_cone [walk_cone [output_iterm $root]]
lappend measured {*}[dict get $reset_cone nets]
set measured [lsort -unique $measured]
say "measuring routed wire on [llength $measured] nets"
report_wire_length -net [get_nets [lmap net $measured {plain [$net getName]}]] -detailed_route \
    -file $out_dir/wire_length.csv
set wire_length [dict create]
set stream [open $out_dir/wire_length.csv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split [string trim $line] " "] tool name length
    dict set wire_length $name $length
}
close $stream

proc wire {net} {
    set name [$net getName]
    if {![dict exists $::wire_length $name]} {
        return 0.0
    }
    dict get $::wire_length $name
}

# Check the routed lengths against each net's pin box
# A route may end anywhere on a pin's shapes, so it can fall short of the box by a pin's length.
set pin_allowance 4.0
set short 0
set routed 0.0
set span 0.0
foreach net $measured {
    set box [$net getTermBBox]
    set half [um [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
    set length [wire $net]
    set routed [expr {$routed + $length}]
    set span [expr {$span + $half}]
    if {$length < $half - $pin_allowance} {
        incr short
    }
}
out [format "Routed wire: %.0f um on the %d nets measured, against %.0f um of pin-box half-perimeter" $routed \
    [llength $measured] $span]
if {$short} {
    quit_with "$short nets read more than $pin_allowance um shorter than their pins' box, so the routed lengths\
cannot be trusted"
}

if {"layout" in $parts} {
    # Report the fences
    out
    out "Register-file fences (um, largest box first):"
    dict for {lane boxes} $fence_boxes {
        out "  regfile_lane$lane: [join [lmap box $boxes {box_text $box}] {, }]"
    }

    # Report every read-select cone
    out
    out "Read-select registers: every u_schedule.current register whose net reaches more than $select_min_loads"
    out "loads through buffers and inverters. Loads are counted by their pins. RF counts the loads in the"
    out "register file, and Main, Arm and Out those in the lane's main fence box, in its arm and outside the"
    out "fence. Reps counts the buffers and inverters of the cone and Depth its deepest chain of them. Wire is"
    out "the routed length of every net in the cone, Hop the sum of pin-to-pin distances from each repeater's"
    out "driver and Long the longest of them, Span the length of a rectilinear spanning tree joining the"
    out "register's output and the loads, and Ratio the wire over the span."
    out [format "%-40s %5s %4s %4s %5s %8s %7s %6s %6s %6s %5s %4s %4s  %-37s %s" Register Loads RF Reps Depth \
        "Wire um" "Hop um" "Long" "Span" "Ratio" Main Arm Out "Loads box (um)" "Register at (um)"]
    set bit_rows {}
    foreach bit $select_bits {
        lassign $bit inst lane cone
        set leaves [dict get $cone leaves]
        set repeaters [dict get $cone repeaters]
        set points [lmap leaf $leaves {pin_xy [lindex $leaf 0]}]
        set depth [tcl::mathfunc::max 0 {*}[lmap leaf $leaves {lindex $leaf 1}]]
        set length 0.0
        foreach net [dict get $cone nets] {
            set length [expr {$length + [wire $net]}]
        }
        set hops 0
        set longest 0
        set cells_area 0.0
        foreach item $repeaters {
            lassign $item repeater level driver input
            set hop [distance [pin_xy $driver] [pin_xy $input]]
            incr hops $hop
            set longest [expr {max($longest, $hop)}]
            set cells_area [expr {$cells_area + [area $repeater]}]
        }
        set tree [um [spanning_length [concat [list [pin_xy [output_iterm $inst]]] $points]]]
        set counts [box_counts $points [dict get $fence_boxes $lane]]
        set loads_box [points_box $points]
        set short_name [regsub {\$.*$} [plain [$inst getName]] {}]
        set in_regfile [llength [lsearch -all -glob [lmap leaf $leaves {[[lindex $leaf 0] getInst] getName}] \
            $regfile_pattern]]
        out [format "%-40s %5d %4d %4d %5d %8.0f %7.0f %6.0f %6.0f %6.2f %5d %4d %4d  %-37s %s" $short_name \
            [llength $leaves] $in_regfile [llength $repeaters] $depth $length [um $hops] [um $longest] $tree \
            [expr {$length / $tree}] {*}$counts [box_text $loads_box] [place $inst]]
        lappend bit_rows [list $lane [llength $leaves] [llength $repeaters] $depth $length $tree $cells_area]
    }
    foreach lane {0 1} {
        set rows [lsearch -all -inline -index 0 $bit_rows $lane]
        if {![llength $rows]} {
            continue
        }
        set sums [lrepeat 6 0.0]
        foreach row $rows {
            for {set index 0} {$index < 6} {incr index} {
                lset sums $index [expr {[lindex $sums $index] + [lindex $row [expr {$index + 1}]]}]
            }
        }
        lassign $sums loads repeaters depth length tree cells_area
        out [format "  lane %d: %d registers, %.0f loads, %.0f repeaters (%.0f um2), %.0f um of wire against %.0f um of\
spanning tree (%.2f times)" $lane [llength $rows] $loads $repeaters $cells_area $length $tree \
            [expr {$length / $tree}]]
    }

    # Report the reset chain
    set sync_pin [pin_xy [output_iterm $sync]]
    set root_pin [pin_xy [$root findITerm A]]
    out
    out "Reset chain from the synchroniser to the reset tree's root:"
    out [format "  synchroniser %s at %s, tree root %s (%s) at %s, %.0f um apart (pin to pin, Manhattan)" \
        [plain [$sync getName]] [place $sync] [$root getName] [[$root getMaster] getName] [place $root] \
        [um [distance $sync_pin $root_pin]]]
    out [format "  %-22s %-20s %-18s %8s %8s %6s" Cell Master "At (um)" "Hop um" "Wire um" Loads]
    set previous $sync_pin
    set chain_wire [wire [[output_iterm $sync] getNet]]
    set chain_hops 0
    set chain_area 0.0
    set repeater_count 0
    foreach iterm $chain {
        set inst [$iterm getInst]
        set net [[output_iterm $inst] getNet]
        set hop [distance $previous [pin_xy $iterm]]
        set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
        if {$inst ne $root} {
            set chain_wire [expr {$chain_wire + [wire $net]}]
            set chain_hops [expr {$chain_hops + $hop}]
            set chain_area [expr {$chain_area + [area $inst]}]
            if {[is_repeater $inst]} {
                incr repeater_count
            }
        } else {
            set chain_hops [expr {$chain_hops + $hop}]
        }
        out [format "  %-22s %-20s %-18s %8.0f %8.0f %6d" [plain [$inst getName]] [[$inst getMaster] getName] \
            [place $inst] [um $hop] [wire $net] $loads]
        set previous [pin_xy [output_iterm $inst]]
    }
    out [format "  %d repeaters (%.0f um2) between the synchroniser and the root, %.0f um of routed wire, %.0f um of\
hops" $repeater_count $chain_area $chain_wire [um $chain_hops]]

    # Report the reset tree's loads
    set leaves [dict get $reset_cone leaves]
    set points [lmap leaf $leaves {pin_xy [lindex $leaf 0]}]
    set by_pin [dict create]
    set by_unit [dict create]
    foreach leaf $leaves {
        set iterm [lindex $leaf 0]
        dict incr by_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        set unit [lindex [split [plain [[$iterm getInst] getName]] .] 0]
        if {[string match _* $unit] || ![string match *.* [plain [[$iterm getInst] getName]]]} {
            set unit (top)
        }
        dict incr by_unit $unit
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set centroid [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set length 0.0
    foreach net [dict get $reset_cone nets] {
        set length [expr {$length + [wire $net]}]
    }
    set depth [tcl::mathfunc::max 0 {*}[lmap leaf $leaves {lindex $leaf 1}]]
    out [format "  the tree drives %d loads through %d repeaters, %d levels below the root, on %.0f um of wire" \
        [llength $leaves] [llength [dict get $reset_cone repeaters]] $depth $length]
    out [format "  loads box %s, centroid (%.1f, %.1f)" [box_text [points_box $points]] \
        [um [lindex $centroid 0]] [um [lindex $centroid 1]]]
    out "  loads by unit: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
        set text "$unit $count"}] {, }]"
    out "  loads by pin: [join [lmap {pin count} [lsort -stride 2 -index 1 -integer -decreasing $by_pin] {
        set text "$pin $count"}] {, }]"

    # Count buffers and inverters by the name prefix of whoever added them
    # Synthesis names its cells _NNN_, in the hierarchy or at the top.
    set by_prefix [dict create]
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} {
            continue
        }
        set leaf [lindex [split [plain [$inst getName]] .] end]
        if {[string match _* $leaf]} {
            set prefix (synthesis)
        } elseif {![regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} $leaf -> prefix]} {
            set prefix (other)
        }
        regexp {^(clkbuf|reset_tree|scan_enable|sram_clock)} $prefix -> prefix
        dict update by_prefix $prefix entry {
            if {![info exists entry]} {
                set entry [list 0 0.0 {}]
            }
            lassign $entry count cells_area masters
            dict incr masters [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
            set entry [list [expr {$count + 1}] [expr {$cells_area + [area $inst]}] $masters]
        }
    }
    out
    out "Buffers, inverters and delay cells of the whole netlist by name prefix:"
    out [format "  %-14s %7s %10s  %s" Prefix Cells "Area um2" "Masters (most used first)"]
    set total_count 0
    set total_area 0.0
    foreach {prefix entry} [lsort -stride 2 -index {1 0} -integer -decreasing $by_prefix] {
        lassign $entry count cells_area masters
        incr total_count $count
        set total_area [expr {$total_area + $cells_area}]
        set listed [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 9]
        out [format "  %-14s %7d %10.0f  %s" $prefix $count $cells_area [join [lmap {master used} $listed {
            set text "$master $used"}] {, }]]
    }
    out [format "  %-14s %7d %10.0f" total $total_count $total_area]
}

if {"timing" ni $parts} {
    close $report
    say "done"
    exit 0
}

# Time the layout as sign-off does
say "reading the parasitics and constraints"
proc read_parasitics {path} {
    set stream [open $path]
    set divider /
    for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
            break
        }
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}
read_parasitics $spef_file
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
if {[catch {read_sdc $sdc_file} message]} {
    quit_with "cannot read $sdc_file: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Read the parasitics again, because the port budgets' arrival queries leave reduced net models behind
read_parasitics $spef_file
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
out
out [format "Worst slack of the design: setup %+.4f ns, hold %+.4f ns" $setup_wns $hold_wns]

# Split a path into runs of cells of one kind
# Each pin's wire delay is charged to the cell that drives the wire. With sticky set, every cell after
# the first logic cell counts as logic, so the inverters of the datapath stay with it.
proc kind {inst_name master start sticky} {
    upvar $sticky seen
    if {$inst_name eq $start} {
        return "clock to Q"
    }
    set leaf [lindex [split $inst_name .] end]
    if {$seen ne "" && $seen} {
        return logic
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        if {$seen ne ""} {
            set seen 1
        }
        return logic
    }
    if {[string match hold* $leaf]} {
        return "hold repair"
    }
    if {[regexp {^(reset_tree|scan_enable|sram_clock|clkbuf)} $leaf -> tree]} {
        return [string map {reset_tree "reset tree" scan_enable "scan-enable tree" sram_clock "SRAM clock tree"
            clkbuf "clock tree"} $tree]
    }
    return repeaters
}

proc path_report {side from to} {
    sta::redirect_string_begin
    report_checks -path_delay $side -from [get_cells $from] -to [get_pins $to] -format full \
        -fields {input_pin} -digits 4
    sta::redirect_string_end
}

proc split_path {text start sticky} {
    set seen [expr {$sticky ? 0 : ""}]
    set segments {}
    set arrival ""
    set launch 0.0
    set capture {}
    set side launch
    set driver_kind ""
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            if {$side eq "launch"} {
                set launch $delay
            } else {
                dict set capture "clock latency" $delay
            }
        } elseif {$side eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} \
            $line -> delay]} {
            dict set capture "capture edge" $delay
        } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
            set side capture
        } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
            -> delay time pin master]} {
            lappend pins [list $delay $pin $master]
        } elseif {$side eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|clock gating (setup|hold) time)} \
            $line -> delay time what]} {
            dict set capture $what $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set capture slack $slack
        }
    }
    # The first pin is the clock pin, then the register's output, then an input and an output of each cell
    set pins [lrange $pins 1 end]
    set index 0
    foreach point $pins {
        lassign $point delay pin master
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[incr index] % 2} {
            set what [kind $inst $master $start seen]
            if {![llength $segments] || [lindex $segments end 0] ne $what} {
                lappend segments [list $what 0 0.0 0.0 $inst $inst]
            }
            set last [lindex $segments end]
            lset segments end [list $what [expr {[lindex $last 1] + 1}] [expr {[lindex $last 2] + $delay}] \
                [lindex $last 3] [lindex $last 4] $inst]
        } else {
            set last [lindex $segments end]
            lset segments end 3 [expr {[lindex $last 3] + $delay}]
        }
    }
    dict create segments $segments launch $launch arrival $arrival capture $capture
}

# Report a path's split, and keep it for the comparison
proc report_split {label side from to sticky} {
    set text [path_report $side $from $to]
    if {![regexp {slack} $text]} {
        quit_with "no $side path from $from to $to"
    }
    set split [split_path $text $from $sticky]
    set total [dict get $split launch]
    out
    out "$label: $from -> $to"
    out [format "  %-16s %5s %8s %8s %8s  %s" Part Cells Cell Wire Total "First and last cell"]
    out [format "  %-16s %5s %8s %8s %8.4f" "launch clock" "" "" "" [dict get $split launch]]
    puts $::splits [join [list $label "launch clock" 0 0 0 [dict get $split launch]] \t]
    foreach segment [dict get $split segments] {
        lassign $segment what cells cell_delay wire_delay first last
        set sum [expr {$cell_delay + $wire_delay}]
        set total [expr {$total + $sum}]
        out [format "  %-16s %5d %8.4f %8.4f %8.4f  %s" $what $cells $cell_delay $wire_delay $sum \
            [expr {$first eq $last ? $first : "$first .. $last"}]]
        puts $::splits [join [list $label $what $cells $cell_delay $wire_delay $sum] \t]
    }
    out [format "  %-16s %5s %8s %8s %8.4f  (report: %s)" arrival "" "" "" $total [dict get $split arrival]]
    dict for {what delay} [dict get $split capture] {
        set what [string map {"clock reconvergence pessimism" CRPR "library setup time" "setup time"} $what]
        out [format "  %-16s %5s %8s %8s %8.4f" $what "" "" "" $delay]
        puts $::splits [join [list $label $what 0 0 0 $delay] \t]
    }
    return $text
}

# List the repeaters of a path's select cone with their places
proc list_cone {text start} {
    out "  The cone's cells on this path (hop: pin-to-pin distance from the driver; wire: routed length of the"
    out "  cell's output net):"
    out [format "    %-44s %-18s %-18s %7s %8s" Cell Master "At (um)" "Hop um" "Wire um"]
    set previous ""
    foreach line [split $text \n] {
        if {![regexp {[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> name port master]} {
            continue
        }
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            quit_with "the layout has no cell $name"
        }
        if {$name ne $start && ![is_repeater $inst]} {
            break
        }
        set iterm [$inst findITerm $port]
        if {[$iterm isInputSignal]} {
            set hop [expr {$previous eq "" ? 0 : [um [distance $previous [pin_xy $iterm]]]}]
            continue
        }
        if {$name eq $start} {
            set hop 0
        }
        out [format "    %-44s %-18s %-18s %7.0f %8.0f" $name $master [place $inst] $hop [wire [$iterm getNet]]]
        set previous [pin_xy $iterm]
    }
}

# Print a path report without its clock tree rows
proc excerpt {text} {
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        out "    $line"
    }
}

set splits [open $out_dir/splits.tsv w]

# Read the paths of the first session
if {$paths_file ne ""} {
    source [need_file "paths of the first session" $paths_file]
    out
    out "Paths under study from $paths_file"
} elseif {$corner ne "slow"} {
    quit_with "a $corner session times the paths that a slow session picks: give SELECT_TREE_PATHS"
}

if {$corner eq "slow"} {
    # Report the worst setup path from each read-select register
    out
    out "Worst setup path from each read-select register:"
    set select_worst {}
    foreach bit $select_bits {
        set inst [lindex $bit 0]
        set ends [sta::find_timing_paths -path_delay max -from [get_cells [$inst getName]] -group_path_count 1 \
            -sort_by_slack]
        set end [lindex $ends 0]
        out [format "  %-40s %+.4f ns to %s" [regsub {\$.*$} [plain [$inst getName]] {}] \
            [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
        lappend select_worst [list [$end slack] [plain [$inst getName]] [get_full_name [$end pin]]]
    }

    # Pick the read-select paths: the worst from each of the registers with the least slack
    if {$paths_file eq ""} {
        set select_paths {}
        foreach worst [lrange [lsort -real -index 0 $select_worst] 0 [expr {$path_count - 1}]] {
            lappend select_paths [lindex $worst 1] [lindex $worst 2]
        }
    }

    # Split the read-select paths
    foreach {from to} $select_paths {
        set text [report_split "Read select" max $from $to 1]
        if {"layout" in $parts} {
            list_cone $text $from
        }
    }

    # Report the reset paths to the clock gates
    out
    out "Worst setup paths from the reset synchroniser to clock-gate enables:"
    set ends [sta::find_timing_paths -path_delay max -from [get_cells $reset_sync] \
        -to [get_pins -hierarchical */GATE] -group_path_count 8 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        out [format "  %+.4f ns to %s" [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
    }
    if {![llength $ends]} {
        quit_with "no setup path runs from $reset_sync to a clock-gate enable"
    }

    # Pick the reset paths, the worst to clock-gate enables, and write every path for the later sessions
    if {$paths_file eq ""} {
        set reset_paths {}
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            lappend reset_paths $reset_sync [get_full_name [$end pin]]
        }
        set stream [open $out_dir/paths.tcl w]
        puts $stream [list set select_paths $select_paths]
        puts $stream [list set reset_paths $reset_paths]
        close $stream
        say "paths under study in $out_dir/paths.tcl"
    }
    foreach {from to} $reset_paths {
        set text [report_split "Reset" max $from $to 0]
    }
    out
    out "The worst reset path, as the timer reports it:"
    excerpt [path_report max {*}[lrange $reset_paths 0 1]]
} else {
    # Find the hold repair cells ahead of the studied clock gate and time hold through them
    # Shift mode selects the reset port over the synchroniser, so the cells are found in the layout.
    set gate_pin [lindex $reset_paths 1]
    set gate [$block findInst [string map {[ \\[ ] \\]} [file dirname $gate_pin]]]
    if {$gate eq "NULL"} {
        quit_with "the layout has no clock gate [file dirname $gate_pin]"
    }
    set iterm [$gate findITerm [file tail $gate_pin]]
    set holds {}
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        if {[string match hold* [$inst getName]]} {
            set holds [linsert $holds 0 [$inst getName]]
        }
        set iterm [$inst findITerm A]
    }
    # A later layout may reach the gate without hold repair, which is then reported rather than refused
    out
    if {![llength $holds]} {
        out "No hold repair cell lies ahead of $gate_pin"
    } else {
        out "Hold repair cells ahead of $gate_pin: [join $holds {, }]"
        sta::redirect_string_begin
        report_checks -path_delay min -through [get_pins [lindex $holds 0]/X] -format full -fields {input_pin} \
            -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)\s+Endpoint: (\S+)\s+\(([^)]*)\)} $text -> start launch end capture] ||
            ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            out "  no hold path passes [lindex $holds 0] in $mode mode"
        } else {
            set held 0.0
            set held_cells 0
            foreach line [split $text \n] {
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+hold[0-9]+/X\s} $line -> delay]} {
                    set held [expr {$held + $delay}]
                    incr held_cells
                }
            }
            out [format "  worst hold path through them in %s mode: slack %+.4f ns" $mode $slack]
            out "  from $start ($launch)"
            out "  to   $end ($capture)"
            set without [expr {$slack - $held}]
            out [format "  its %d hold repair cells give %.4f ns, so without them it would %s hold by about %.4f ns" \
                $held_cells $held [expr {$without < 0 ? "miss" : "still meet"}] [expr {abs($without)}]]
            out
            out "  The hold path, as the timer reports it:"
            excerpt $text
        }
    }
}
close $splits

# Compare with another session's splits
if {$before_file ne ""} {
    need_file "earlier splits" $before_file
    set stream [open $before_file]
    set earlier [split [string trim [read $stream]] \n]
    close $stream
    set stream [open $out_dir/splits.tsv]
    set later [split [string trim [read $stream]] \n]
    close $stream
    if {[llength $earlier] != [llength $later]} {
        quit_with "$before_file splits the paths into [llength $earlier] parts, this session into [llength $later]"
    }
    out
    out "Against [file dirname $before_file] (ns; growth is this session less that one):"
    set numbers [dict create]
    foreach old $earlier new $later {
        lassign [split $old \t] old_label old_what old_cells old_cell old_wire old_sum
        lassign [split $new \t] new_label new_what new_cells new_cell new_wire new_sum
        if {$old_label ne $new_label || $old_what ne $new_what} {
            quit_with "the parts differ: '$old_label $old_what' against '$new_label $new_what'"
        }
        if {$old_what eq "launch clock"} {
            dict incr numbers $new_label
            set path_index [dict get $numbers $new_label]
            out [format "  %s path %d: %-18s %8s %8s %8s   %s" $new_label $path_index Part Before After Growth \
                "(cell, wire growth)"]
        }
        out [format "  %s path %d: %-18s %8.4f %8.4f %+8.4f   %s" $new_label $path_index $new_what $old_sum $new_sum \
            [expr {$new_sum - $old_sum}] [expr {$new_cells ? [format "(%+.4f, %+.4f)" \
            [expr {$new_cell - $old_cell}] [expr {$new_wire - $old_wire}]] : ""}]]
    }
}
close $report
say "report in $out_dir/report.txt"
say "done"
