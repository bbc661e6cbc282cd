# Learner synthesis at the slow corner
#
# gatesyn tools/synth_learner.tcl OUT_DIR

set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count 4
puts "synth: learner into $out_dir"

# Read the slow corner, the macro last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Bar scan flops, latches and delay cells
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_dlygate4sd*
}
set_design_rules -same_polarity

set sources {
    rtl/wpe_clock_gate.sv
    rtl/wpe_sram_2p.sv
    rtl/wpe_learn_bound.sv
    rtl/wpe_learn_bin.sv
    rtl/wpe_learn_queue.sv
    rtl/wpe_learn_control.sv
    rtl/wpe_learn_node.sv
    rtl/wpe_learn_engine.sv
    rtl/wpe_learner.sv
}
read_rtl -top wpe_learner $sources
link_design wpe_learner

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates held"
set_dont_touch $gates

read_sdc constraints/learner.sdc
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/wpe_learner.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
puts "synth: netlist $out_dir/wpe_learner.v"
