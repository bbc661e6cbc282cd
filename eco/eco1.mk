# ECO 1: the token-beat counter on the Release 1.3 layout

ECO1_BUILD := build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch eco/unit.patch)
ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))

.PHONY: eco1-source eco1-synth

# Apply the patches to a copy of rtl/, tb/ and model/
eco1-source: $(ECO1_SOURCE)/applied

$(ECO1_SOURCE)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/* tb/cells/* model/*.sv)
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1-source: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the block's own synthesis script
# The block's synthesis rule runs in a make of its own, which sees the patched files.
ECO1_SYNTH := $(ECO1_BUILD)/synth/wpe.v

# The make of its own defines the rule for this netlist too, so this one stands only outside it.
eco1-synth: $(ECO1_SYNTH)

ifneq ($(SYNTH_DIR),$(ECO1_BUILD)/synth)
$(ECO1_SYNTH): $(ECO1_SOURCE)/applied constraints/func.sdc tools/synth.tcl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_BUILD)/synth FLOW_NETLIST=$(ECO1_SYNTH) \
		RTL_FILES="$$(ls $(ECO1_SOURCE)/rtl/*.sv | tr '\n' ' ')"
endif

include tools/eco1_sim.mk

# ECO layout stages
# The cones of the beat strobe and of the new clock gate's enable come from the patched netlist.
# They end at start registers and ports, and at the core reset's bypass multiplexer, whose net
# the ECO takes from the reset tree. The counter's own logic is written out in eco/netlist.tcl.
ECO1_ROOTS := --root 'u_packer.token_beat$$_DFF_PP0_/D' --root 'u_regs.u_token_gate.u_cell/GATE' \
	--stop 'u_core_reset.stage2$$_DFF_PN0_/Q>sg13g2_mux2*=core_reset'
ECO1_START := build/flow/final/wpe.odb
ECO1_START_WIRES := build/flow/final/wpe.spef
ECO1_LAYOUT := $(ECO1_BUILD)/1_eco_netlist.odb
ECO1_SETTINGS := $(FLOW_SETTINGS) flow/helpers.tcl eco/settings.tcl

ifneq ($(FLOW_BUILD),$(ECO1_BUILD))

# Record the ECO's stage times beside its own stages
$(ECO1_BUILD)/%: MEASURE = /usr/bin/time -f '$(notdir $@): %e s wall, %M kB peak' -a -o $(ECO1_BUILD)/stage_times.txt

$(ECO1_START): $(dir $(ECO1_START))wpe.def ;

$(ECO1_BUILD)/eco/cone.tcl: $(ECO1_SYNTH) eco/cone.py
	mkdir -p $(ECO1_BUILD)/eco
	python3 eco/cone.py $(ECO1_SYNTH) $(ECO1_ROOTS) --out $@.new > $(ECO1_BUILD)/eco/cone.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The start layout is made only where it is missing, so that a build folder whose block stages
# look older than a new checkout does not rebuild the block for the ECO.
$(ECO1_BUILD)/1_eco_netlist.odb: $(ECO1_BUILD)/eco/cone.tcl eco/netlist.tcl $(ECO1_SETTINGS) \
		| $(if $(wildcard $(ECO1_START)),,$(ECO1_START)) $(if $(wildcard $(ECO1_START_WIRES)),,$(ECO1_START_WIRES))
	FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_ROUTE_SESSION) -log $(ECO1_BUILD)/1_eco_netlist.log eco/netlist.tcl

$(ECO1_BUILD)/2_eco_repair.odb: $(ECO1_BUILD)/1_eco_netlist.odb eco/repair.tcl flow/extract.tcl $(ECO1_SETTINGS)
	ECO_MODE=func FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_ROUTE_SESSION) -log $(ECO1_BUILD)/2_eco_repair.log eco/repair.tcl

$(ECO1_BUILD)/3_eco_shift.odb: $(ECO1_BUILD)/2_eco_repair.odb eco/repair.tcl flow/extract.tcl constraints/shift.sdc \
		$(ECO1_SETTINGS)
	ECO_MODE=shift FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_ROUTE_SESSION) -log $(ECO1_BUILD)/3_eco_shift.log eco/repair.tcl

$(ECO1_BUILD)/11_fill.odb: $(ECO1_BUILD)/3_eco_shift.odb eco/fill.tcl $(ECO1_SETTINGS)
	FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_SESSION) -log $(ECO1_BUILD)/11_fill.log eco/fill.tcl

# Final files, written by the block's own final steps from the ECO's database
$(ECO1_BUILD)/final/wpe.def: $(ECO1_BUILD)/11_fill.odb flow/final.tcl $(ECO1_SETTINGS)
	FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_SESSION) -log $(ECO1_BUILD)/12_final.log flow/final.tcl

$(ECO1_BUILD)/final/wpe.v $(ECO1_BUILD)/final/wpe.odb: $(ECO1_BUILD)/final/wpe.def ;

$(ECO1_BUILD)/final/wpe.spef: $(ECO1_BUILD)/final/wpe.def flow/final_timing.tcl flow/extract.tcl $(ECO1_SETTINGS)
	FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_SESSION) -log $(ECO1_BUILD)/12_final_timing.log flow/final_timing.tcl

$(ECO1_BUILD)/final/wpe.gds: $(ECO1_BUILD)/final/wpe.def flow/merge_gds.py
	set -o pipefail; FLOW_BUILD=$(ECO1_BUILD) klayout -b -zz -r flow/merge_gds.py 2>&1 | tee $(ECO1_BUILD)/12_merge_gds.log

$(ECO1_BUILD)/final/wpe.png: $(ECO1_BUILD)/final/wpe.def flow/picture.tcl
	FLOW_BUILD=$(ECO1_BUILD) FLOW_STAGE=final/wpe $(PICTURE) flow/picture.tcl

endif

.PHONY: eco1-route eco1-timing eco1-timing-bad eco1-timing-open-bad
ECO1_FINAL := $(addprefix $(ECO1_BUILD)/final/wpe.,def v spef gds png)

# The ECO through its final files
eco1-route: $(ECO1_FINAL)

# Negative slack, unrouted nets and router DRC violations on the ECO layout
ECO1_DRC_REPORTS := $(addprefix $(ECO1_BUILD)/eco/,route_drc.rpt func_route_drc.rpt shift_route_drc.rpt)
ECO1_CHECK = CHECK_DRC_REPORTS="$(ECO1_DRC_REPORTS)" CHECK_DIR=$(ECO1_BUILD)/checks FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_SESSION)

eco1-timing: $(ECO1_FINAL)
	mkdir -p $(ECO1_BUILD)/checks
	set -o pipefail; CHECK_MODE=func $(ECO1_CHECK) eco/check_layout.tcl 2>&1 | tee $(ECO1_BUILD)/checks/layout_func.txt
	set -o pipefail; CHECK_MODE=shift $(ECO1_CHECK) eco/check_layout.tcl 2>&1 | tee $(ECO1_BUILD)/checks/layout_shift.txt

# The check must refuse the layout with core_clk's period 0.5 ns shorter
eco1-timing-bad: $(ECO1_FINAL)
	mkdir -p $(ECO1_BUILD)/checks/bad
	awk '$$1 == "create_clock" && $$3 == "core_clk" && $$4 == "-period" { $$5 -= 0.5; found = 1 } 1; END { exit !found }' \
		constraints/func.sdc > $(ECO1_BUILD)/checks/bad/func.sdc
	$(call REFUSE,CHECK_MODE=func CHECK_SDC=$(ECO1_BUILD)/checks/bad/func.sdc $(ECO1_CHECK) eco/check_layout.tcl,$(ECO1_BUILD)/checks/bad/layout_func.txt,check_layout: FAIL func slow max slack -,the shorter period)

# The check must also refuse a layout with one pin off its routed net
ECO1_OPEN_CASE := $(ECO1_BUILD)/checks/bad/open_pin

eco1-timing-open-bad: $(ECO1_FINAL)
	mkdir -p $(ECO1_OPEN_CASE)
	CASE_DIR=$(ECO1_OPEN_CASE) FLOW_BUILD=$(ECO1_BUILD) $(LAYOUT_SESSION) tests/cases/open_pin.tcl
	$(call REFUSE,CHECK_MODE=func CHECK_DRC_REPORTS="$(ECO1_DRC_REPORTS)" CHECK_DIR=$(ECO1_OPEN_CASE) \
		CHECK_START_CELLS=$(ECO1_BUILD)/eco/start_cells.txt FLOW_BUILD=$(ECO1_OPEN_CASE) \
		$(LAYOUT_SESSION) eco/check_layout.tcl,$(ECO1_OPEN_CASE)/check.txt,nets with partial parasitics,the pin off its net)
