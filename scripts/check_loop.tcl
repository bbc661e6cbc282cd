# Predictor loop bound

source flow/settings.tcl
set netlist_file $final_layout/wpe.v
if {[info exists ::env(LOOP_NETLIST)]} {
    set netlist_file $::env(LOOP_NETLIST)
}
set sdc_files [list $func_sdc $shift_sdc]
if {[info exists ::env(LOOP_SDC)]} {
    set sdc_files $::env(LOOP_SDC)
}
set rtl_files [lsort [glob -nocomplain rtl/*.sv]]
if {[info exists ::env(LOOP_RTL)]} {
    set rtl_files $::env(LOOP_RTL)
}
set err_pattern {*loop_err_*}
set start_pattern {*loop_start_*}
set lane_scope {^g_lane\[([0-9]+)\]\.u_lane\.}
set failures 0

proc say {text} {
    puts "check_loop: $text"
}

proc report {name ok detail} {
    global failures
    if {$ok} {
        say "pass  $name: $detail"
    } else {
        say "FAIL  $name: $detail"
        incr failures
    }
}

proc names_of {ids} {
    global inst_name
    lsort [lmap id $ids {set inst_name($id)}]
}

proc first_of {names} {
    if {[llength $names] > 1} {
        return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
    }
    lindex $names 0
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

# Derive the step counts from the stage numbers
# The register that closes stage k is called stage k. A path steps once for every register it
# enters, so err -> start closes stages 10 and 1 and start -> err closes stages 2 to 9.
set loop_stages 10
set err_stage 9
set start_stage 1
set return_steps [expr {$loop_stages - $err_stage + $start_stage}]
set forward_steps [expr {$err_stage - $start_stage}]
say "netlist $netlist_file"
say "stage rule: a loop_err register closes stage $err_stage and a loop_start register closes stage\
$start_stage of the next prediction. A path takes one step for each register it enters, flip-flop or\
SRAM macro, and none for a clock gate."
say "expected: loop_err -> loop_start in $return_steps steps, through the stage-10 register file, and\
loop_start -> loop_err in $forward_steps steps, so $loop_stages stages around the loop"
say "path rule: paths are followed through registers of their own lane, entering by any pin but the scan\
pins. Paths through an SRAM macro (the row buffer) are listed apart and not held to the count. The NE\
accumulation closes a $loop_stages-stage cycle through the register file that no loop_start register\
breaks, so a path may go round it, and the counts are held to the expected one plus whole turns of\
$loop_stages."

# Read the scan and asynchronous pins of the kit's registers
# Scan pins carry the chains, so paths through them are left out. A path into an asynchronous
# clear or preset changes the register without a clock edge and is refused on the loop.
proc read_pin_roles {lib_file} {
    global pin_role
    set channel [open $lib_file]
    set stack {}
    while {[gets $channel line] >= 0} {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$opens > 0} {
            if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
                lappend stack [list $group $name]
            } else {
                lappend stack {{} {}}
            }
            for {set extra 1} {$extra < $opens} {incr extra} {
                lappend stack {{} {}}
            }
        }
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> attribute value]} {
            set cell ""
            set pin ""
            set group_kind ""
            set in_test 0
            foreach entry $stack {
                lassign $entry group name
                switch -- $group {
                    cell { set cell $name }
                    pin { set pin $name }
                    test_cell { set in_test 1 }
                    ff - latch - ff_bank - latch_bank { set group_kind register }
                }
            }
            if {$attribute eq "signal_type" && [string match test_scan_in* $value] && $pin ne ""} {
                set pin_role($cell/$pin) scan
            } elseif {$attribute eq "signal_type" && [string match test_scan_enable* $value] && $pin ne ""} {
                set pin_role($cell/$pin) scan
            } elseif {$attribute eq "clock_gate_test_pin" && $value eq "true" && $pin ne ""} {
                set pin_role($cell/$pin) scan
            } elseif {$attribute in {clear preset} && $group_kind eq "register" && !$in_test} {
                foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $value] {
                    set pin_role($cell/$name) async
                }
            }
        }
        for {set count 0} {$count < $closes} {incr count} {
            set stack [lrange $stack 0 end-1]
        }
    }
    close $channel
}

foreach lib $slow_libs {
    read_pin_roles $lib
}
say "[llength [array names pin_role]] scan or asynchronous pins read from [llength $slow_libs] Liberty files"
if {[array size pin_role] == 0} {
    report liberty 0 "no scan or asynchronous pin found in the Liberty files"
}

# Load the routed netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
set block [ord::get_db_block]

# Mark the registers and macros
foreach inst [all_registers] {
    set db_inst [sta::sta_to_db_inst $inst]
    set id [$db_inst getId]
    set is_register($id) 1
    if {[[$db_inst getMaster] isBlock]} {
        set is_macro($id) 1
    }
}
say "[array size is_register] registers, [array size is_macro] of them SRAM macros"

# Build the connectivity
# A register is entered through any pin but its scan pins, the clock pin included, so a clock
# gate's enable reaches the registers behind it and the gate itself is no stage.
set started [clock milliseconds]
foreach inst [$block getInsts] {
    set id [$inst getId]
    set inst_name($id) [plain_name [$inst getName]]
    if {[regexp $lane_scope $inst_name($id) -> lane]} {
        set scope_of($id) $lane
    }
    set master [[$inst getMaster] getName]
    set outputs($id) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        set direction [$mterm getIoType]
        set net_id [$net getId]
        if {$direction eq "OUTPUT" || $direction eq "INOUT"} {
            lappend outputs($id) $net_id
        }
        if {$direction eq "INPUT" || $direction eq "INOUT"} {
            if {![info exists is_register($id)]} {
                lappend loads($net_id) $id comb
            } else {
                set pin [$mterm getName]
                set role data
                if {[info exists pin_role($master/$pin)]} {
                    set role $pin_role($master/$pin)
                }
                if {$role ne "scan"} {
                    lappend loads($net_id) $id $role
                }
            }
        }
    }
}
say "connectivity of [array size inst_name] instances in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Find the registers each net reaches through combinational cells
set combinational_loops 0

proc net_sinks {net} {
    global loads outputs sink_memo visiting combinational_loops
    if {[info exists sink_memo($net)]} {
        return $sink_memo($net)
    }
    if {[info exists visiting($net)]} {
        incr combinational_loops
        return {}
    }
    set visiting($net) 1
    set found {}
    if {[info exists loads($net)]} {
        foreach {inst role} $loads($net) {
            if {$role ne "comb"} {
                lappend found [list $inst $role]
            } else {
                foreach out $outputs($inst) {
                    lappend found {*}[net_sinks $out]
                }
            }
        }
    }
    unset visiting($net)
    set sink_memo($net) [lsort -unique $found]
    return $sink_memo($net)
}

proc register_sinks {inst} {
    global outputs successor_memo
    if {![info exists successor_memo($inst)]} {
        set found {}
        foreach net $outputs($inst) {
            lappend found {*}[net_sinks $net]
        }
        set successor_memo($inst) [lsort -unique $found]
    }
    return $successor_memo($inst)
}

# Group the loop registers by lane
foreach id [array names inst_name] {
    set name $inst_name($id)
    set kind ""
    if {[string match $err_pattern $name]} {
        set kind err
    } elseif {[string match $start_pattern $name]} {
        set kind start
    }
    if {$kind eq ""} continue
    if {![info exists is_register($id)]} {
        lappend not_register($kind) $name
        continue
    }
    if {![regexp $lane_scope $name -> lane]} {
        lappend no_lane($kind) $name
        continue
    }
    lappend members($kind,$lane) $id
    set kind_of($id) $kind
    set lane_of($id) $lane
    dict set lane_set $lane 1
}
foreach kind {err start} {
    if {[info exists not_register($kind)]} {
        report "$kind registers" 0 "[llength $not_register($kind)] instances named loop_$kind are no register,\
first [lindex [lsort $not_register($kind)] 0]"
    }
    if {[info exists no_lane($kind)]} {
        report "$kind registers" 0 "[llength $no_lane($kind)] loop_$kind registers outside a lane,\
first [lindex [lsort $no_lane($kind)] 0]"
    }
}
if {![info exists lane_set]} {
    report registers 0 "no register matches $err_pattern or $start_pattern"
    set lanes {}
} else {
    set lanes [lsort -integer [dict keys $lane_set]]
}
# Take the widths of the loop registers from the RTL
# A bypassed or lost register leaves its name behind in no register, so each lane must hold
# every bit that the RTL declares.
foreach file $rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match range name} [regexp -all -inline \
            {\mlogic\s+(?:signed\s+)?(\[\d+:\d+\])?\s*(loop_(?:err|start)_\w+)} $text] {
        set width 1
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set width [expr {abs($high - $low) + 1}]
        }
        set rtl_width($name) $width
    }
}
say "[array size rtl_width] loop register names declared in [llength $rtl_files] RTL files"
if {![array size rtl_width]} {
    report rtl 0 "no loop_err or loop_start register declared in the RTL"
}
foreach id [array names kind_of] {
    if {[regexp {(loop_(?:err|start)_\w+?)(?:\[\d+\])*(?:\$|$)} $inst_name($id) -> base]} {
        dict incr netlist_bits($lane_of($id)) $base
    }
}
foreach lane $lanes {
    foreach kind {err start} {
        if {![info exists members($kind,$lane)]} {
            set members($kind,$lane) {}
        }
    }
    set short {}
    foreach name [lsort [array names rtl_width]] {
        set found 0
        if {[info exists netlist_bits($lane)] && [dict exists $netlist_bits($lane) $name]} {
            set found [dict get $netlist_bits($lane) $name]
        }
        if {$found != $rtl_width($name)} {
            lappend short "$name $found of $rtl_width($name) bits"
        }
    }
    set count_err [llength $members(err,$lane)]
    set count_start [llength $members(start,$lane)]
    report "lane $lane registers" [expr {$count_err > 0 && $count_start > 0 && ![llength $short]}] \
        "$count_err loop_err and $count_start loop_start registers[expr {[llength $short] ?
            ", against the RTL [first_of $short]" : ", every bit the RTL declares"}]"
}

# Count the steps of every path from the sources to the targets
# Targets end a path. A path that meets another register of the source kind is dropped, because
# it is counted again from there. Paths are followed through the lane's own registers only, because
# the learner, dispatcher and frame control close feedback paths of their own, with cycles, that are
# no part of the predictor loop. The shortest path over the whole netlist is checked apart.
proc trace_segment {lane source_kind target_kind expected} {
    global members kind_of lane_of inst_name is_macro loop_registers scope_of
    set sources $members($source_kind,$lane)
    foreach id $sources {
        set seen($id) 1
    }
    set queue $sources
    set internal {}
    set left 0
    while {[llength $queue]} {
        set next {}
        foreach from $queue {
            foreach sink [register_sinks $from] {
                lassign $sink to role
                if {[info exists kind_of($to)] && $kind_of($to) eq $source_kind} continue
                if {![info exists scope_of($to)] || $scope_of($to) ne $lane} {
                    if {![info exists outside($to)]} {
                        set outside($to) 1
                        incr left
                    }
                    continue
                }
                lappend predecessors($to) $from $role
                if {[info exists kind_of($to)] && $kind_of($to) eq $target_kind} {
                    continue
                }
                if {![info exists seen($to)]} {
                    set seen($to) 1
                    lappend internal $to
                    lappend next $to
                }
            }
        }
        set queue $next
    }

    # Keep the registers between that reach a target of this lane
    set targets {}
    foreach id $members($target_kind,$lane) {
        if {[info exists predecessors($id)]} {
            lappend targets $id
        }
    }
    set queue $targets
    while {[llength $queue]} {
        set next {}
        foreach to $queue {
            foreach {from role} $predecessors($to) {
                if {[info exists kind_of($from)] && $kind_of($from) eq $source_kind} continue
                if {![info exists useful($from)]} {
                    set useful($from) 1
                    lappend next $from
                }
            }
        }
        set queue $next
    }

    # Link the registers kept on paths to the targets
    set kept {}
    foreach id $internal {
        if {[info exists useful($id)]} {
            lappend kept $id
            set loop_registers($id) 1
        }
    }
    set asynchronous {}
    foreach id [concat $kept $targets] {
        foreach {from role} $predecessors($id) {
            if {![info exists useful($from)] && !([info exists kind_of($from)] && $kind_of($from) eq $source_kind)} continue
            lappend successors($from) $id
            if {$role eq "async"} {
                lappend asynchronous "$inst_name($from) -> $inst_name($id)"
            }
        }
    }
    foreach id $targets {
        set is_target($id) 1
    }

    # List the step counts up to two turns beyond the expected one
    # A state is a register, a step count and whether the path has passed an SRAM macro.
    global loop_stages
    set bound [expr {$expected + 2 * $loop_stages}]
    set loop_counts {}
    set macro_counts {}
    set queue {}
    foreach id $sources {
        lappend queue [list $id 0]
    }
    for {set count 1} {$count <= $bound && [llength $queue]} {incr count} {
        array unset state
        set next {}
        foreach entry $queue {
            lassign $entry from through_macro
            if {![info exists successors($from)]} continue
            foreach to $successors($from) {
                set macro [expr {$through_macro || [info exists is_macro($to)]}]
                if {[info exists is_target($to)]} {
                    if {$macro} {
                        lappend macro_counts $count
                    } else {
                        lappend loop_counts $count
                    }
                    continue
                }
                if {![info exists state($to,$macro)]} {
                    set state($to,$macro) 1
                    lappend next [list $to $macro]
                }
            }
        }
        set queue $next
    }
    set beyond [expr {[llength $queue] > 0}]

    # Find the step residues of every path outside the macros, modulo the loop
    # The residues are exact with cycles too, and every path must end on the expected one.
    array unset state
    set queue {}
    foreach id $sources {
        lappend queue [list $id 0]
    }
    set residues {}
    while {[llength $queue]} {
        set next {}
        foreach entry $queue {
            lassign $entry from residue
            if {![info exists successors($from)]} continue
            foreach to $successors($from) {
                if {[info exists is_macro($to)]} continue
                set step [expr {($residue + 1) % $loop_stages}]
                if {[info exists is_target($to)]} {
                    lappend residues $step
                    continue
                }
                if {![info exists state($to,$step)]} {
                    set state($to,$step) 1
                    lappend next [list $to $step]
                }
            }
        }
        set queue $next
    }

    # Find the fewest steps from each source outside the macros
    set queue $targets
    foreach id $targets {
        set distance($id) 0
    }
    for {set count 1} {[llength $queue]} {incr count} {
        set next {}
        foreach to $queue {
            foreach {from role} $predecessors($to) {
                if {[info exists distance($from)] || [info exists is_macro($from)]} continue
                if {![info exists useful($from)] && !([info exists kind_of($from)] && $kind_of($from) eq $source_kind)} continue
                set distance($from) $count
                if {!([info exists kind_of($from)] && $kind_of($from) eq $source_kind)} {
                    lappend next $from
                }
            }
        }
        set queue $next
    }
    set stranded {}
    set off_count {}
    foreach id $sources {
        if {![info exists distance($id)]} {
            lappend stranded $id
        } elseif {$distance($id) != $expected} {
            lappend off_count "$inst_name($id) ($distance($id))"
        }
    }

    # Count the registers that lie on cycles outside the macros
    foreach id $kept {
        if {![info exists is_macro($id)]} {
            set waiting($id) 0
        }
    }
    foreach id [array names waiting] {
        if {[info exists successors($id)]} {
            foreach to $successors($id) {
                if {[info exists waiting($to)]} {
                    incr waiting($to)
                }
            }
        }
    }
    set ready {}
    foreach id [array names waiting] {
        if {$waiting($id) == 0} {
            lappend ready $id
        }
    }
    while {[llength $ready]} {
        set id [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        unset waiting($id)
        if {[info exists successors($id)]} {
            foreach to $successors($id) {
                if {[info exists waiting($to)] && [incr waiting($to) -1] == 0} {
                    lappend ready $to
                }
            }
        }
    }

    dict create loop [lsort -integer -unique $loop_counts] macro [lsort -integer -unique $macro_counts] \
        beyond $beyond residues [lsort -integer -unique $residues] between [llength $kept] \
        targets [llength $targets] stranded $stranded off_count $off_count cyclic [array size waiting] \
        asynchronous $asynchronous left $left
}

# Find the fewest steps from the sources to a target over the whole netlist
proc shortest_segment {lane source_kind target_kind} {
    global members kind_of lane_of
    set sources $members($source_kind,$lane)
    foreach id $sources {
        set seen($id) 1
    }
    set queue $sources
    set own ""
    set other ""
    set other_lane ""
    for {set steps 1} {[llength $queue] && $own eq ""} {incr steps} {
        set next {}
        foreach from $queue {
            foreach sink [register_sinks $from] {
                set to [lindex $sink 0]
                if {[info exists seen($to)]} continue
                set seen($to) 1
                if {[info exists kind_of($to)] && $kind_of($to) eq $source_kind} continue
                if {[info exists kind_of($to)] && $kind_of($to) eq $target_kind} {
                    if {$lane_of($to) eq $lane} {
                        set own $steps
                    } elseif {$other eq ""} {
                        set other $steps
                        set other_lane $lane_of($to)
                    }
                    continue
                }
                lappend next $to
            }
        }
        set queue $next
    }
    dict create own $own other $other other_lane $other_lane
}

# Check each lane in both directions
foreach lane $lanes {
    foreach {source target expected label} [list err start $return_steps return start err $forward_steps forward] {
        if {![llength $members($source,$lane)] || ![llength $members($target,$lane)]} continue
        set started [clock milliseconds]
        set result [trace_segment $lane $source $target $expected]
        set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        set name "lane $lane $label"
        set loop_counts [dict get $result loop]
        set macro_counts [dict get $result macro]
        set residues [dict get $result residues]
        set more [expr {[dict get $result beyond] ? " and longer" : ""}]
        say "lane $lane loop_$source -> loop_$target: step counts {$loop_counts}$more, through the row buffer\
{$macro_counts}, [dict get $result between] registers between ([dict get $result cyclic] on cycles),\
[dict get $result targets] targets reached, [dict get $result left] registers outside the lane not followed,\
$seconds s"
        set residue [expr {$expected % $loop_stages}]
        report "$name steps" [expr {$loop_counts eq [list $expected] && $more eq "" && $residues eq $residue}] \
            "paths in the lane outside the SRAM macros take {$loop_counts}$more steps, with residues {$residues}\
modulo $loop_stages, expected exactly $expected"
        set off_count [dict get $result off_count]
        report "$name sources" [expr {![llength $off_count]}] \
            "[llength $off_count] loop_$source registers have a shortest path other than $expected\
steps[expr {[llength $off_count] ? ": [first_of [lsort $off_count]]" : ""}]"
        if {[llength [dict get $result asynchronous]]} {
            report "$name clocking" 0 "a path enters an asynchronous pin:\
[first_of [lsort [dict get $result asynchronous]]]"
        }
        set shortest [shortest_segment $lane $source $target]
        set fewest [dict get $shortest own]
        report "$name shortest" [expr {$fewest ne "" && $fewest >= $expected}] \
            "the shortest path over the whole netlist has [expr {$fewest eq "" ? "no" : $fewest}] steps"
        if {[dict get $shortest other] ne "" && [dict get $shortest other] < $expected} {
            report "$name lanes" 0 "a path reaches loop_$target of lane [dict get $shortest other_lane] in\
[dict get $shortest other] steps"
        }

        # Hold every source in the loop
        set stranded [names_of [dict get $result stranded]]
        if {$source eq "err"} {
            report "$name reach" [expr {![llength $stranded]}] \
                "[llength $members(err,$lane)] loop_err registers, [llength $stranded] reach no loop_start\
register[expr {[llength $stranded] ? ": [first_of $stranded]" : ""}]"
        } else {
            # The NW sample feeds only the properties, so its registers reach no loop_err register.
            say "lane $lane: [llength $stranded] of [llength $members(start,$lane)] loop_start registers reach no\
loop_err register[expr {[llength $stranded] ? ", first [first_of $stranded]" : ""}]"
        }
    }
}
if {$combinational_loops} {
    report combinational 0 "$combinational_loops combinational loops met on the way"
}
foreach kind {err start} {
    foreach lane $lanes {
        foreach id $members($kind,$lane) {
            set loop_registers($id) 1
        }
    }
}
say "[array size loop_registers] registers on the loop in all lanes"

# Resolve the objects of an exception to the registers they cover
# A clock covers its registers. A pin, net or cell on the way covers the registers it reaches,
# which is wider than the exception itself, so a doubtful exception is refused.
proc clock_registers {clock} {
    global clock_memo
    set key [get_name $clock]
    if {![info exists clock_memo($key)]} {
        set clock_memo($key) [lmap inst [all_registers -clock $clock] {[sta::sta_to_db_inst $inst] getId}]
    }
    return $clock_memo($key)
}

proc covered_registers {objects side} {
    global is_register
    set found {}
    foreach object $objects {
        if {![regexp {_p_(\w+)$} $object -> type]} {
            set resolved [concat [get_clocks -quiet $object] [get_cells -quiet $object] [get_pins -quiet $object] \
                [get_ports -quiet $object]]
            if {$side eq "through"} {
                lappend resolved {*}[get_nets -quiet $object]
            }
            if {![llength $resolved]} {
                error "no object matches $object"
            }
            lappend found {*}[covered_registers $resolved $side]
            continue
        }
        switch -- $type {
            Clock {
                lappend found {*}[clock_registers $object]
            }
            Instance {
                set id [[sta::sta_to_db_inst $object] getId]
                if {[info exists is_register($id)]} {
                    lappend found $id
                } elseif {$side ne "from"} {
                    lappend found {*}[lmap sink [register_sinks $id] {lindex $sink 0}]
                }
            }
            Pin {
                set iterm [sta::sta_to_db_pin $object]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                set id [[$iterm getInst] getId]
                if {[info exists is_register($id)]} {
                    lappend found $id
                } elseif {$side ne "from"} {
                    lappend found {*}[lmap sink [register_sinks $id] {lindex $sink 0}]
                }
            }
            Net {
                set net [sta::sta_to_db_net $object]
                lappend found {*}[lmap sink [net_sinks [$net getId]] {lindex $sink 0}]
            }
            Port {
            }
            default {
                error "unknown object type $type"
            }
        }
    }
    lsort -unique $found
}

proc on_loop {ids} {
    global loop_registers
    foreach id $ids {
        if {[info exists loop_registers($id)]} {
            return 1
        }
    }
    return 0
}

# Record every timing exception while the constraints are read
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command $exception_commands {
    rename ::$command ::loop_original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::recorded_exceptions [list COMMAND $args]
        uplevel 1 [linsert $args 0 ::loop_original_COMMAND]
    }]
}

if {![llength $sdc_files]} {
    report exceptions 0 "no constraint file given"
}
foreach sdc_file $sdc_files {
    set recorded_exceptions {}
    array unset clock_memo
    read_sdc $sdc_file
    set touching 0
    foreach record $recorded_exceptions {
        lassign $record command arguments
        set from {}
        set to {}
        set through {}
        set has_from 0
        set has_to 0
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -- $word {
                -from - -rise_from - -fall_from {
                    set has_from 1
                    lappend from {*}[covered_registers [lindex $arguments [incr index]] from]
                }
                -to - -rise_to - -fall_to {
                    set has_to 1
                    lappend to {*}[covered_registers [lindex $arguments [incr index]] to]
                }
                -through - -rise_through - -fall_through {
                    lappend through [covered_registers [lindex $arguments [incr index]] through]
                }
                -comment {
                    incr index
                }
            }
        }
        set applies [expr {(!$has_from || [on_loop $from]) && (!$has_to || [on_loop $to])}]
        foreach group $through {
            if {![on_loop $group]} {
                set applies 0
            }
        }
        if {$applies} {
            incr touching
            set words [lmap word $arguments {expr {[regexp {_p_\w+$} $word] || [llength $word] > 1 ? "<objects>" : $word}}]
            report "[file tail $sdc_file] exception" 0 "$command $words covers loop registers"
        }
    }
    report "[file tail $sdc_file] exceptions" [expr {$touching == 0}] \
        "[llength $recorded_exceptions] read, $touching on the loop registers"
}

if {$failures} {
    say "$failures checks failed"
    exit 1
}
say "all checks passed"
