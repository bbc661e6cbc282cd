# Hand-off views

VIEWS_DIR ?= build/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CHECK := $(VIEWS_DIR)/check
VIEW_STA := sta -no_splash -threads 4 -exit
VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_CELL_MODELS := $(VIEW_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(VIEW_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(VIEW_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,wpe.gds wpe.lef wpe.v wpe_scan.txt wpe_slow.lib wpe_fast.lib \
	wpe_slow.spef wpe_fast.spef wpe_func.sdc wpe_shift.sdc)
VIEW_LEF_CHECK = python3 scripts/check_lef.py --lef $(1) --def $(VIEW_LAYOUT)/wpe.def \
	--blocked Metal1 Metal2 Metal3 Metal4 Metal5 --supply-only TopMetal1 --empty TopMetal2

# Take the final layout as given
# Its files are named by their absolute path, so that make finds no rule for them and never rebuilds
# the flow for a view. In a new checkout every flow script is newer than the signed-off layout, and
# even an order-only prerequisite on build/flow would rebuild it from synthesis on.
VIEW_LAYOUT := $(abspath $(FINAL_DIR))

# Record each step's time beside the views, not in the flow's stage record
VIEW_MEASURE = /usr/bin/time -f '$(notdir $@): %e s wall, %M kB peak' -a -o $(VIEWS_DIR)/times.txt
$(VIEWS_DIR)/%: MEASURE = $(VIEW_MEASURE)
check-views check-views-bad: MEASURE = $(VIEW_MEASURE)

.PHONY: views check-views check-views-bad pin-table

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS_DIR)"

# Merged stream
$(VIEWS_DIR)/wpe.gds: $(VIEW_LAYOUT)/wpe.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract and netlist
$(VIEW_WORK)/wpe_abstract.lef $(VIEWS_DIR)/wpe.v &: $(VIEW_LAYOUT)/wpe.odb flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEW_WORK)
	VIEW_DIR=$(VIEWS_DIR) $(LAYOUT_SESSION) -log $(VIEW_WORK)/views.log flow/views.tcl

$(VIEWS_DIR)/wpe.lef: $(VIEW_WORK)/wpe_abstract.lef scripts/view_lef.py scripts/lef_shapes.py
	python3 scripts/view_lef.py $< $@ --free TopMetal1

# Scan chains of the netlist
$(VIEWS_DIR)/wpe_scan.txt: $(VIEWS_DIR)/wpe.v constraints/shift.sdc scripts/scan_chains.py scripts/view_scan.py
	python3 scripts/scan_chains.py $< $(addprefix --model ,$(VIEW_CELL_MODELS)) \
		--args $(VIEW_WORK)/chains.f --list $(VIEW_WORK)/chains.txt
	python3 scripts/view_scan.py --netlist $< --chains $(VIEW_WORK)/chains.txt --args $(VIEW_WORK)/chains.f \
		--sdc constraints/shift.sdc $@

# Timing models and scaled wires, one corner a session
$(VIEW_WORK)/func_model.sdc: constraints/func.sdc scripts/view_sdc.py
	mkdir -p $(VIEW_WORK)
	python3 scripts/view_sdc.py no-drivers $< $@

$(VIEWS_DIR)/wpe_%.lib $(VIEWS_DIR)/wpe_%.spef: $(VIEW_LAYOUT)/wpe.odb $(VIEW_LAYOUT)/wpe.spef \
		$(VIEW_WORK)/func_model.sdc flow/view_model.tcl flow/settings.tcl scripts/scale_spef.py $(VIEW_MODEL_TCL)
	mkdir -p $(VIEW_WORK)
	VIEW_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/func_model.sdc \
		$(LAYOUT_SESSION) -log $(VIEW_WORK)/model_$*.log flow/view_model.tcl

# Constraints of each mode, resolved on both corners
$(VIEW_WORK)/wpe_%.sdc: $(VIEW_LAYOUT)/wpe.odb $(VIEWS_DIR)/wpe_slow.spef $(VIEWS_DIR)/wpe_fast.spef \
		constraints/%.sdc flow/view_constraints.tcl flow/settings.tcl flow/helpers.tcl
	VIEW_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(LAYOUT_SESSION) -log $(VIEW_WORK)/constraints_$*.log flow/view_constraints.tcl

