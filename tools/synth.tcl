# wpe synthesis
#
# gatesyn tools/synth.tcl OUT_DIR SOURCE...

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Bar cells that synthesis must not pick
# Scan flops come in only by the scan swap after the floorplan, and clock gates only where the RTL
# instantiates them. Latches and delay cells are never wanted from synthesis.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_dlygate4sd*
    sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL
# The register policy and the rules must come before the design is linked, so that registers that
# are constant or equal from reset stay for the sign-off register comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the register file apart
# Its logic then carries the register file's path in the flat netlist, so that the floorplan can
# fence the read multiplexers with the entries.
set_keep_hierarchy wpe_lane_regfile

read_rtl -top wpe $sources
link_design wpe

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates held"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and reports
write_netlist -flat -paths $out_dir/wpe.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_cell_counts -netlist $out_dir/wpe.v -top wpe $out_dir/cell_counts.txt
puts "synth: netlist $out_dir/wpe.v"
