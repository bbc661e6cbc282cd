# Clock insertion and skew report

source flow/settings.tcl
set def_file $final_layout/wpe.def
if {[info exists ::env(CLOCK_REPORT_DEF)]} {
    set def_file $::env(CLOCK_REPORT_DEF)
}
set insertion_limit 3.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
set skew_limit 0.6
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set spef_file $build_dir/reports/clock_report.spef
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    set spef_file $::env(CLOCK_REPORT_SPEF)
}
set estimate [expr {[info exists ::env(CLOCK_REPORT_ESTIMATE)] && $::env(CLOCK_REPORT_ESTIMATE)}]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Time one mode at one corner
# Each mode and corner runs in a session of its own, started by the first session below, so that
# neither the constraints nor the libraries of another one mix in.
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
    set mode $::env(CLOCK_REPORT_MODE)
    set corner $::env(CLOCK_REPORT_CORNER)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc [set ${mode}_sdc]
    if {$estimate} {
        source $layer_rc
        estimate_parasitics -placement
    } else {
        read_spef "[file rootname $spef_file]_$corner.spef"
    }
    report_worst_slack -max > /dev/null

    set failures 0
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set sinks [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
        set times {}
        set srams 0
        set missing 0

        # Take each pin's latency midway between its early and late arrival
        # The 5% derates of the constraints apply to the clock paths too, and sign-off takes a
        # register's latency midway between them, so the limits are held to that figure. The
        # latest late arrival is printed beside it.
        foreach pin $sinks {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                incr srams
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
                incr missing
                continue
            }
            lappend times [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $late]
        }

        # Hold the latest latency and the spread to the limits
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] earliest earliest_pin
        lassign [lindex $times end] latest latest_pin
        set latest_late [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
        set skew [expr {$latest - $earliest}]
        puts [format "clock_report: %s %s %s: %d sinks, %d of them SRAM pins, %d without a clock" \
            $mode $corner $clock [llength $sinks] $srams $missing]
        puts [format "clock_report: %s %s %s: earliest %.3f ns at %s" $mode $corner $clock $earliest $earliest_pin]
        puts [format "clock_report: %s %s %s: latest %.3f ns at %s, latest late arrival %.3f ns" \
            $mode $corner $clock $latest $latest_pin $latest_late]
        foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
            set verdict [expr {$value <= $limit && $missing == 0 ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} {
                incr failures
            }
            puts [format "clock_report: %-4s %s %s %s %s: %.3f ns, limit %.3f ns" \
                $verdict $mode $corner $clock $name $value $limit]
        }
    }
    exit [expr {$failures ? 1 : 0}]
}

# Check that every clock net is routed
read_def $def_file
puts "clock_report: $def_file"
set failures 0
if {$estimate} {
    puts "clock_report: wires estimated from the placement, routing not checked"
} else {
    set block [ord::get_db_block]
    set clock_nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        incr clock_nets
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        incr failures
        puts "clock_report: FAIL routing: [llength $unrouted] of $clock_nets clock nets without wires, such as [lrange $unrouted 0 4]"
    } else {
        puts "clock_report: pass routing: $clock_nets clock nets, all with wires"
    }

    # Extract the routed wires once for every session, unless the flow's extraction is given
    if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
        puts "clock_report: wires from $spef_file"
    } else {
        file mkdir [file dirname $spef_file]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $spef_file
        puts "clock_report: wrote $spef_file"
        foreach {corner factor} $rc_scale {
            puts [exec python3 scripts/scale_spef.py $factor $spef_file "[file rootname $spef_file]_$corner.spef"]
        }
    }
}

# Measure every mode at both corners
# The four sessions run side by side, each on its share of the threads, and their lines are printed
# in the order of the loop below. A session that fails, or whose exit status can't be read, counts
# as a failure.
set sessions {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set ::env(CLOCK_REPORT_MODE) $mode
        set ::env(CLOCK_REPORT_CORNER) $corner
        set session_threads [expr {max(1, $threads / 4)}]
        lappend sessions [open [list | openroad -no_init -no_splash -threads $session_threads -exit [info script] 2>@ stderr] r]
    }
}
unset ::env(CLOCK_REPORT_MODE) ::env(CLOCK_REPORT_CORNER)

# Take each session's output as it comes, so that none waits on a full pipe
proc collect {session} {
    global output running failures
    append output($session) [read $session]
    if {[eof $session]} {
        fconfigure $session -blocking 1
        if {[catch {close $session}]} {
            incr failures
        }
        incr running -1
    }
}
set running [llength $sessions]
foreach session $sessions {
    set output($session) ""
    fconfigure $session -blocking 0
    fileevent $session readable [list collect $session]
}
while {$running > 0} {
    vwait running
}
foreach session $sessions {
    set lines [lsearch -all -inline -glob [split $output($session) "\n"] "clock_report:*"]
    if {![llength $lines]} {
        incr failures
    }
    puts [join $lines "\n"]
}

if {$failures} {
    puts "clock_report: $failures sessions or checks failed"
    exit 1
}
puts "clock_report: all clocks within the limits"
