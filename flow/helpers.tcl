# Shared layout steps

# Read the corners' libraries
# The layout steps time the slow corner on both releases of the standard cells, and so repair for
# the worse of the two. Sessions that write views or budgets name the corners that they need.
proc read_corners {{corners {slow slow_kit fast}}} {
    set ::timed_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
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

# Give nominal wires to every corner
# Sign-off takes the slow and fast corners' capacitance as the nominal extraction's scaled by
# rc_scale, so each corner reads a scaled copy. Both copies are written by one command, on as
# many processes as the session has threads, while the session waits. The kit's release of the
# slow corner reads the slow copy.
proc read_scaled_corners {spef} {
    global rc_scale corner_wires timed_corners
    set triples {}
    foreach {corner factor} $rc_scale {
        lappend triples $factor $spef "[file rootname $spef]_$corner.spef"
    }
    puts [exec python3 scripts/scale_spef.py --jobs [thread_count] {*}$triples]
    foreach corner $timed_corners {
        read_spef -corner $corner "[file rootname $spef]_[dict get $corner_wires $corner].spef"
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

# Buffer trees by location

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items into clusters of nearby pins
# Each cut halves the cluster count along the wider side, so clusters end with at most size items.
proc cluster {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set groups [expr {($count + $size - 1) / $size}]
    set left [expr {round(double($count) * ($groups / 2) / $groups)}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $wide $items]
    concat [cluster [lrange $sorted 0 $left-1] $size] [cluster [lrange $sorted $left end] $size]
}

# Place a new cell and drive a net from it
proc place_cell {master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# Put a cell at the middle of a group and drive the group from it
proc drive_group {group master name input output} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set cell [place_cell [$master getName] $name $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm $output] connect $net
    foreach item $group {
        [lindex $item 0] connect $net
    }
    list [$cell findITerm $input] $x $y
}

# Cluster items level by level until at most a fanout's worth is left
proc build_levels {items prefix} {
    global clock_fanout tree_leaf_buffer tree_buffer
    set level 0
    while {[llength $items] > $clock_fanout} {
        set master [[ord::get_db] findMaster [expr {$level ? $tree_buffer : $tree_leaf_buffer}]]
        set index 0
        set items [lmap group [cluster $items $clock_fanout] {
            drive_group $group $master "${prefix}_${level}_[incr index]" A X
        }]
        incr level
    }
    return $items
}

# Index of the region box that holds a point, or -1
proc region_box {x y} {
    set index 0
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $index
            }
            incr index
        }
    }
    return -1
}

# Count the loads below a net through its repeaters
proc cone_loads {root} {
    set loads 0
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
                lappend work [output_net $inst]
            } else {
                incr loads
            }
        }
    }
    return $loads
}

# Take down the repeaters below a net and return its loads with their polarity
proc take_down_cone {root} {
    set sinks {}
    set old_repeaters {}
    set work [list [list $root 0]]
    while {[llength $work]} {
        lassign [lindex $work 0] net inverted
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
                set flip [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
                lappend old_repeaters $inst
                lappend work [list [output_net $inst] [expr {$inverted ^ $flip}]]
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach inst $old_repeaters {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    list $sinks [llength $old_repeaters]
}

# Rebuild a wide net as a buffer tree by location
# The placement repair buffers such nets as long chains of buffers and inverter pairs, up to 40
# stages deep on the reset, so the cone below the net's driver is taken down and its loads are
# clustered afresh, eight at a time. Loads that the cone inverted get a tree behind an inverter.
# With by_box set, the loads in each region box, and those outside every box, get a branch of their
# own, so that no net of the tree crosses between the boxes of a fence.
proc build_buffer_tree {root prefix {by_box 0}} {
    global tree_buffer tree_root_buffer tree_branch_buffer
    lassign [take_down_cone $root] sinks taken_down
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink iterm inverted
        set item [concat [list $iterm] [pin_location $iterm]]
        set box [expr {$by_box ? [region_box {*}[lrange $item 1 2]] : "all"}]
        dict lappend groups [list $inverted $box] $item
    }
    set top {}
    set inverted_count 0
    foreach key [lsort [dict keys $groups]] {
        lassign $key inverted box
        set items [dict get $groups $key]
        set name [expr {$by_box ? "${prefix}_box[string map {- x} $box]" : $prefix}]
        if {$inverted} {
            incr inverted_count [llength $items]
            set master [expr {$by_box ? $tree_branch_buffer : $tree_buffer}]
            set inverter [[ord::get_db] findMaster [string map {buf inv} $master]]
            lappend top [drive_group [build_levels $items ${name}_inverted] $inverter ${name}_invert A Y]
        } elseif {$by_box} {
            set branch [[ord::get_db] findMaster $tree_branch_buffer]
            lappend top [drive_group [build_levels $items $name] $branch ${name}_branch A X]
        } else {
            lappend top {*}[build_levels $items $name]
        }
    }
    set top [build_levels $top ${prefix}_top]
    set root_buffer [drive_group $top [[ord::get_db] findMaster $tree_root_buffer] ${prefix}_root A X]
    set leads [lead_to_root $root $root_buffer $prefix]

    # Keep the repairs off the tree
    # The placement repair would cut its long upper nets into chains again, against crosstalk on the
    # reset pins that no limit asks about, so the tree's own nets are held.
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match "${prefix}_*" [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
            incr held
        }
    }
    puts "tree: [$root getName] rebuilt, $taken_down repeaters taken down,\
        [expr {[llength $sinks] - $inverted_count}] loads and $inverted_count inverted loads,\
        [dict size $groups] branches, $leads repeaters to the root, $held nets held"
}

# Drive a tree's root from its net through a repeated wire
# A root at the middle of its loads can stand a long way from the net's driver, and the placement
# repair cut that wire into chains of up to 24 small buffers. Repeaters at even steps along the
# wire, the first beside the driver, take their place. Returns the number of repeaters.
proc lead_to_root {root root_buffer prefix} {
    global tree_lead_buffer tree_lead_spacing
    lassign $root_buffer input x1 y1
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
        $input connect $root
        return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_location $driver] x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(round($length / ($tree_lead_spacing * double($dbu))))}]
    set net $root
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        set step_x [expr {min($along, abs($x1 - $x0))}]
        set x [expr {round($x0 + ($x1 >= $x0 ? $step_x : -$step_x))}]
        set step_y [expr {$along - $step_x}]
        set y [expr {round($y0 + ($y1 >= $y0 ? $step_y : -$step_y))}]
        set name ${prefix}_lead_[expr {$stage + 1}]
        set cell [place_cell $tree_lead_buffer $name $x $y]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        [$cell findITerm X] connect $net
    }
    $input connect $net
    return $stages
}
