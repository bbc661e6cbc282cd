# Floorplan and scan check

source flow/settings.tcl
set def_file $build_dir/6_placed.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file
set stage placed
if {[info exists ::env(FLOORPLAN_STAGE)]} {
    set stage $::env(FLOORPLAN_STAGE)
}
if {$stage ni {placed final}} {
    error "check_floorplan: unknown stage $stage"
}
puts "check_floorplan: $def_file, $stage layout"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Collect macros and cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Count the lanes from the lane instances
set lanes {}
foreach inst $cells {
    if {[regexp $lane_regexp [$inst getName] -> lane]} {
        dict set lanes $lane 1
    }
}
set lane_count [dict size $lanes]
set lane_list [lsort -integer [dict keys $lanes]]
report lane_count [expr {$lane_count > 0 && [lindex $lane_list end] == $lane_count - 1}] \
    "$lane_count lanes in the netlist, numbered $lane_list"

# Take the core from the die and the margins
# The database derives its core from the rows, which shrinks it wherever a macro row spans the
# whole core and its rows were cut.
set core_x0 [expr {$die_x0 + $core_margin_x}]
set core_y0 [expr {$die_y0 + $core_margin_y}]
set core_x1 [expr {$die_x1 - $core_margin_x}]
set core_y1 [expr {$die_y1 - $core_margin_y}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Check utilisation, outline and aspect
# Placement repair adds buffers and upsizes cells on top of the starting 62%, so the placed
# design may lie up to 6 points above it. The clock tree, its gate copies and the later repairs
# add up to 18 points by the final layout. Fill cells are not counted.
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
set most [expr {$stage eq "placed" ? 0.68 : 0.80}]
report utilisation [expr {$start_utilization == 0.62 && $utilisation >= 0.61 && $utilisation <= $most}] \
    [format "%.1f%% %s, start set to %.0f%%, allowed 61%% to %.0f%%" [expr {100 * $utilisation}] $stage \
    [expr {100 * $start_utilization}] [expr {100 * $most}]]
lassign $frozen_outline frozen_width frozen_height
report outline [expr {abs($die_x1 - $die_x0 - $frozen_width) < 1e-3 && abs($die_y1 - $die_y0 - $frozen_height) < 1e-3 \
    && $frozen_width * $frozen_height <= 7.0e6}] \
    [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um, %.3f mm2 of 7 mm2" [expr {$die_x1 - $die_x0}] \
    [expr {$die_y1 - $die_y0}] $frozen_width $frozen_height [expr {$frozen_width * $frozen_height / 1e6}]]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
report aspect [expr {$die_aspect == 1.6 && abs($aspect - 1.6) <= 0.01}] \
    [format "die %.2f x %.2f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# Check macro placement and grid
set grid [$tech getManufacturingGrid]
set off_grid {}
set outside {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid [$inst getName]
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside [$inst getName]
    }
}
set row_buffers {}
set histograms {}
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $row_buffer_master {lappend row_buffers $inst} \
        $histogram_master {lappend histograms $inst}
}
report macro_count [expr {[llength $row_buffers] == $lane_count && [llength $histograms] == $histogram_count \
    && [llength $macros] == $lane_count + $histogram_count}] \
    "[llength $macros] macros, [llength $row_buffers] row buffers for $lane_count lanes, [llength $histograms] histograms"
report macro_grid [expr {![llength $off_grid]}] "[llength $off_grid] off the manufacturing grid $off_grid"
report macro_core [expr {![llength $outside]}] "[llength $outside] outside the core $outside"

# Check channels between macros
# Macros either abut back to back or leave a channel of the full width.
set narrow {}
set narrowest 1e9
foreach first $macros {
    lassign [box_microns [$first getBBox]] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        lassign [box_microns [$second getBBox]] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend narrow "[$first getName]/[$second getName] overlap"
            continue
        }
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap > 1e-3} {
            set narrowest [expr {min($narrowest, $gap)}]
        }
        if {$gap > 1e-3 && $gap < $macro_channel - 1e-3} {
            lappend narrow [format "%s/%s %.1f um" [$first getName] [$second getName] $gap]
        }
    }
}
report macro_channels [expr {![llength $narrow]}] \
    [format "narrowest %.1f um, %d under %.0f um %s" $narrowest [llength $narrow] $macro_channel $narrow]

