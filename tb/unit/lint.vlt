`verilator_config
// Cell model latch
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"
