rtl/wpe_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/wpe_sync2.sv
rtl/wpe_reset_sync.sv
rtl/wpe_cfg_port.sv
rtl/wpe_cfg_core.sv
rtl/wpe_regs.sv
tb/unit/port_tb.sv