# Check the keep-out round each macro
set intruders 0
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set keep [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    foreach cell $cells {
        lassign [box_microns [$cell getBBox]] cx0 cy0 cx1 cy1
        if {$cx1 > [lindex $keep 0] && $cx0 < [lindex $keep 2] && $cy1 > [lindex $keep 1] && $cy0 < [lindex $keep 3]} {
            incr intruders
        }
    }
}
report macro_keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Find the side of a macro that its signal pins lie on
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}
}

# Check that histogram pins face the lanes
# Histograms in the north half face south and those in the south half face north.
set facing {}
foreach inst $histograms {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set wanted [expr {($y0 + $y1) / 2 > ($core_y0 + $core_y1) / 2 ? "south" : "north"}]
    if {[pin_side $inst] ne $wanted} {
        lappend facing "[$inst getName] [$inst getOrient] faces [pin_side $inst], not $wanted"
    }
}
report histogram_orientation [expr {![llength $facing]}] "[llength $facing] facing away $facing"

# Check pin edges
proc edge_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [$bterm getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 1e-3} { return west }
    if {abs($x1 - $die_x1) < 1e-3} { return east }
    if {abs($y0 - $die_y0) < 1e-3} { return south }
    if {abs($y1 - $die_y1) < 1e-3} { return north }
    return inside
}
set misplaced {}
set south_x {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {edge patterns} [list west $west_ports east $east_ports south $south_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name $edge"
    }
    if {$edge eq "south"} {
        lappend south_x [list $name [microns [[$bterm getBBox] xMin]]]
    }
}
report pin_edges [expr {![llength $misplaced]}] "[llength $misplaced] on the wrong edge [lrange $misplaced 0 9]"
set westmost [lindex [lsort -real -index 1 $south_x] 0 0]
report clock_entry [expr {$westmost eq $clock_entry_port}] "westmost south pin is $westmost"

