# Testbench runs in Verilator and Poppy

SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PROJECT := $(abspath $(dir $(SIM_MAKEFILE))..)
BUILD := $(PROJECT)/build/tb
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources, kit models first
MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(PROJECT)/tb/cells/sg13g2_slgcp_1.v
RTL := $(sort $(wildcard $(PROJECT)/rtl/*.sv))
BENCH := $(PROJECT)/model/wpe_model_pkg.sv \
         $(PROJECT)/tb/wpe_tb_group.sv \
         $(PROJECT)/tb/wpe_tb_scoreboard.sv \
         $(PROJECT)/tb/wpe_tb.sv
SOURCES := $(MODELS) $(RTL) $(BENCH)

# Runs by name, each with the core_clk period added last
RUNS := workload stalls streams single learn drops commit resets reset_min bins bypass tokens
PERIOD := +period_ns=6.45
ARGS_workload := +test=workload
ARGS_stalls := +test=stalls +seed=1
ARGS_streams := +test=streams +seed=2
ARGS_single := +test=single
ARGS_learn := +test=learn +seed=3
ARGS_drops := +test=drops +seed=4
ARGS_commit := +test=commit +seed=5
ARGS_resets := +test=resets +seed=6
ARGS_reset_min := +test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7
ARGS_bins := +test=bins +seed=8
ARGS_bypass := +test=bypass +seed=9
ARGS_tokens := +test=tokens +seed=10

# Poppy starts the minimum-reset run from a random two-state image
POPPY_START_reset_min := --two-state=random:7 --two-state-module wpe

VERILATOR_BIN := $(BUILD)/verilator/wpe_tb
POPPY_OPTIONS := --top wpe_tb --timescale 1ns/1ps --cache $(BUILD)/poppy/cache --threads 1 --build-threads 4 \
                 -notimingchecks

.PHONY: verilator-build verilator-all poppy-all $(addprefix verilator-,$(RUNS)) $(addprefix poppy-,$(RUNS))

verilator-build: $(VERILATOR_BIN)

$(VERILATOR_BIN): $(SOURCES)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 4 --top-module wpe_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-ZERODLY -Mdir $(BUILD)/verilator -o wpe_tb $(SOURCES) > $(BUILD)/verilator/build.log 2>&1 \
	  || (tail -40 $(BUILD)/verilator/build.log; exit 1)

# Run from the project root and pass on the last line only
$(addprefix verilator-,$(RUNS)): verilator-%: $(VERILATOR_BIN)
	@echo "verilator run $*: $(ARGS_$*)"
	@cd $(PROJECT) && $(VERILATOR_BIN) $(ARGS_$*) $(PERIOD) > $(BUILD)/verilator/$*.log 2>&1; \
	  grep -h "FIGURE\|ERROR" $(BUILD)/verilator/$*.log | head -20; \
	  tail -n 5 $(BUILD)/verilator/$*.log | grep -m1 "walltime"; \
	  grep -v "^- " $(BUILD)/verilator/$*.log | tail -n 1 | grep -qx "BENCH PASS"

verilator-all: $(VERILATOR_BIN)
	@failed=""; for run in $(RUNS); do $(MAKE) -s -f $(SIM_MAKEFILE) verilator-$$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; else echo "all runs passed"; fi

$(addprefix poppy-,$(RUNS)): poppy-%:
	@mkdir -p $(BUILD)/poppy
	@echo "poppy run $*: $(ARGS_$*)"
	@cd $(PROJECT) && poppy sim $(POPPY_OPTIONS) $(POPPY_START_$*) --seed 1 $(SOURCES) $(ARGS_$*) $(PERIOD) \
	  > $(BUILD)/poppy/$*.log 2>&1; status=$$?; \
	  grep -h "FIGURE\|ERROR" $(BUILD)/poppy/$*.log | head -20; \
	  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/poppy/$*.log | grep -qx "BENCH PASS"

poppy-all:
	@failed=""; for run in $(RUNS); do $(MAKE) -s -f $(SIM_MAKEFILE) poppy-$$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; else echo "all runs passed"; fi
