rtl/wpe_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/wpe_skid.sv
rtl/wpe_packer.sv
tb/unit/packer_tb.sv
