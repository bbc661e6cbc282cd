# Final layout timing on either cell release

source flow/settings.tcl

proc say {text} {
    puts "kit_release_timing: $text"
}

proc quit_with {text} {
    say "FAIL  $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {what path} {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        quit_with "missing $what ($path)"
    }
    return $path
}

# Spell a path by the kit's or the platform's root, or relative to the checkout
# The longer root is tried first, in case one root lies inside the other.
proc spelled {path} {
    set roots {}
    foreach name {PDK_ROOT FLOW_HOME} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            set prefix [string trimright $::env($name) /]
            lappend roots [list [string length $prefix] $name $prefix]
        }
    }
    foreach root [lsort -decreasing -integer -index 0 $roots] {
        lassign $root length name prefix
        if {[string first $prefix/ $path] == 0} {
            return "\$$name[string range $path $length end]"
        }
    }
    if {[string first [pwd]/ $path] == 0} {
        return [string range $path [string length [pwd]/] end]
    }
    return $path
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Read the release from a cell library's header
proc cell_release {path} {
    set stream [open $path]
    set head [read $stream 4096]
    close $stream
    if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> found]} {
        quit_with "no revision in the header of $path"
    }
    return $found
}

# Run a step, and stop on its error
proc step {what script} {
    if {[catch {uplevel #0 $script} message]} {
        quit_with "$what: $message"
    }
}

# Take the inputs
set corner [setting KIT_TIMING_CORNER ""]
set mode [setting KIT_TIMING_MODE ""]
set release [setting KIT_TIMING_RELEASE ""]
if {$corner ni {slow fast}} {
    quit_with "KIT_TIMING_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    quit_with "KIT_TIMING_MODE must be func or shift, not '$mode'"
}
if {$release ni {0.1.3 0.1.4}} {
    quit_with "KIT_TIMING_RELEASE must be 0.1.3 or 0.1.4, not '$release'"
}
set layout_dir [setting KIT_TIMING_LAYOUT $final_layout]
set spef_dir [setting KIT_TIMING_SPEF_DIR build/signoff/wpe/parasitics]
set out_dir [setting KIT_TIMING_OUT build/kit_timing/$corner-$mode-$release]
set netlist_file [need_file netlist $layout_dir/wpe.v]
set sdc_file [need_file constraints [setting KIT_TIMING_SDC [set ${mode}_sdc]]]

# Take the layout steps' libraries, swapping in the kit's standard cells for 0.1.4
set lib_files [set ${corner}_libs]
set platform_cells [lindex $lib_files 0]
if {![regexp {^sg13g2_stdcell_(.+)\.lib$} [file tail $platform_cells] -> corner_name]} {
    quit_with "the first library of ${corner}_libs in flow/settings.tcl is not the standard cells: $platform_cells"
}
if {$release eq "0.1.4"} {
    lset lib_files 0 $kit/sg13g2_stdcell/lib/[file tail $platform_cells]
}
foreach lib $lib_files {
    need_file library $lib
}
set cells_found [cell_release [lindex $lib_files 0]]
if {$cells_found ne $release} {
    quit_with "[lindex $lib_files 0] is release $cells_found, not $release"
}
set spef_file [need_file parasitics [setting KIT_TIMING_SPEF $spef_dir/$corner_name.spef]]
file mkdir $out_dir

say "corner $corner ($corner_name), mode $mode, standard cells $release"
say "netlist $netlist_file"
say "parasitics $spef_file"
say "constraints $sdc_file"
foreach lib $lib_files {
    say "library [spelled $lib]"
}

# Read the libraries and the netlist
# Message 1212 is silenced because sign-off's own sessions silence it.
suppress_msg 1212
foreach lib $lib_files {
    step "cannot read library $lib" [list read_liberty $lib]
}
if {[llength [get_libs -quiet *]] != [llength $lib_files]} {
    quit_with "[llength [get_libs -quiet *]] libraries were read from [llength $lib_files] files"
}
step "cannot read netlist $netlist_file" [list read_verilog $netlist_file]
step "cannot link $design_top" [list link_design $design_top]

# Read parasitics under the file's own path divider
proc read_parasitics {path} {
    set stream [open $path]
    set divider ""
    for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
            break
        }
    }
    close $stream
    if {$divider eq ""} {
        quit_with "no *DIVIDER in the header of $path"
    }
    sta::set_path_divider $divider
    step "cannot read parasitics $path" [list read_spef $path]
    sta::set_path_divider /
}
read_parasitics $spef_file

# Read the constraints with the tree taken as built and sign-off's mode variables set
# The port budgets take the clock arrival from the parasitics, so those must be read first.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
# Give the sign-off helper the SRAM masters once the constraints have sourced it
# The helper leaves the SRAMs out of the clock sinks whose mean arrival places the port budgets. It finds
# them among the database's block masters, which an OpenSTA session lacks, and would count them otherwise.
proc helper_read {command code result op} {
    if {[info procs ::clock_arrival::macros] ne "" && [info body ::clock_arrival::macros] ne $::macro_body} {
        proc ::clock_arrival::macros {} $::macro_body
        incr ::helper_count
    }
}
set macro_body [list return [list $row_buffer_master $histogram_master]]
set helper_count 0
trace add execution source leave helper_read
# Count the warnings while the constraints are read, since each means a constraint that did not take
rename ::sta::sta_warn ::sta::real_sta_warn
set sdc_warnings {}
proc ::sta::sta_warn {number text} {
    lappend ::sdc_warnings "$number $text"
    ::sta::real_sta_warn $number $text
}
step "cannot read constraints $sdc_file" [list source $sdc_file]
rename ::sta::sta_warn {}
rename ::sta::real_sta_warn ::sta::sta_warn
trace remove execution source leave helper_read
if {[llength $sdc_warnings]} {
    quit_with "[llength $sdc_warnings] warnings while reading $sdc_file, the first: [lindex $sdc_warnings 0]"
}
if {$helper_count != 1} {
    quit_with "the constraints read the sign-off helper $helper_count times, not once"
}
# Propagate every real clock, and time on-chip variation with recovery, removal and gated-clock checks
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# This drops the reduced net models that the port budgets' arrival queries leave behind, as sign-off does.
read_parasitics $spef_file