# Check the register-file fences
# Lane N's fence is regfile_laneN, made of one or more boxes. The fences stack from lane 0 in the
# south, each spanning its band's full height, and hold only their own lane's register-file cells at
# no more than the fence density, with up to 3 points for the buffers and upsizing of placement
# repair. By the final layout the clock gate copies and the repair buffers inside a fence have joined
# it, which allows 25 points. No box may reach into a row buffer's halo, the strip of rows on its pin
# side or the channel east of it.
set fences {}
foreach region [$block getRegions] {
    if {[string match regfile_lane* [$region getName]]} {
        lappend fences $region
    }
}
report fence_count [expr {[llength $fences] == $lane_count}] "[llength $fences] register-file fences for $lane_count lanes"
set keepouts {}
foreach inst $row_buffers {
    lassign [box_microns [$inst getBBox]] bx0 by0 bx1 by1
    set south [expr {[pin_side $inst] eq "south" ? $macro_halo + $row_buffer_pin_strip : $macro_halo}]
    set north [expr {[pin_side $inst] eq "north" ? $macro_halo + $row_buffer_pin_strip : $macro_halo}]
    lappend keepouts [list [expr {$bx0 - $macro_halo}] [expr {$by0 - $south}] [expr {$bx1 + $macro_channel}] \
        [expr {$by1 + $north}]]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set region [$block findRegion regfile_lane$lane]
    if {$region eq "NULL"} {
        report fence_regfile_lane$lane 0 "no fence"
        continue
    }
    set boxes [lmap box [$region getBoundaries] {box_microns $box}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set box_area 0.0
    set intrusions 0
    foreach box $boxes {
        lassign $box fx0 fy0 fx1 fy1
        set box_area [expr {$box_area + ($fx1 - $fx0) * ($fy1 - $fy0)}]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$fx0 < $kx1 - 1e-3 && $fx1 > $kx0 + 1e-3 && $fy0 < $ky1 - 1e-3 && $fy1 > $ky0 + 1e-3} {
                incr intrusions
            }
        }
    }
    set band_y0($lane) $y0
    set band_y1($lane) $y1
    set members 0
    set area 0.0
    set strays 0
    set foreign 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
            set area [expr {$area + ($cx1 - $cx0) * ($cy1 - $cy0)}]
            set inside 0
            foreach box $boxes {
                lassign $box fx0 fy0 fx1 fy1
                if {$cx0 >= $fx0 - 1e-3 && $cy0 >= $fy0 - 1e-3 && $cx1 <= $fx1 + 1e-3 && $cy1 <= $fy1 + 1e-3} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr strays
            }
            if {[regexp $lane_regexp [$inst getName] -> owner] && $owner != $lane} {
                incr foreign
            }
        }
    }
    set density [expr {$area / $box_area}]
    set stacked [expr {$lane == 0 || ([info exists band_y1([expr {$lane - 1}])] \
        && abs($y0 - $band_y1([expr {$lane - 1}])) < 1e-3 \
        && abs(($y1 - $y0) - ($band_y1([expr {$lane - 1}]) - $band_y0([expr {$lane - 1}]))) < 1e-3)}]
    set ok [expr {[$region getRegionType] eq "EXCLUSIVE" && $members > 0 && $strays == 0 && $foreign == 0 \
        && $stacked && $density <= $fence_density_limit + ($stage eq "placed" ? 0.03 : 0.25) \
        && $intrusions == 0 && $x1 <= $core_x1 - $macro_channel + 1e-3}]
    set fence_east($lane) $x1
    report fence_regfile_lane$lane $ok [format \
        "%s of %d boxes, x %.2f to %.2f, y %.2f to %.2f, %d cells, %d outside, %d of other lanes, density %.2f, %d boxes into a row buffer's keep-out, %s; boxes %s" \
        [$region getRegionType] [llength $boxes] $x0 $x1 $y0 $y1 $members $strays $foreign $density $intrusions \
        [expr {$stacked ? "stacked on the lane below" : "not stacked on the lane below"}] \
        [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
}

# Check the predictor regions
# Lane N's predictor region is predictor_laneN, one inclusive box whose west edge is its fence's east
# edge, inside the lane's band, holding only that lane's predictor cells.
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set region [$block findRegion predictor_lane$lane]
    if {$region eq "NULL" || ![info exists fence_east($lane)]} {
        report predictor_region_lane$lane 0 "no predictor region or no fence"
        continue
    }
    set boxes [$region getBoundaries]
    lassign [box_microns [lindex $boxes 0]] x0 y0 x1 y1
    set members 0
    set strays 0
    set foreign 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
            if {$cx0 < $x0 - 1e-3 || $cy0 < $y0 - 1e-3 || $cx1 > $x1 + 1e-3 || $cy1 > $y1 + 1e-3} {
                incr strays
            }
            if {[regexp $lane_regexp [$inst getName] -> owner] && $owner != $lane} {
                incr foreign
            }
        }
    }
    set ok [expr {[$region getRegionType] eq "INCLUSIVE" && [llength $boxes] == 1 && $members > 0 && $strays == 0 \
        && $foreign == 0 && abs($x0 - $fence_east($lane)) < 1e-3 && $y0 >= $band_y0($lane) - 1e-3 \
        && $y1 <= $band_y1($lane) + 1e-3}]
    report predictor_region_lane$lane $ok [format \
        "%s, x %.2f to %.2f, y %.2f to %.2f, %d cells, %d outside, %d of other lanes, west edge %.2f um from the fence" \
        [$region getRegionType] $x0 $x1 $y0 $y1 $members $strays $foreign [expr {$x0 - $fence_east($lane)}]]
}