$(VIEWS_DIR)/wpe_%.sdc: $(VIEW_WORK)/wpe_%.sdc scripts/view_sdc.py
	python3 scripts/view_sdc.py any-corner $< $@

.SECONDARY: $(VIEW_WORK)/wpe_func.sdc $(VIEW_WORK)/wpe_shift.sdc

# Pin table of the integration notes
pin-table: $(VIEWS_DIR)/wpe.lef scripts/lef_pins.py scripts/lef_shapes.py
	python3 scripts/lef_pins.py $< doc/pins.rst

# Check of the views
# The tolerance is derived in the integration notes.
VIEW_TOLERANCE := 0.025

# Time the block on its own netlist, wires and constraints, without driving cells like the models
$(VIEW_CHECK)/block_%.tsv: $(VIEWS_DIR)/wpe.v $(VIEWS_DIR)/wpe_%.spef $(VIEWS_DIR)/wpe_func.sdc \
		scripts/view_timing.tcl scripts/view_sdc.py flow/settings.tcl
	mkdir -p $(VIEW_CHECK)
	python3 scripts/view_sdc.py no-drivers $(VIEWS_DIR)/wpe_func.sdc $(VIEW_CHECK)/block_$*.sdc
	set -o pipefail; VIEW_TIMING_ROLE=block VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS_DIR)/wpe.v \
		VIEW_SPEF=$(VIEWS_DIR)/wpe_$*.spef VIEW_TIMING_SDC=$(VIEW_CHECK)/block_$*.sdc \
		VIEW_EFFECTIVE_SDC=$(VIEW_CHECK)/block_$*_effective.sdc VIEW_TIMING_OUT=$@.part \
		$(MEASURE) $(VIEW_STA) scripts/view_timing.tcl 2>&1 | tee $(VIEW_CHECK)/block_$*.log
	mv $@.part $@

# Time the top around a model: corner, model, folder
define view_top
	mkdir -p $(3)
	python3 scripts/view_top.py --netlist $(VIEWS_DIR)/wpe.v --sdc $(VIEW_CHECK)/block_$(1)_effective.sdc \
		--block $(VIEW_CHECK)/block_$(1).tsv --out $(3)/top_$(1)
	set -o pipefail; VIEW_TIMING_ROLE=top VIEW_CORNER=$(1) VIEW_MODEL=$(2) VIEW_NETLIST=$(3)/top_$(1).v \
		VIEW_TIMING_SDC=$(3)/top_$(1).sdc VIEW_TIMING_OUT=$(3)/top_$(1).tsv \
		$(VIEW_STA) scripts/view_timing.tcl 2>&1 | tee $(3)/top_$(1).log
endef

# Compare the top with the block: corner, model, folder
VIEW_COMPARE = python3 scripts/check_view_timing.py --corner $(1) --block $(VIEW_CHECK)/block_$(1).tsv \
	--top $(3)/top_$(1).tsv --ports $(3)/top_$(1)_ports.txt --model $(2) --tolerance $(VIEW_TOLERANCE)

# Compare both models with the block, and the abstract with the layout
# Every comparison runs, and any failure fails the check.
# Every view is built first, so that a run of the checks writes the whole hand-off.
check-views: $(VIEW_FILES) $(VIEW_CHECK)/block_slow.tsv $(VIEW_CHECK)/block_fast.tsv $(VIEW_LAYOUT)/wpe.def
	$(call view_top,slow,$(VIEWS_DIR)/wpe_slow.lib,$(VIEW_CHECK))
	$(call view_top,fast,$(VIEWS_DIR)/wpe_fast.lib,$(VIEW_CHECK))
	status=0; \
	$(call VIEW_COMPARE,slow,$(VIEWS_DIR)/wpe_slow.lib,$(VIEW_CHECK)) || status=1; \
	$(call VIEW_COMPARE,fast,$(VIEWS_DIR)/wpe_fast.lib,$(VIEW_CHECK)) || status=1; \
	$(call VIEW_LEF_CHECK,$(VIEWS_DIR)/wpe.lef) || status=1; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS, both models agree with the block and the abstract with the layout"