# Count the loads on a driver's net
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            quit_with "report_parasitic_annotation names $name, which is no pin or port"
        }
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other eq $pin} {
            continue
        }
        set direction [sta::pin_direction $other]
        if {[$other is_top_level_port] ? $direction in {output bidirect} : $direction in {input bidirect}} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Check that every driver with a load has parasitics
# The drivers without any are the unread inputs and unused SRAM outputs, whose nets have no wires.
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found {}
set named {}
set kind ""
foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set found $kind $count
        dict set named $kind {}
    } elseif {$line ne ""} {
        if {$kind eq ""} {
            quit_with "cannot read report_parasitic_annotation: $line"
        }
        dict lappend named $kind [string map {\\ {}} $line]
    }
}
if {[lsort [dict keys $found]] ne {{partially unannotated} unannotated}} {
    quit_with "cannot read report_parasitic_annotation: [join $annotation { / }]"
}
dict for {kind count} $found {
    if {$count != [llength [dict get $named $kind]]} {
        quit_with "report_parasitic_annotation counts $count $kind drivers and names [llength [dict get $named $kind]]"
    }
}
if {[dict get $found {partially unannotated}]} {
    quit_with "[dict get $found {partially unannotated}] drivers carry part of their parasitics from $spef_file"
}
set loaded 0
foreach name [dict get $named unannotated] {
    if {[load_count $name] && [incr loaded] <= 10} {
        say "unannotated driver with loads: $name"
    }
}
if {$loaded} {
    quit_with "$loaded drivers with loads carry no parasitics from $spef_file"
}
say "parasitics on every driver with a load ([dict get $found unannotated] drivers without loads have none)"

# Report the port budgets' reference pins and write the constraints as held
foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "reference $key"
}
if {![llength [array names ::clock_arrival::chosen]]} {
    quit_with "the constraints chose no reference pin for the port budgets"
}
step "cannot write the constraints" [list write_sdc -no_timestamp -digits 6 $out_dir/effective.sdc]

# Collect the failing endpoints, each once at its worst path over the path groups
proc failing {side} {
    set worst {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0.0] {
        set slack [$end slack]
        if {$slack >= 0} {
            continue
        }
        set pin [get_full_name [$end pin]]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    return $worst
}

# Find the worst path from or to a set of pins
proc worst_through {side key pins} {
    set ends [sta::find_timing_paths -path_delay $side {*}[list $key $pins] -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
}

# Report each check's figures, worst paths, failures and port paths
set listed_failures 20
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side check} {max setup min hold} {
    set wns [sta::worst_slack_cmd $side]
    set failed [failing $side]
    set tns 0.0
    foreach worst [dict values $failed] {
        set tns [expr {$tns + [lindex $worst 0]}]
    }
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        quit_with "no $check path"
    }
    set end [lindex $ends 0]
    if {abs([$end slack] - $wns) > 1e-15} {
        quit_with "the worst $check path's slack [ns [$end slack]] is not the worst slack [ns $wns]"
    }
    say "$check wns [ns $wns] tns [ns $tns] failing [dict size $failed]"
    say "$check worst start [get_full_name [get_property $end startpoint]]"
    say "$check worst end [get_full_name [$end pin]]"
    say "$check worst check [$end check_role][expr {[$end is_path_delay] ? ", path delay" : ""}]"
    if {[dict size $failed] <= $listed_failures} {
        foreach {pin worst} [lsort -stride 2 -index {1 0} -real $failed] {
            say "$check failing [ns [lindex $worst 0]] [lindex $worst 1] $pin"
        }
    }
    foreach {kind key pins} [list input -from $inputs output -to $outputs] {
        set worst [worst_through $side $key $pins]
        if {![llength $worst]} {
            quit_with "no $check path from or to an $kind port"
        }
        say "$check $kind port worst [ns [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]"
    }
    set worst [worst_through $side -to [get_pins -hierarchical */GATE]]
    if {![llength $worst]} {
        quit_with "no $check path to a clock gate's enable"
    }
    say "$check clock-gate enable worst [ns [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]"
    step "cannot write the $check reports" [list report_checks -path_delay $side -group_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/${check}_worst.rpt]
    step "cannot write the $check reports" [list report_checks -path_delay $side -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/$check.rpt]
    foreach report [list $out_dir/${check}_worst.rpt $out_dir/$check.rpt] {
        need_file "$check report" $report
    }
}

# Check slew and capacitance against the limits of the cells and of the constraints
# Both figures are in the command units set above (ns and fF).
if {[setting KIT_TIMING_ELECTRICAL 0]} {
    step "cannot write the electrical report" [list report_check_types -max_slew -max_capacitance -digits 4 \
        > $out_dir/electrical_worst.rpt]
    step "cannot write the electrical report" [list report_check_types -max_slew -max_capacitance -violators \
        -max_count 1000 -digits 4 > $out_dir/electrical.rpt]
    need_file "electrical report" $out_dir/electrical_worst.rpt
    foreach kind {slew capacitance} {
        set count [sta::max_${kind}_violation_count]
        set slack [sta::max_${kind}_check_slack]
        set limit [sta::max_${kind}_check_limit]
        say [format "%s violations %d worst slack %.4f limit %.4f" $kind $count $slack $limit]
    }
}
say "reports in $out_dir"
say "done"
