# Register-file read paths on sign-off's wires

source flow/settings.tcl

proc say {text} {
    puts "regfile_read_paths: $text"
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

# Take the inputs
set def_file [need_file layout [setting READ_PATH_DEF $build_dir/final/wpe.def]]
set spef_file [need_file "parasitics, READ_PATH_SPEF" [setting READ_PATH_SPEF ""]]
set sdc_file [need_file constraints [setting READ_PATH_SDC $func_sdc]]

# Take the libraries from sign-off's own slow functional session
# Files inside sign-off's output folder are taken from the folder that holds the session now, since
# that folder can have moved since sign-off ran, or be reached through a link.
set session_file [need_file "sign-off's timing session, READ_PATH_SESSION" [setting READ_PATH_SESSION ""]]
set stream [open $session_file]
set session [read $stream]
close $stream
if {![regexp -line {^set ::so::here "([^"$\[\]\\]+)"$} $session -> session_dir]} {
    quit_with "no session folder (set ::so::here) in $session_file"
}
if {[lrange [file split $session_dir] end-2 end] ne {timing func slow_1p08V_125C}} {
    quit_with "$session_file is the session of $session_dir, not of timing/func/slow_1p08V_125C"
}
if {![regexp -line {^set ::so::libs \[list ([^$\[\]\\]*)\]$} $session -> listed] ||
        ![string is list $listed] || ![llength $listed]} {
    quit_with "no library list (set ::so::libs \[list ...\]) in $session_file"
}
set signoff_then [file dirname [file dirname [file dirname $session_dir]]]
set signoff_now [file dirname [file dirname [file dirname [file dirname $session_file]]]]
set lib_files {}
foreach lib $listed {
    if {[string first $signoff_then/ $lib] == 0} {
        set lib $signoff_now[string range $lib [string length $signoff_then] end]
    }
    lappend lib_files [need_file library $lib]
}

say "layout $def_file"
say "parasitics $spef_file"
say "constraints $sdc_file, with the clock tree taken as built"
say "libraries of sign-off's session [spelled $session_file]"
foreach lib $lib_files {
    say "library [spelled $lib]"
}

# Read the kit, the layout and the libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_def $def_file

# Record every timing exception while the constraints are read
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set recorded {}
foreach command $exception_commands {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::recorded [list COMMAND $args]
        uplevel 1 [linsert $args 0 ::recorded_COMMAND]
    }]
}

# Read the parasitics before and after the constraints
# The port budgets of the constraints take the clock arrival from the extracted tree, so the
# parasitics must be there first, and reading them again afterwards drops the reduced net models
# that the arrival queries leave behind.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
say "[llength $recorded] exceptions read from $sdc_file"

# Report the design's worst slack for reference
set worst [sta::worst_slack_cmd max]
say [format "worst setup slack of the design %+.3f ns" [expr {$worst * 1e9}]]

# Collect each lane's register file
# The register file is every cell matching the register-file pattern. Its fence also holds the
# buffers and clock gate copies that the repairs placed inside it, some of them on nets that only
# cross the fence, so those count as part of the register file only on the way out of it.
set lanes {}
foreach cell [get_cells -hierarchical $regfile_pattern] {
    set name [get_full_name $cell]
    if {![regexp {g_lane\[([0-9]+)\]} $name -> lane]} {
        quit_with "register-file cell $name belongs to no lane"
    }
    dict set named($lane) [[sta::sta_to_db_inst $cell] getName] 1
    lappend regfile_cells($lane) $cell
    if {$lane ni $lanes} {
        lappend lanes $lane
    }
}
set lanes [lsort -integer $lanes]
if {![llength $lanes]} {
    quit_with "no cell matches $regfile_pattern"
}
set block [ord::get_db_block]
foreach lane $lanes {
    set region [$block findRegion regfile_lane$lane]
    if {$region eq "NULL"} {
        quit_with "the layout has no fence regfile_lane$lane"
    }
    set fenced($lane) [dict create]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict set fenced($lane) [$inst getName] 1
        }
    }
}

proc db_name {instance} {
    [sta::sta_to_db_inst $instance] getName
}

proc output_pins {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "output" && [$pin net] ne "NULL"} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# Find the read ports, where read data leave the fence
# A read port is an output of a register-file cell whose net reaches a cell outside the fence,
# directly or through buffers inside it. The register file's clock gates are left out: their
# outputs carry the gated clock, and the ECO's clock buffers on them can stand outside the fence.
foreach lane $lanes {
    set read_pins($lane) {}
    set outside_loads($lane) [dict create]
    foreach cell $regfile_cells($lane) {
        if {[get_property $cell ref_name] eq $clock_gate_cell} {
            continue
        }
        foreach pin [output_pins $cell] {
            set leaves 0
            set work [list [$pin net]]
            set seen [dict create]
            while {[llength $work]} {
                set net [lindex $work end]
                set work [lrange $work 0 end-1]
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                foreach load [get_pins -quiet -of_objects $net] {
                    if {[sta::pin_direction $load] ne "input"} {
                        continue
                    }
                    set name [db_name [$load instance]]
                    if {[dict exists $named($lane) $name]} {
                        continue
                    }
                    if {[dict exists $fenced($lane) $name]} {
                        foreach next [output_pins [$load instance]] {
                            lappend work [$next net]
                        }
                        continue
                    }
                    dict set outside_loads($lane) $load 1
                    set leaves 1
                }
            }
            if {$leaves} {
                lappend read_pins($lane) $pin
            }
        }
    }
}

