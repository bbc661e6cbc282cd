`verilator_config
// Kit models and cell stand-ins are not ours to lint
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -file "*tb/cells/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/wpe_sram_*.sv"

// The leaf decision is not needed to find the path nodes
lint_off -rule UNUSEDSIGNAL -file "*rtl/wpe_learner.sv" -match "*smp_context*"

// Assertions are disabled by the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/wpe_learner.sv" -match "*rst_n*"