# Check that each row buffer faces its own lane
# A lane's buffer lies in its lane's band, with its pins on the side away from
# the band's edge. The buffers of lanes 2k and 2k+1 stand back to back.
set facing {}
foreach inst $row_buffers {
    if {![regexp $lane_regexp [$inst getName] -> lane] || ![info exists band_y0($lane)]} {
        lappend facing "[$inst getName] has no lane band"
        continue
    }
    set row_buffer($lane) $inst
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set wanted [expr {($y0 + $y1) / 2 > ($band_y0($lane) + $band_y1($lane)) / 2 ? "south" : "north"}]
    if {$y0 < $band_y0($lane) - 1e-3 || $y1 > $band_y1($lane) + 1e-3} {
        lappend facing [format "%s outside lane %d band y %.2f to %.2f" [$inst getName] $lane \
            $band_y0($lane) $band_y1($lane)]
    } elseif {[pin_side $inst] ne $wanted} {
        lappend facing "[$inst getName] [$inst getOrient] faces [pin_side $inst], not $wanted to lane $lane"
    }
}
report row_buffer_orientation [expr {![llength $facing]}] "[llength $facing] facing away $facing"
set apart {}
for {set lane 0} {$lane + 1 < $lane_count} {incr lane 2} {
    if {![info exists row_buffer($lane)] || ![info exists row_buffer([expr {$lane + 1}])]} {
        lappend apart "lanes $lane and [expr {$lane + 1}] lack a buffer"
        continue
    }
    set lower [$row_buffer($lane) getBBox]
    set upper [$row_buffer([expr {$lane + 1}]) getBBox]
    if {[$lower yMax] != [$upper yMin] || [$lower xMin] != [$upper xMin]} {
        lappend apart "lanes $lane and [expr {$lane + 1}]"
    }
}
report row_buffer_pairs [expr {![llength $apart]}] "[llength $apart] pairs not back to back $apart"

# Trace the clock port of a pin through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 500} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Find the scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    global scan_out_port
    set loads {}
    set ports {}
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    list $loads $ports
}

# Walk the chains
set scan_masters [dict values $scan_twins]
set on_chain [dict create]
set chain_faults {}
set chain_count 0
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set wanted_clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no input"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
        lassign [scan_loads $net] loads ports
        if {[llength $ports]} {
            if {$ports ne [list "$scan_out_port\[$chain\]"] || [llength $loads]} {
                lappend chain_faults "chain $chain ends at $ports"
            }
            break
        }
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend chain_faults "chain $chain meets [$inst getName] again"
            break
        }
        dict set on_chain [$inst getName] $chain
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ne $wanted_clock} {
            lappend chain_faults "chain $chain holds [$inst getName] on $clock"
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$inst getName]"
            break
        }
    }
    if {$last ne "" && [regexp $sync_first_stage_regexp [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchroniser stage [$last getName]"
    }
    if {$length > 0} {
        incr chain_count
    }
    puts "check_floorplan: chain $chain, $length flops"
}
set flops 0
set plain 0
set unchained 0
set loose_enables 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        incr plain
    }
    if {$master in $scan_masters} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr unchained
        }
        if {[clock_port [$inst findITerm SCE]] ne $scan_enable_port} {
            incr loose_enables
        }
    }
}
report scan_chains [expr {$chain_count == $cfg_chain + 1 && ![llength $chain_faults]}] \
    "$chain_count chains [lrange $chain_faults 0 4]"
report scan_coverage [expr {$flops > 0 && $unchained == 0 && $plain == 0}] \
    "$flops scan flops, $unchained off every chain, $plain flops without scan"
report scan_enable [expr {$loose_enables == 0}] "$loose_enables scan flops not on $scan_enable_port"

# Check routing layers
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
set layer_ok [expr {[[$tech findLayer $high] getRoutingLevel] <= 5 && [[$tech findLayer $low] getRoutingLevel] >= 1}]
set high_signals 0
set top_metal2 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
                if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                    incr high_signals
                }
                if {[[$decoder getLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
            if {!$supply && $level > $top_level} {
                incr high_signals
            }
        }
    }
}
report routing_layers [expr {$layer_ok && $high_signals == 0}] \
    "signals on $signal_layers, $high_signals signal shapes above $signal_top_layer"
report top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
