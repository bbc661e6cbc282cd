# Scan chain stitching

source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/4_global.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Sort the scan flops by clock
proc scan_flops {clock} {
    global scan_masters
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}
set core_flops [scan_flops core_clk]
set cfg_flops [scan_flops cfg_clk]
set flop_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flop_total
    }
}
puts "scan_stitch: [llength $core_flops] flops on core_clk, [llength $cfg_flops] on cfg_clk, $flop_total in all"
if {[llength $core_flops] + [llength $cfg_flops] != $flop_total} {
    error "scan_stitch: some flops are on neither clock"
}

# Order a chain in tracks across its stripe, east and back west
# An even number of tracks makes every chain start and end at the west end, near the scan pins.
proc snake {flops} {
    global dbu chain_track_height
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set ys [lmap point $points {lindex $point 2}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set span [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1e-3}]
    set tracks [expr {max(2, 2 * int(round($span / $chain_track_height / 2.0)))}]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set track [expr {min($tracks - 1, int(($y - $y0) / $span * $tracks))}]
        set key [expr {$track % 2 ? -$x : $x}]
        lappend keyed [list $track $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# Keep a synchroniser's first stage off the end of a chain
proc settle_end {chain} {
    global sync_first_stage_regexp
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $sync_first_stage_regexp [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchroniser first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

# Cut the core_clk flops into stripes of equal count, south to north
set by_height [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $core_flops]
set count [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set chains($chain) [settle_end [snake [lrange $by_height $first $last]]]
}
set chains($cfg_chain) [settle_end [snake $cfg_flops]]

# Give a pin or port a net, making one if needed
proc net_of {object name} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $object connect $net
    }
    return $net
}

# Free a scan output from its tie-off driver
proc free_port {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set sinks 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$sinks || [llength [$net getBTerms]]} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend work [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# Stitch each chain from its scan input to its scan output
set stitched 0
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set previous [net_of $in_port "$scan_in_port\[$chain\]"]
    foreach inst $chains($chain) {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_${chain}_[incr stitched]"]
    }
    free_port $out_port
    $out_port connect $previous
    lassign [[lindex $chains($chain) 0] getLocation] x0 y0
    lassign [[lindex $chains($chain) end] getLocation] x1 y1
    puts [format "scan_stitch: chain %2d, %5d flops, from (%.0f, %.0f) to (%.0f, %.0f) um" $chain \
        [llength $chains($chain)] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "scan_stitch: $stitched flops on [expr {$cfg_chain + 1}] chains"

write_db $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
puts "scan_stitch: wrote $build_dir/5_scan_stitch.def"
