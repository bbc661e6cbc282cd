# Floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area with every flop at its scan size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
set part_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set part shared
    if {[regexp $lane_regexp [$inst getName] -> lane]} {
        set part "lane $lane"
    }
    dict incr part_area $part [expr {round($area)}]
}
puts [format "floorplan: %d cells, %d flops, cell area %.0f um2 at scan size, macro area %.0f um2" \
    $cell_count $flop_count $cell_area $macro_area]
foreach part [lsort [dict keys $part_area]] {
    puts [format "floorplan: %s cells %.0f um2 at scan size" $part [dict get $part_area $part]]
}

# Size the die from the starting utilisation
# The die keeps the aspect ratio, so the core height comes from
# (aspect * H - 2 mx) (H - 2 my) = core area, rounded to whole rows and sites.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set linear [expr {2.0 * $die_aspect * $core_margin_y + 2.0 * $core_margin_x}]
set constant [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $die_aspect * $constant)) / (2.0 * $die_aspect)}]
set rows [expr {round(($die_height - 2.0 * $core_margin_y) / $row_height)}]
set sites [expr {round(($die_aspect * $die_height - 2.0 * $core_margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
puts [format "floorplan: %.0f%% start gives a die of %.2f x %.2f um" [expr {100 * $start_utilization}] \
    $die_width $die_height]

# Keep the frozen outline
# The outline was frozen with the RTL, so a netlist that would need another one at the starting
# utilisation keeps it, and the placement check then bounds the utilisation that results.
lassign $frozen_outline die_width die_height
set sites [expr {round(($die_width - 2.0 * $core_margin_x) / $site_width)}]
set rows [expr {round(($die_height - 2.0 * $core_margin_y) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2.0 * $core_margin_x - $die_width) > 1e-3 || abs($core_height + 2.0 * $core_margin_y - $die_height) > 1e-3} {
    error "floorplan: the frozen outline $frozen_outline is not a whole number of sites and rows"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, %d rows, utilisation %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master, in name order
set row_buffer_names {}
set histogram_names {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $row_buffer_master {lappend row_buffer_names [$inst getName]} \
        $histogram_master {lappend histogram_names [$inst getName]}
}
set row_buffers [lmap name [lsort -dictionary $row_buffer_names] {$block findInst $name}]
set histograms [lmap name [lsort -dictionary $histogram_names] {$block findInst $name}]

# Take the lane count from the row buffers
# Each lane owns one row buffer, so the lane index in each buffer's name must run from 0 up
# without a gap.
set lane_count [llength $row_buffers]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set row_buffer($lane) ""
}
foreach inst $row_buffers {
    if {![regexp $lane_regexp [$inst getName] -> lane] || ![info exists row_buffer($lane)] || $row_buffer($lane) ne ""} {
        error "floorplan: row buffer [$inst getName] has no lane of its own among 0 to [expr {$lane_count - 1}]"
    }
    set row_buffer($lane) $inst
}
if {$lane_count == 0} {
    error "floorplan: no $row_buffer_master in the netlist"
}
if {[llength $histograms] != $histogram_count} {
    error "floorplan: expected $histogram_count histograms, found [llength $histograms]"
}
puts "floorplan: $lane_count lanes from the row buffers, [llength $histograms] histograms"

set row_buffer_width [expr {[[$row_buffer(0) getMaster] getWidth] / double($dbu)}]
set row_buffer_height [expr {[[$row_buffer(0) getMaster] getHeight] / double($dbu)}]
set histogram_width [expr {[[[lindex $histograms 0] getMaster] getWidth] / double($dbu)}]
set histogram_height [expr {[[[lindex $histograms 0] getMaster] getHeight] / double($dbu)}]

proc snap_to_site {x} {
    global site_width
    expr {floor($x / $site_width + 1e-6) * $site_width}
}

# Spread the channels of the north row evenly
# The row leaves a gap at each end as well when the core is wide enough, and else stands flush
# with both ends of the core.
set end_gaps 2
set channel [expr {($core_width - 4 * $histogram_width) / 5.0}]
if {$channel < $macro_channel} {
    set end_gaps 0
    set channel [expr {($core_width - 4 * $histogram_width) / 3.0}]
}
if {$channel < $macro_channel} {
    error [format "floorplan: north row leaves %.1f um channels, under %.1f" $channel $macro_channel]
}
set end_gap [expr {$end_gaps ? $channel : 0.0}]
puts [format "floorplan: histogram channels %.1f um, %.1f um at the ends of the rows" $channel $end_gap]

# Place H0 to H3 along the north edge, pins facing south
set north_y [expr {$core_y1 - $histogram_height}]
for {set node 0} {$node < 4} {incr node} {
    set x [snap_to_site [expr {$core_x0 + $end_gap + $node * ($histogram_width + $channel)}]]
    place_macro -macro_name [[lindex $histograms $node] getName] -location [list $x $north_y] -orientation R0 -exact
}

# Place H4 to H6 along the east part of the south edge, pins facing north
for {set node 4} {$node < 7} {incr node} {
    set x [snap_to_site [expr {$core_x1 - $end_gap - (7 - $node) * $histogram_width - (6 - $node) * $channel}]]
    place_macro -macro_name [[lindex $histograms $node] getName] -location [list $x $core_y0] -orientation MX -exact
}
set south_row_x0 [expr {[[[lindex $histograms 4] getBBox] xMin] / double($dbu)}]

# Cut the lane bands between the histogram rows on whole rows
set bands_y0 [expr {$core_y0 + ceil(($histogram_height + $learner_strip) / $row_height) * $row_height}]
set bands_y1 [expr {$core_y0 + floor(($north_y - $learner_strip - $core_y0) / $row_height) * $row_height}]
set band_rows [expr {int(round(($bands_y1 - $bands_y0) / $row_height)) / $lane_count}]
set band_height [expr {$band_rows * $row_height}]
set bands_y1 [expr {$bands_y0 + $lane_count * $band_height}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set band_y0($lane) [expr {$bands_y0 + $lane * $band_height}]
    set band_y1($lane) [expr {$band_y0($lane) + $band_height}]
    puts [format "floorplan: lane %d band y %.2f to %.2f" $lane $band_y0($lane) $band_y1($lane)]
}

# Place the row buffers back to back in pairs of lanes
# An even lane's buffer sits at the top of its band with pins facing south, and the next odd lane's
# buffer just above it at the bottom of its band with pins facing north.
set row_buffer_x [snap_to_site [expr {$core_x0 + $west_strip}]]
if {$band_height < $row_buffer_height + $macro_channel} {
    error [format "floorplan: bands of %.1f um leave no room beside a row buffer" $band_height]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set name [$row_buffer($lane) getName]
    if {$lane % 2 == 0} {
        set y [expr {$band_y1($lane) - $row_buffer_height}]
        place_macro -macro_name $name -location [list $row_buffer_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $row_buffer_x $band_y0($lane)] -orientation MX -exact
    }
    puts [format "floorplan: lane %d row buffer %s at x %.2f, pins facing %s" $lane $name $row_buffer_x \
        [expr {$lane % 2 ? "north" : "south"}]]
}

# Fix the macros and keep rows clear of their halos
foreach inst [concat $row_buffers $histograms] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the channel mouths for standard cells but not for buffers
# Each channel lies between one macro's east edge and the next one's west edge. The west end of
# the south row opens onto the control corner and stays free.
set mouths {}
set north_edges [list $core_x0]
for {set node 0} {$node < 4} {incr node} {
    set box [[lindex $histograms $node] getBBox]
    lappend north_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend north_edges $core_x1
foreach {x0 x1} $north_edges {
    lappend mouths [list $x0 [expr {$north_y - $channel_mouth}] $x1 $core_y1]
}
set south_edges {}
for {set node 4} {$node < 7} {incr node} {
    set box [[lindex $histograms $node] getBBox]
    lappend south_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend south_edges $core_x1
foreach {x0 x1} [lrange $south_edges 1 end] {
    lappend mouths [list $x0 $core_y0 $x1 [expr {$core_y0 + $histogram_height + $channel_mouth}]]
}
set mouths [lmap mouth $mouths {expr {[lindex $mouth 2] - [lindex $mouth 0] > 1.0 ? $mouth : [continue]}}]
foreach mouth $mouths {
    create_blockage -region $mouth -soft
}
puts "floorplan: [llength $mouths] soft blockages at channel mouths"

# Find the logic that serves one unit of each lane alone
# Flat synthesis keeps a name only on flops and on the register file's kept module, so a unit's
# logic is taken as the cells that feed its own flops and no other flop, macro or output. The
# result maps each lane to its cells, kept-module cells left out.
proc unit_logic {unit} {
    global lane_regexp block
    set own [dict create]
    set other_pins [all_outputs]
    set registers [dict create]
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        dict set registers $name 1
        set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[regexp "^${lane_regexp}\\.u_lane\\.${unit}\\." $name -> lane]} {
            dict lappend own $lane {*}$pins
        } else {
            lappend other_pins {*}$pins
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend other_pins {*}[get_pins -quiet -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"]
        }
    }
    set shared [dict create]
    foreach cell [get_fanin -to $other_pins -flat -only_cells] {
        dict set shared [get_full_name $cell] 1
    }
    set logic [dict create]
    dict for {lane pins} $own {
        set cells {}
        foreach cell [get_fanin -to $pins -flat -only_cells] {
            set name [get_full_name $cell]
            if {![dict exists $registers $name] && ![dict exists $shared $name] && ![string match *.u_regfile.* $name]} {
                lappend cells [sta::sta_to_db_inst $cell]
            }
        }
        dict set logic $lane $cells
    }
    return $logic
}

# Sum the area of cells, each flop at its scan size
proc scan_area {insts} {
    global db dbu scan_twins
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Fence each lane's register file below and beside its row buffer
# Each fence is two boxes. The first runs under the row buffer from the dispatcher strip, less the
# buffer's halo and a strip of rows on its pin side for the buffer's own registers. The second stands
# east of the buffer for the rest of the band's height. Both end on one east edge, placed so that the
# fence holds the lane's register-file cells and the logic that serves them alone, flops at scan
# size, at the fence density.
foreach inst [get_cells -hierarchical $regfile_pattern] {
    set odb_inst [sta::sta_to_db_inst $inst]
    if {![regexp $lane_regexp [$odb_inst getName] -> lane] || $lane >= $lane_count} {
        error "floorplan: [$odb_inst getName] belongs to no lane with a row buffer"
    }
    lappend fence_members($lane) $odb_inst
}
set fence_logic [unit_logic u_regfile]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set fence_logic_count($lane) 0
    if {[dict exists $fence_logic $lane]} {
        set fence_logic_count($lane) [llength [dict get $fence_logic $lane]]
        lappend fence_members($lane) {*}[dict get $fence_logic $lane]
    }
    if {[info exists fence_members($lane)]} {
        set fence_area($lane) [scan_area $fence_members($lane)]
    }
}
set west_x0 [expr {ceil(($core_x0 + $fence_west_margin) / $site_width - 1e-6) * $site_width}]
set beside_x0 [expr {ceil(($row_buffer_x + $row_buffer_width + $macro_channel) / $site_width - 1e-6) * $site_width}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![info exists fence_members($lane)]} {
        error "floorplan: no register-file cells match $regfile_pattern in lane $lane"
    }

    # Split the band at the edge of the row buffer's pin strip, on a row boundary
    set buffer_box [$row_buffer($lane) getBBox]
    if {$lane % 2 == 0} {
        set edge [expr {[$buffer_box yMin] / double($dbu) - $macro_halo - $row_buffer_pin_strip}]
        set split [expr {$core_y0 + floor(($edge - $core_y0) / $row_height + 1e-6) * $row_height}]
        set under [list $band_y0($lane) $split]
        set beside [list $split $band_y1($lane)]
    } else {
        set edge [expr {[$buffer_box yMax] / double($dbu) + $macro_halo + $row_buffer_pin_strip}]
        set split [expr {$core_y0 + ceil(($edge - $core_y0) / $row_height - 1e-6) * $row_height}]
        set under [list $split $band_y1($lane)]
        set beside [list $band_y0($lane) $split]
    }
    set under_height [expr {[lindex $under 1] - [lindex $under 0]}]
    set beside_height [expr {[lindex $beside 1] - [lindex $beside 0]}]

    # Find the east edge that gives the fence its area
    set wanted [expr {$fence_area($lane) / $fence_density}]
    set east [expr {($wanted + $west_x0 * $under_height + $beside_x0 * $beside_height) / ($under_height + $beside_height)}]
    set east [expr {ceil($east / $site_width - 1e-6) * $site_width}]
    if {$east < $beside_x0 + $macro_channel || $east > $core_x1 - $macro_channel} {
        error [format "floorplan: lane %d register file needs an east edge at %.1f um, outside the band" $lane $east]
    }
    set boxes [list [list $west_x0 [lindex $under 0] $east [lindex $under 1]] \
        [list $beside_x0 [lindex $beside 0] $east [lindex $beside 1]]]
    set region [odb::dbRegion_create $block "regfile_lane$lane"]
    $region setRegionType EXCLUSIVE
    set fence_box_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set fence_box_area [expr {$fence_box_area + ($x1 - $x0) * ($y1 - $y0)}]
        puts [format "floorplan: lane %d register file fence box x %.2f to %.2f, y %.2f to %.2f" $lane $x0 $x1 $y0 $y1]
    }
    set fence_east($lane) $east
    set group [odb::dbGroup_create $region "regfile_lane$lane"]
    foreach inst $fence_members($lane) {
        $group addInst $inst
    }
    puts [format "floorplan: lane %d register file fence x %.2f to %.2f, y %.2f to %.2f, %d cells (%d of its logic outside the module), %.0f um2, density %.2f" \
        $lane $west_x0 $east $band_y0($lane) $band_y1($lane) [llength $fence_members($lane)] $fence_logic_count($lane) \
        $fence_area($lane) [expr {$fence_area($lane) / $fence_box_area}]]
}

# Hold each lane's predictor against its fence's east edge
# The region holds the predictor's flops and its logic, on the side of the band away from the row
# buffer, and leaves the rest of the fence's edge to stage 1 and the units around it. Its width gives
# the predictor the region density over the region's height.
foreach cell [get_cells -hierarchical *.u_lane.$predictor_unit.*] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp $lane_regexp [$inst getName] -> lane] && $lane < $lane_count} {
        lappend predictor_flops($lane) $inst
    }
}
set predictor_logic [unit_logic $predictor_unit]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![info exists predictor_flops($lane)] || ![dict exists $predictor_logic $lane]} {
        error "floorplan: lane $lane has no cells of $predictor_unit"
    }
    set members [concat $predictor_flops($lane) [dict get $predictor_logic $lane]]
    set area [scan_area $members]
    set height [expr {round($predictor_region_height * $band_height / $row_height) * $row_height}]
    if {$lane % 2 == 0} {
        set y0 $band_y0($lane)
        set y1 [expr {$y0 + $height}]
    } else {
        set y1 $band_y1($lane)
        set y0 [expr {$y1 - $height}]
    }
    set x0 $fence_east($lane)
    set x1 [expr {ceil(($x0 + $area / ($predictor_region_density * $height)) / $site_width - 1e-6) * $site_width}]
    set region [odb::dbRegion_create $block "predictor_lane$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region "predictor_lane$lane"]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: lane %d predictor region x %.2f to %.2f, y %.2f to %.2f, %d named and %d logic cells, %.0f um2, density %.2f" \
        $lane $x0 $x1 $y0 $y1 [llength $predictor_flops($lane)] [llength [dict get $predictor_logic $lane]] \
        $area [expr {$area / (($x1 - $x0) * $height)}]]
}

# Place pins by edge
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set south_names [lsearch -all -inline -not -exact [port_names $south_ports] $clock_entry_port]
set_io_pin_constraint -pin_names [port_names $west_ports] -region [format "left:%.2f-%.2f" $bands_y0 $bands_y1]
set_io_pin_constraint -pin_names [port_names $east_ports] -region [format "right:%.2f-%.2f" $bands_y0 $bands_y1]
set_io_pin_constraint -pin_names $south_names \
    -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 2 * $clock_entry_offset}] [expr {$south_row_x0 - $macro_channel}]]
place_pin -pin_name $clock_entry_port -layer $vertical_pin_layer \
    -location [list [snap_to_site [expr {$core_x0 + $clock_entry_offset}]] 0] -force_to_die_boundary
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.def"
