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
# says where its wires differ from the router's own extraction.
proc extract_openrcx {spef} {
    global threads
    set def "[file rootname $spef]_extract.def"
    file delete -force $spef $def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction wrote no $spef"
    }
    file delete $def
    read_scaled_corners $spef
}

# Give nominal wires to both corners
# Sign-off takes the slow and fast corners' capacitance as the nominal extraction's scaled by
# rc_scale, so each corner reads a scaled copy.
proc read_scaled_corners {spef} {
    global rc_scale
    foreach {corner factor} $rc_scale {
        set scaled "[file rootname $spef]_$corner.spef"
        puts [exec python3 scripts/scale_spef.py $factor $spef $scaled]
        read_spef -corner $corner $scaled
    }
}
