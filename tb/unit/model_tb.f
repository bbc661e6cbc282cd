model/wpe_model_pkg.sv
tb/unit/model_tb.sv
