+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/cells/sg13g2_slgcp_1.v
rtl/wpe_clock_gate.sv
rtl/wpe_sram_2p.sv
rtl/wpe_learn_bound.sv
rtl/wpe_learn_bin.sv
rtl/wpe_learn_queue.sv
rtl/wpe_learn_control.sv
rtl/wpe_learn_node.sv
rtl/wpe_learn_engine.sv
rtl/wpe_learner.sv
model/wpe_model_pkg.sv
tb/unit/learner_tb.sv
