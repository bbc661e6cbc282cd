# Shared layout steps

# Read both corners' libraries
proc read_corners {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Hand the repairs' new cells inside a region to its group
# A new buffer joins no group, so the legaliser would push one that lands in a register-file fence
# or a predictor region out of it, up to the region's far edge.
proc join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "$joined cells joined a fence"
}

# Write the extracted wires and give them to both corners
# Straight after extraction a session with two corners timed both with far too little wire delay,
# so the wires go through a SPEF file to each corner.
proc read_extracted_corners {spef} {
    write_spef $spef
    read_scaled_corners $spef
}

# Extract the routed wires by OpenRCX and give them to both corners
# OpenRCX extracts the layout, written out as a DEF, in a session of its own; flow/extract.tcl
# says where its wires differ from the router's own extraction. Beside each SPEF file goes the
# sha256 of the DEF that it was extracted from. Where an earlier extraction is named as reuse and
# its DEF was byte for byte the one written now, its wires are copied instead: OpenRCX runs on one
# thread for about a minute, and the same DEF gives it the same wires (an ECO round that changed
# nothing, or the next stage reading the layout that the last one extracted).
proc extract_openrcx {spef {reuse ""}} {
    set def "[file rootname $spef]_extract.def"
    file delete -force $spef $spef.def-sha256 $def
    write_def $def
    set sum [lindex [exec sha256sum $def] 0]
    if {$reuse ne "" && [file exists $reuse] && [file exists $reuse.def-sha256]
            && [string trim [file_text $reuse.def-sha256]] eq $sum} {
        file copy -force $reuse $spef
        puts "extract: the layout is the one of $reuse, its wires copied to $spef"
    } else {
        extract_openrcx_def $def $spef
    }
    set stream [open $spef.def-sha256 w]
    puts $stream $sum
    close $stream
    file delete $def
    read_scaled_corners $spef
}

# Extract a DEF by OpenRCX into a SPEF file
proc extract_openrcx_def {def spef} {
    global threads
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction wrote no $spef"
    }
}

proc file_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Give nominal wires to both corners
# Sign-off takes the slow and fast corners' capacitance as the nominal extraction's scaled by
# rc_scale, so each corner reads a scaled copy. Both copies are written by one command, on as
# many processes as the session has threads, while the session waits.
proc read_scaled_corners {spef} {
    global rc_scale
    set triples {}
    foreach {corner factor} $rc_scale {
        lappend triples $factor $spef "[file rootname $spef]_$corner.spef"
    }
    puts [exec python3 scripts/scale_spef.py --jobs [thread_count] {*}$triples]
    foreach {corner factor} $rc_scale {
        read_spef -corner $corner "[file rootname $spef]_$corner.spef"
    }
}

# Record every cell's place and every signal net's connections
proc layout_state {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
    }
    list $cells $nets
}

# Take the wires off every net whose cells or pins changed since layout_state
# Returns the number of nets touched and the number of them that had wires.
proc unwire_changed {before} {
    lassign $before cells_before nets_before
    lassign [layout_state] cells_after nets_after
    set block [ord::get_db_block]
    set touched [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    dict for {name state} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
            dict set touched $name 1
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    list [dict size $touched] $rewired
}

# Take a clock pin's latency midway between its early and late arrival
proc mid_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# List the cells that are new or have another master since layout_state
proc changed_cells {before} {
    lassign $before cells_before
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}
