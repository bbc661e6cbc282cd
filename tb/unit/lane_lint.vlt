`verilator_config
// Kit models and cell stand-ins are not ours to lint
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -file "*tb/cells/*"

// The lane number is part of the agreed port list but unused inside
lint_off -rule UNUSEDPARAM -file "*rtl/wpe_lane.sv" -match "*LANE*"

// The stage-2 bank's valid bit duplicates the loop_start valid bit
lint_off -rule PINCONNECTEMPTY -file "*rtl/wpe_lane.sv" -match "*out_valid*"

// Assertions are disabled by the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/wpe_lane.sv" -match "*rst_n*"
