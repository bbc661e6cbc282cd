# ECO 1: the bench and the control unit test on the patched copy, in Verilator and Poppy
#
# The recipes reuse tools/sim.mk and the unit test commands of tools/unit.mk, with the patched
# sources under build/eco1/src in place of rtl/, tb/ and model/. eco/eco1.mk includes this file.

ECO1_SRC_ABS = $(abspath $(ECO1_SOURCE))
ECO1_SIM_RTL = $(sort $(wildcard $(ECO1_SRC_ABS)/rtl/*.sv))

# The patched bench: the released runs and the token-beat run, as in eco/design.json
ECO1_RUNS := workload stalls streams single learn drops commit resets reset_min bins bypass tokens
ECO1_ARGS_tokens := +test=tokens +seed=10

ECO1_BENCH = $(ECO1_SRC_ABS)/model/wpe_model_pkg.sv $(ECO1_SRC_ABS)/tb/wpe_tb_group.sv \
	$(ECO1_SRC_ABS)/tb/wpe_tb_scoreboard.sv $(ECO1_SRC_ABS)/tb/wpe_tb.sv

# The released bench, unchanged: the repository's tb/ and model/ files
ECO1_RELEASED_BENCH = $(abspath model/wpe_model_pkg.sv tb/wpe_tb_group.sv tb/wpe_tb_scoreboard.sv tb/wpe_tb.sv)

.PHONY: eco1-bench eco1-bench-released eco1-bench-poppy eco1-bench-released-poppy eco1-units eco1-unit-control

# Every run of the patched bench on the patched RTL, in Verilator (build and logs in build/eco1/tb)
eco1-bench: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory -f tools/sim.mk verilator-all BUILD=$(abspath $(ECO1_BUILD))/tb \
		RTL="$(ECO1_SIM_RTL)" BENCH="$(ECO1_BENCH)" RUNS="$(ECO1_RUNS)" ARGS_tokens="$(ECO1_ARGS_tokens)"

# Every run of the released bench on the patched RTL, in Verilator (build/eco1/tb_released)
eco1-bench-released: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory -f tools/sim.mk verilator-all BUILD=$(abspath $(ECO1_BUILD))/tb_released \
		RTL="$(ECO1_SIM_RTL)" BENCH="$(ECO1_RELEASED_BENCH)"

# The patched bench in Poppy, run by run
eco1-bench-poppy: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory -f tools/sim.mk poppy-all BUILD=$(abspath $(ECO1_BUILD))/tb \
		RTL="$(ECO1_SIM_RTL)" BENCH="$(ECO1_BENCH)" RUNS="$(ECO1_RUNS)" ARGS_tokens="$(ECO1_ARGS_tokens)"

# The released bench on the patched RTL in Poppy
eco1-bench-released-poppy: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory -f tools/sim.mk poppy-all BUILD=$(abspath $(ECO1_BUILD))/tb_released \
		RTL="$(ECO1_SIM_RTL)" BENCH="$(ECO1_RELEASED_BENCH)"

# The patched control unit test, in both simulators as tools/unit.mk runs the block's
ECO1_UNIT_BUILD = $(ECO1_BUILD)/units
ECO1_UNIT_LIST = $(ECO1_SOURCE)/tb/unit/control_eco1.f

eco1-units: eco1-unit-control

eco1-unit-control: $(ECO1_SOURCE)/applied
	mkdir -p $(ECO1_UNIT_BUILD)/control
	bash -o pipefail -c 'poppy sim --timescale 1ns/1ps -nospecify -f $(ECO1_UNIT_LIST) --top control_tb \
		--seed $(UNIT_SEED) 2>&1 | tee $(ECO1_UNIT_BUILD)/control/poppy.log'
	grep -q '^PASS: control port test' $(ECO1_UNIT_BUILD)/control/poppy.log
	$(UNIT_VERILATOR) --top-module control_tb -Mdir $(ECO1_UNIT_BUILD)/control/obj -o control_tb tb/unit/lint.vlt \
		-f $(ECO1_UNIT_LIST) > $(ECO1_UNIT_BUILD)/control/verilator_build.log 2>&1
	bash -o pipefail -c '$(ECO1_UNIT_BUILD)/control/obj/control_tb +verilator+seed+$(UNIT_SEED) 2>&1 \
		| tee $(ECO1_UNIT_BUILD)/control/verilator.log'
	grep -q '^PASS: control port test' $(ECO1_UNIT_BUILD)/control/verilator.log
