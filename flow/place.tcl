# Global placement

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $threads
read_corners {slow slow_kit}
read_db $build_dir/3_scan_swap.odb
read_sdc $func_sdc
source $layer_rc

# Hold each SRAM's read-data registers beside its output pins
# The read takes 5.6 ns of the 6.45 ns period at the slow corner, and the placer had pulled the
# registers that capture it up to 700 um toward their loads, behind 0.4 ns of repeated wire. They
# stay fixed beside the pins while the rest is placed around them, and are freed for legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [pin_location $iterm] x y
        set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || [$register findITerm CLK] eq "NULL" || [$register isFixed]} {
                continue
            }
            set height [[$register getMaster] getHeight]
            set offset [expr {round($sram_capture_offset * $dbu)}]
            set y_register [expr {$below ? [$box yMin] - $offset - $height : [$box yMax] + $offset}]
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y_register
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
}
puts "place: [llength $held] SRAM read-data registers held beside their pins"

global_placement -timing_driven -routability_driven -density $place_density
foreach register $held {
    $register setPlacementStatus PLACED
}

write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
puts "place: wrote $build_dir/4_global.def"
