# Gate-level checks of the routed netlist in the simulator

SHELL := /bin/bash
FLOW_BUILD ?= build/flow
FINAL_DIR ?= $(FLOW_BUILD)/final
GATE_NETLIST ?= $(FINAL_DIR)/wpe.v
GATE_BUILD ?= $(FLOW_BUILD)/gate
GATE_BENCH ?= tb/gate

GATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_CELLS := $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_MACROS := $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
GATE_MODELS := $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_CELLS) \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(GATE_MACROS)

# Every run starts from X with zero-delay cells, on at most 4 threads
GATE_TIME = /usr/bin/time -f '$(1): %e s wall, %M kB peak' -a -o $(GATE_BUILD)/times.txt
GATE_POPPY = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
	--cache $(GATE_BUILD)/poppy_cache/$(1)
GATE_TRACE = python3 scripts/scan_chains.py $(addprefix --model ,$(GATE_CELLS) $(GATE_MACROS))
GATE_DEFECT = python3 scripts/netlist_defect.py

# Run the shift testbench on a netlist and its traced chains: NAME, NETLIST, CHAIN_ARGS
define gate_shift
	set -o pipefail; $(call GATE_TIME,$(1)) $(call GATE_POPPY,$(1)) --top scan_shift_tb $(GATE_MODELS) $(2) \
		$(GATE_BENCH)/scan_shift_tb.sv -f $(3) 2>&1 | grep -v 'names an instance and a net' \
		| tee $(GATE_BUILD)/$(1).log
endef

# Run the reset testbench on a netlist: NAME, NETLIST
define gate_xcheck
	set -o pipefail; $(call GATE_TIME,$(1)) $(call GATE_POPPY,$(1)) --top xcheck_tb $(GATE_MODELS) $(2) \
		$(GATE_BENCH)/xcheck_tb.sv 2>&1 | grep -v 'names an instance and a net' | tee $(GATE_BUILD)/$(1).log
endef

.PHONY: gate-checks scan-chains scan-shift scan-shift-bad xcheck xcheck-bad

gate-checks: scan-shift scan-shift-bad xcheck xcheck-bad

# Trace the chains of the netlist under test on every run, so that a changed netlist is never
# checked against an older list
scan-chains:
	mkdir -p $(GATE_BUILD)
	test -f $(GATE_NETLIST)
	set -o pipefail; $(GATE_TRACE) $(GATE_NETLIST) --args $(GATE_BUILD)/chains.f \
		--list $(GATE_BUILD)/chains.txt | tee $(GATE_BUILD)/scan_chains.log

# Shift a pattern through all 17 chains in test mode
scan-shift: scan-chains
	$(call gate_shift,scan_shift,$(GATE_NETLIST),$(GATE_BUILD)/chains.f)
	grep -q '^scan_shift: PASS' $(GATE_BUILD)/scan_shift.log

# Two scan defects, each of which must be refused
# Swapping the scan inputs of flops on chains 3 and 7 joins the head of each chain to the tail of the
# other, which the trace must refuse. Tying one scan enable low on chain 5 leaves every wire in place,
# so the trace passes and the shift itself must fail.
scan-shift-bad: scan-chains
	mkdir -p $(GATE_BUILD)/bad
	$(GATE_DEFECT) $(GATE_NETLIST) $(GATE_BUILD)/bad/swapped.v --chains $(GATE_BUILD)/chains.txt \
		--swap 3:600 7:900 SCD
	if $(GATE_TRACE) $(GATE_BUILD)/bad/swapped.v --args $(GATE_BUILD)/bad/swapped.f \
		--list $(GATE_BUILD)/bad/swapped.txt > $(GATE_BUILD)/bad/swapped_trace.log 2>&1; then \
		echo "scan-shift-bad: the swapped scan inputs passed the trace"; exit 1; \
	fi
	tail -n 1 $(GATE_BUILD)/bad/swapped_trace.log
	grep -q '^scan_chains: FAIL' $(GATE_BUILD)/bad/swapped_trace.log
	$(GATE_DEFECT) $(GATE_NETLIST) $(GATE_BUILD)/bad/cut.v --chains $(GATE_BUILD)/chains.txt \
		--tie 5:800 SCE "1'b0"
	$(GATE_TRACE) $(GATE_BUILD)/bad/cut.v --args $(GATE_BUILD)/bad/cut.f \
		--list $(GATE_BUILD)/bad/cut.txt > $(GATE_BUILD)/bad/cut_trace.log
	if $(call gate_shift,scan_shift_cut,$(GATE_BUILD)/bad/cut.v,$(GATE_BUILD)/bad/cut.f); then \
		echo "scan-shift-bad: the cut chain passed the shift"; exit 1; \
	fi
	grep -q '^ERROR: .*scan_shift: FAIL' $(GATE_BUILD)/scan_shift_cut.log
	@echo "scan-shift-bad: both defects were refused, as they must be"

# Reset both domains from X and read STATUS
xcheck:
	mkdir -p $(GATE_BUILD)
	test -f $(GATE_NETLIST)
	$(call gate_xcheck,xcheck,$(GATE_NETLIST))
	grep -q '^xcheck: PASS' $(GATE_BUILD)/xcheck.log

# STATUS.rejected without its reset must leave X in the read data
xcheck-bad:
	mkdir -p $(GATE_BUILD)/bad
	$(GATE_DEFECT) $(GATE_NETLIST) $(GATE_BUILD)/bad/no_reset.v --tie 'u_regs.rejected$$*' RESET_B "1'b1"
	if $(call gate_xcheck,xcheck_no_reset,$(GATE_BUILD)/bad/no_reset.v); then \
		echo "xcheck-bad: the register without reset passed"; exit 1; \
	fi
	grep -q '^ERROR: .*xcheck: FAIL' $(GATE_BUILD)/xcheck_no_reset.log
	@echo "xcheck-bad: the register without reset was refused, as it must be"
