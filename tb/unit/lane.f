+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/cells/sg13g2_slgcp_1.v
rtl/wpe_clock_gate.sv
rtl/wpe_sram_1p.sv
rtl/wpe_predictor.sv
rtl/wpe_lane_word.sv
rtl/wpe_lane_bank.sv
rtl/wpe_lane_in_fifo.sv
rtl/wpe_lane_schedule.sv
rtl/wpe_lane_regfile.sv
rtl/wpe_lane_stage1.sv
rtl/wpe_lane_props.sv
rtl/wpe_lane_context.sv
rtl/wpe_lane_token.sv
rtl/wpe_lane_rowbuf.sv
rtl/wpe_lane_out_fifo.sv
rtl/wpe_lane.sv
model/wpe_model_pkg.sv
tb/unit/lane_tb.sv
