# ECO 1 layout check
#
# Times one mode at every layout corner on the final wires and, in the functional mode, counts
# signal nets without wires and the router's DRC violations. Fails on any negative slack, unrouted
# net or violation.
#
#   CHECK_MODE          func or shift
#   CHECK_SDC           constraints to time (default: the mode's own)
#   CHECK_DRC_REPORTS   router DRC reports of the ECO's routes
#   CHECK_DIR           folder for the check's reports

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
set final_dir $build_dir/final
set failures {}

set mode $::env(CHECK_MODE)
read_corners
read_db $final_dir/wpe.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set ${mode}_sdc]}]
foreach corner $timed_corners {
    read_spef -corner $corner $final_dir/wpe_[dict get $corner_wires $corner].spef
}

# Time the mode at every corner
foreach corner $timed_corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
        if {$path eq ""} {
            lappend failures "no $delay path at $corner"
            continue
        }
        set slack [get_property $path slack]
        puts [format "check_layout: %s %s %s worst slack %.3f ns, at %s" $mode $corner $delay $slack \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            lappend failures [format "%s %s %s slack %.3f ns" $mode $corner $delay $slack]
        }
    }
}

# Report the worst paths through the ECO's cells
set start_list $build_dir/eco/start_cells.txt
if {[info exists ::env(CHECK_START_CELLS)]} {
    set start_list $::env(CHECK_START_CELLS)
}
set start_cells [dict create]
foreach name [split [string trim [file_text $start_list]] \n] {
    dict set start_cells $name 1
}
set eco_insts [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $start_cells [$inst getName]] ? [continue] : [sta::db_inst_to_sta $inst]}
}]
puts "check_layout: [llength $eco_insts] ECO cells"
set eco_pins [get_pins -of_objects $eco_insts]
foreach corner $timed_corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through $eco_pins -path_delay $delay -corner $corner -sort_by_slack] 0]
        if {$path ne ""} {
            puts [format "check_layout: %s %s %s worst path through an ECO cell %.3f ns, from %s to %s" $mode $corner $delay \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

if {$mode eq "func"} {

    # Count unrouted signal nets
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} {
                puts "check_layout: [$net getName] has no wires"
            }
        }
    }
    puts "check_layout: $unrouted unrouted nets"
    if {$unrouted} {
        lappend failures "$unrouted unrouted nets"
    }

    # Count nets whose wires miss a pin
    # Extraction gives such a net only part of its parasitics, and the timer reports its driver.
    set annotation $::env(CHECK_DIR)/annotation_[dict get $corner_wires slow].txt
    report_parasitic_annotation > $annotation
    if {![regexp {Found (\d+) partially unannotated drivers} [file_text $annotation] -> partial]} {
        lappend failures "no count of partially annotated drivers in $annotation"
    } else {
        puts "check_layout: $partial drivers with partial parasitics"
        if {$partial} {
            lappend failures "$partial nets with partial parasitics"
        }
    }

    # Count the router's DRC violations
    foreach report [split $::env(CHECK_DRC_REPORTS)] {
        if {![file exists $report]} {
            lappend failures "no report $report"
            continue
        }
        set count [regexp -all -line {^\s*violation type:} [file_text $report]]
        puts "check_layout: $count violations in $report"
        if {$count} {
            lappend failures "$count router DRC violations in $report"
        }
    }
}

if {[llength $failures]} {
    puts "check_layout: FAIL [join $failures {, }]"
    exit 1
}
puts "check_layout: PASS"
