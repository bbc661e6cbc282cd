# Hold path of one port, in the model's session or as the view check reads the block

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set role $::env(VIEW_PATH_ROLE)

# Read the layout as the model's session does, or the block's netlist as the view check does
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
if {$role eq "block"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design wpe
} else {
    read_db $final_layout/wpe.odb
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_TIMING_SDC)

# Take the model's own timer settings where the role asks for them
if {$role eq "model" && [info exists ::env(VIEW_MODEL_TCL)] && $::env(VIEW_MODEL_TCL) ne ""} {
    source $::env(VIEW_MODEL_TCL)
}

# Report the path to the named register's data pin
set cells [get_cells -hierarchical $::env(VIEW_PATH_TO)]
if {[llength $cells] != 1} {
    puts "view_path: FAIL  $::env(VIEW_PATH_TO) matches [llength $cells] cells"
    exit 1
}
set endpoint [get_pins [get_full_name $cells]/D]
report_checks -from [get_ports $::env(VIEW_PATH_FROM)] -to $endpoint -path_delay min \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 4 > $::env(VIEW_PATH_OUT)
puts "view_path: $role $corner: wrote $::env(VIEW_PATH_OUT)"