# Resolve the objects of an exception to pin names and clock names
proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {_p_(\w+)$} $object -> type]} {
            switch -- $type {
                Clock {
                    lappend names clock:[get_name $object]
                }
                Port - Pin {
                    lappend names pin:[get_full_name $object]
                }
                Instance {
                    foreach pin [get_pins -of_objects $object] {
                        lappend names pin:[get_full_name $pin]
                    }
                }
                Net {
                    foreach pin [get_pins -of_objects $object] {
                        lappend names pin:[get_full_name $pin]
                    }
                }
                default {
                    quit_with "exception object of unknown type $type"
                }
            }
            continue
        }
        set found 0
        foreach clock [get_clocks -quiet $object] {
            lappend names clock:[get_name $clock]
            incr found
        }
        foreach pin [concat [get_ports -quiet $object] [get_pins -quiet $object]] {
            lappend names pin:[get_full_name $pin]
            incr found
        }
        foreach cell [get_cells -quiet $object] {
            foreach pin [get_pins -of_objects $cell] {
                lappend names pin:[get_full_name $pin]
            }
            incr found
        }
        if {!$found} {
            quit_with "exception object $object matches nothing"
        }
    }
    return $names
}

proc clocks_of {pins} {
    global register_clocks
    set clocks {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            return [lmap clock [all_clocks] {get_name $clock}]
        }
        set instance [get_full_name [$pin instance]]
        if {[info exists register_clocks($instance)]} {
            lappend clocks {*}$register_clocks($instance)
        }
    }
    lsort -unique $clocks
}

proc any_in {names set_name} {
    upvar 1 $set_name members
    foreach name $names {
        if {[dict exists $members $name]} {
            return 1
        }
    }
    return 0
}

foreach clock_pin [all_registers -clock_pins] {
    set register_clocks([get_full_name [$clock_pin instance]]) \
        [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
}

# Report each lane's worst read path and the exceptions on its paths
# An exception covers the read paths when its start objects meet their launch registers or clocks,
# its end objects their capture registers or clocks, and its through objects their cone. Meeting
# the cone is wider than lying on a path, so the test can only refuse too much.
foreach lane $lanes {
    if {![llength $read_pins($lane)]} {
        quit_with "lane $lane: no register-file output leaves the fence"
    }
    set loads [dict keys $outside_loads($lane)]
    say "lane $lane: [llength $regfile_cells($lane)] register-file cells, [llength $read_pins($lane)] read ports,\
[llength $loads] loads outside the fence"
    say "lane $lane: worst path begin"
    report_checks -path_delay max -through $read_pins($lane) -through $loads -format full \
        -fields {slew cap fanout} -digits 3
    say "lane $lane: worst path end"

    set starts [get_fanin -to $read_pins($lane) -startpoints_only -flat]
    set ends [get_fanout -from $loads -endpoints_only -flat]
    set start_names [dict create]
    set end_names [dict create]
    set cone [dict create]
    foreach pin $starts {
        dict set start_names pin:[get_full_name $pin] 1
    }
    foreach pin $ends {
        dict set end_names pin:[get_full_name $pin] 1
    }
    foreach clock [clocks_of $starts] {
        dict set start_names clock:$clock 1
    }
    foreach clock [clocks_of $ends] {
        dict set end_names clock:$clock 1
    }
    foreach pin [concat [get_fanin -to $read_pins($lane) -flat] [get_fanout -from $loads -flat]] {
        dict set cone pin:[get_full_name $pin] 1
    }

    set covering {}
    set kinds {}
    foreach record $recorded {
        lassign $record command arguments
        dict incr kinds $command
        set applies 1
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {$word eq "-comment"} {
                incr index
                continue
            }
            set side [switch -- $word {
                -from - -rise_from - -fall_from {list start_names}
                -to - -rise_to - -fall_to {list end_names}
                -through - -rise_through - -fall_through {list cone}
                default {list}
            }]
            if {$side ne "" && ![any_in [object_names [lindex $arguments [incr index]]] $side]} {
                set applies 0
            }
        }
        if {$applies} {
            lappend covering "$command [lmap word $arguments {expr {[regexp {_p_\w+$} $word] ? "<objects>" : $word}}]"
        }
    }
    set summary {}
    dict for {command count} $kinds {
        lappend summary "$count $command"
    }
    set summary [join $summary ", "]
    say "lane $lane: [llength $starts] launch points, [llength $ends] capture points of the read paths"
    if {[llength $covering]} {
        foreach line $covering {
            say "lane $lane: exception on the read paths: $line"
        }
        quit_with "lane $lane: [llength $covering] of [llength $recorded] exceptions cover read paths"
    }
    say "lane $lane: no exception covers the read paths, 0 of [llength $recorded] exceptions ($summary)"
}
say "done"
