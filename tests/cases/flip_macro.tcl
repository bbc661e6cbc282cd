# Bad floorplan case: one row buffer flipped

source flow/settings.tcl
set case_dir $build_dir/cases
if {[info exists ::env(FLIP_MACRO_OUT)]} {
    set case_dir $::env(FLIP_MACRO_OUT)
}
set def_file $build_dir/6_placed.def
if {[info exists ::env(FLIP_MACRO_DEF)]} {
    set def_file $::env(FLIP_MACRO_DEF)
}
file mkdir $case_dir
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# Turn the first row buffer's pins away from its lane
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $row_buffer_master} {
        set flipped [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        puts "flip_macro: [$inst getName] [$inst getOrient] to $flipped"
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient $flipped
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        break
    }
}

write_def $case_dir/flipped_macro.def
puts "flip_macro: wrote $case_dir/flipped_macro.def"
