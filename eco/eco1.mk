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

eco1-synth: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_BUILD)/synth FLOW_NETLIST=$(ECO1_SYNTH) \
		RTL_FILES="$$(ls $(ECO1_SOURCE)/rtl/*.sv | tr '\n' ' ')"

# ECO layout stages
# The cones of the new registers and of the new clock gate's enable come from the patched
# netlist. They end at start registers and ports, and at the core reset's bypass multiplexer,
# whose net the ECO takes from the reset tree.
ECO1_ROOTS := $(foreach bit,$(shell seq 0 31),--root 'u_regs.token_beats[$(bit)]$$_DFFE_PP0P_/D') \
	--root 'u_packer.token_beat$$_DFF_PP0_/D' --root 'u_regs.u_token_gate.u_cell/GATE' \
	--stop 'u_core_reset.stage2$$_DFF_PN0_/Q>sg13g2_mux2*=core_reset'
ECO1_START := build/flow/final/wpe.odb
ECO1_LAYOUT := $(ECO1_BUILD)/1_eco_netlist.odb
ECO1_SETTINGS := $(FLOW_SETTINGS) flow/helpers.tcl eco/settings.tcl

ifneq ($(FLOW_BUILD),$(ECO1_BUILD))

# Record the ECO's stage times beside its own stages
$(ECO1_BUILD)/%: MEASURE = /usr/bin/time -f '$(notdir $@): %e s wall, %M kB peak' -a -o $(ECO1_BUILD)/stage_times.txt

$(ECO1_BUILD)/eco/cone.tcl: eco1-synth eco/cone.py
	mkdir -p $(ECO1_BUILD)/eco
	python3 eco/cone.py $(ECO1_SYNTH) $(ECO1_ROOTS) --out $@.new > $(ECO1_BUILD)/eco/cone.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/1_eco_netlist.odb: $(ECO1_START) $(ECO1_BUILD)/eco/cone.tcl eco/netlist.tcl $(ECO1_SETTINGS)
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

.PHONY: eco1-route eco1-timing
ECO1_FINAL := $(addprefix $(ECO1_BUILD)/final/wpe.,def v spef gds png)

# The ECO through its final files
eco1-route: $(ECO1_FINAL)