# Refuse a fast model written with the slow corner loaded, and an abstract with one pin moved
check-views-bad: $(VIEW_CHECK)/block_fast.tsv $(VIEW_WORK)/func_model.sdc $(VIEWS_DIR)/wpe_slow.spef \
		$(VIEWS_DIR)/wpe_fast.spef $(VIEWS_DIR)/wpe.lef $(VIEW_LAYOUT)/wpe.def tests/cases/fast_model_both_corners.tcl \
		$(VIEW_MODEL_TCL)
	mkdir -p $(VIEW_CHECK)/bad
	VIEW_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_WORK)/func_model.sdc \
		$(LAYOUT_SESSION) -log $(VIEW_CHECK)/bad/model.log tests/cases/fast_model_both_corners.tcl
	$(call view_top,fast,$(VIEW_CHECK)/bad/wpe_fast.lib,$(VIEW_CHECK)/bad)
	$(call REFUSE,$(call VIEW_COMPARE,fast,$(VIEW_CHECK)/bad/wpe_fast.lib,$(VIEW_CHECK)/bad),$(VIEW_CHECK)/bad/timing.txt,FAIL  fast,the fast model written with both corners loaded)
	python3 scripts/move_lef_pin.py $(VIEWS_DIR)/wpe.lef $(VIEW_CHECK)/bad/wpe.lef 's_px_tdata[0]' 0 0.42
	$(call REFUSE,$(call VIEW_LEF_CHECK,$(VIEW_CHECK)/bad/wpe.lef),$(VIEW_CHECK)/bad/lef.txt,FAIL  pin s_px_tdata,the moved pin)

# Hold path of the port with the least model margin, as the model's session and the view check time it
# The model's session runs once with the model's own timer settings and once without them.
VIEW_PATH_FROM ?= m_tok_tready
VIEW_PATH_TO ?= u_packer.u_output.out_data?66?*
VIEW_PATH_DIR := $(VIEW_CHECK)/path
VIEW_PATH = VIEW_CORNER=slow VIEW_SPEF=$(VIEWS_DIR)/wpe_slow.spef VIEW_PATH_FROM=$(VIEW_PATH_FROM) \
	VIEW_PATH_TO='$(VIEW_PATH_TO)'

.PHONY: view-path
view-path: MEASURE = $(VIEW_MEASURE)
view-path: $(VIEW_WORK)/func_model.sdc $(VIEW_CHECK)/block_slow.tsv $(VIEWS_DIR)/wpe_slow.lib \
		scripts/view_path.tcl scripts/compare_paths.py $(VIEW_MODEL_TCL)
	mkdir -p $(VIEW_PATH_DIR)
	$(VIEW_PATH) VIEW_PATH_ROLE=model VIEW_MODEL_TCL= VIEW_TIMING_SDC=$(VIEW_WORK)/func_model.sdc \
		VIEW_PATH_OUT=$(VIEW_PATH_DIR)/model_joint.txt $(LAYOUT_SESSION) -log $(VIEW_PATH_DIR)/model_joint.log scripts/view_path.tcl
	$(VIEW_PATH) VIEW_PATH_ROLE=model VIEW_TIMING_SDC=$(VIEW_WORK)/func_model.sdc \
		VIEW_PATH_OUT=$(VIEW_PATH_DIR)/model.txt $(LAYOUT_SESSION) -log $(VIEW_PATH_DIR)/model.log scripts/view_path.tcl
	$(VIEW_PATH) VIEW_PATH_ROLE=block VIEW_NETLIST=$(VIEWS_DIR)/wpe.v VIEW_TIMING_SDC=$(VIEW_CHECK)/block_slow.sdc \
		VIEW_PATH_OUT=$(VIEW_PATH_DIR)/block.txt $(VIEW_STA) scripts/view_path.tcl > $(VIEW_PATH_DIR)/block.log 2>&1
	python3 scripts/compare_paths.py --port $(VIEW_PATH_FROM) --model $(VIEWS_DIR)/wpe_slow.lib \
		--report block $(VIEW_PATH_DIR)/block.txt --report writer $(VIEW_PATH_DIR)/model.txt \
		--report joint $(VIEW_PATH_DIR)/model_joint.txt --out $(VIEW_PATH_DIR)/compare.txt
