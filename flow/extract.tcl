# Wire extraction by OpenRCX, for the ECO and the final files
#
# Reads the layout from a DEF and writes the nominal wires to a SPEF file, as sign-off extracts
# them. The ECO's last round and the final timing read these wires.
#
#   EXTRACT_DEF   the layout
#   EXTRACT_SPEF  the SPEF file to write

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
