# Wire extraction by OpenRCX, for the ECO and the final files
#
# Reads the layout from a DEF and writes the nominal wires to a SPEF file. The router's own
# extractor counts less via resistance than OpenRCX, which sign-off runs: on net22149 of the
# routed layout, 1,640 um of Metal3 to Metal5 with 52 vias, it gave 823 ohm against OpenRCX's
# 1,768 ohm, and the load's slow-corner slew 0.41 ns against sign-off's 0.69 ns. The last ECO
# round and the final timing therefore read OpenRCX's wires.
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
