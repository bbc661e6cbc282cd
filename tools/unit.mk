# Unit tests of the shared units, in the simulator and in Verilator

UNIT_BUILD ?= build/core
CORE_TESTS := dispatch control port packer top residual latency
UNIT_SEED ?= 1
# Macros defined in both simulators, such as PORT_TB_BEFORE for the split test on the earlier port
UNIT_DEFINES ?=
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: unit-core $(addprefix unit-,$(CORE_TESTS))

unit-core: $(addprefix unit-,$(CORE_TESTS))

# Run one test in both simulators, logs beside the build
$(addprefix unit-,$(CORE_TESTS)): unit-%:
	mkdir -p $(UNIT_BUILD)/$*
	bash -o pipefail -c 'poppy sim --timescale 1ns/1ps -nospecify $(addprefix -D ,$(UNIT_DEFINES)) -f tb/unit/$*.f --top $*_tb --seed $(UNIT_SEED) 2>&1 | tee $(UNIT_BUILD)/$*/poppy.log'
	$(UNIT_VERILATOR) $(addprefix +define+,$(UNIT_DEFINES)) --top-module $*_tb -Mdir $(UNIT_BUILD)/$*/obj -o $*_tb tb/unit/lint.vlt -f tb/unit/$*.f > $(UNIT_BUILD)/$*/verilator_build.log 2>&1
	bash -o pipefail -c '$(UNIT_BUILD)/$*/obj/$*_tb +verilator+seed+$(UNIT_SEED) 2>&1 | tee $(UNIT_BUILD)/$*/verilator.log'
