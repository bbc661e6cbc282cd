rtl/wpe_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/wpe_predictor.sv
model/wpe_model_pkg.sv
tb/unit/predictor_tb.sv
