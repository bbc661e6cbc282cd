# Run-record excerpts and route study of the closed layout

SHELL := /bin/bash
FLOW_BUILD ?= build/flow
EXCERPT_OUT ?= runs
EXCERPT_BUILD ?= build/excerpts
EXCERPT_DEF ?= $(FLOW_BUILD)/final/wpe.def
EXCERPT_THREADS ?= 2
EXCERPT_OPENROAD = openroad -no_init -no_splash -threads $(EXCERPT_THREADS) -exit
EXCERPT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sign-off's extraction, and its slow functional timing session, from its last whole run
# The read paths take their libraries from the session's own list, which holds sign-off's run-time
# copy of the row buffer's Liberty file beside the platform's and the kit's files.
SIGNOFF_OUT ?= build/signoff/wpe
READ_PATH_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
READ_PATH_SESSION ?= $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tcl
LOOP_LOG ?= $(FLOW_BUILD)/checks/check_loop.txt

# Kit cell release timing inputs
# KIT_TIMING_LAYOUT and KIT_TIMING_SIGNOFF point the sessions at another build's final layout and sign-off
# output. KIT_TIMING_COMMIT names the commit that built the layout, and KIT_TIMING_DEF_SHA, when set, refuses
# any other DEF. Each session reads one corner, and make -j 2 runs two at once.
KIT_TIMING_LAYOUT ?= $(FLOW_BUILD)/final
KIT_TIMING_SIGNOFF ?= $(SIGNOFF_OUT)
KIT_TIMING_BUILD ?= build/kit_timing
KIT_TIMING_THREADS ?= 4
KIT_TIMING_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
KIT_TIMING_DEF_SHA ?=
KIT_TIMING_SESSIONS := $(foreach corner,slow fast,$(foreach mode,func shift,$(foreach release,0.1.3 0.1.4,\
	kit-timing-$(corner)-$(mode)-$(release))))
# Record the command with the settings given on its command line
KIT_TIMING_COMMAND = make$(patsubst -j%, -j %,$(filter -j%,$(MAKEFLAGS))) kit-timing$(foreach name,FLOW_BUILD SIGNOFF_OUT KIT_TIMING_LAYOUT KIT_TIMING_SIGNOFF \
	KIT_TIMING_BUILD KIT_TIMING_THREADS KIT_TIMING_COMMIT KIT_TIMING_DEF_SHA,$(if $(filter command line,$(origin $(name))), \
	$(name)=$($(name))))

# Congestion study inputs
ROUTE_STUDY_OUT ?= build/route_study
ROUTE_STUDY_REPORT ?= $(FLOW_BUILD)/reports/congestion.rpt
ROUTE_STUDY_DEF ?= $(FLOW_BUILD)/final/wpe.def
ROUTE_STUDY_WHAT_IF ?= --what-if-adjustments "Metal3 0.30" --what-if-adjustments "Metal2 0.40 Metal3 0.30" \
	--what-if-strap-width 2.0

# None of these targets lists a file under FLOW_BUILD as a prerequisite, so none of them can start the
# flow, and each script refuses an input that is missing.
.PHONY: excerpts excerpt-fences excerpt-read-paths excerpt-read-paths-bad excerpt-loop route-study kit-timing \
	kit-timing-bad $(KIT_TIMING_SESSIONS)

excerpts: excerpt-fences excerpt-read-paths excerpt-loop

# Register-file fences as the floorplan check prints them on the final layout
excerpt-fences:
	mkdir -p $(EXCERPT_BUILD) $(EXCERPT_OUT)
	set -o pipefail; FLOORPLAN_DEF=$(EXCERPT_DEF) FLOORPLAN_STAGE=final $(EXCERPT_OPENROAD) \
		scripts/check_floorplan.tcl 2>&1 | tee $(EXCERPT_BUILD)/check_floorplan_final.log
	python3 scripts/excerpt.py fences $(EXCERPT_BUILD)/check_floorplan_final.log --layout $(EXCERPT_DEF) \
		--command "make excerpt-fences" --out $(EXCERPT_OUT)/regfile_fences.txt

# Worst read path of each lane's register file on sign-off's wires
excerpt-read-paths:
	mkdir -p $(EXCERPT_BUILD) $(EXCERPT_OUT)
	set -o pipefail; READ_PATH_DEF=$(EXCERPT_DEF) READ_PATH_SPEF=$(READ_PATH_SPEF) READ_PATH_SESSION=$(READ_PATH_SESSION) \
		$(EXCERPT_OPENROAD) scripts/regfile_read_paths.tcl 2>&1 | tee $(EXCERPT_BUILD)/regfile_read_paths.log
	python3 scripts/excerpt.py read-paths $(EXCERPT_BUILD)/regfile_read_paths.log --layout $(EXCERPT_DEF) \
		--signoff-layout $(SIGNOFF_OUT)/layout/final.def --parasitics $(READ_PATH_SPEF) \
		--command "make excerpt-read-paths" --out $(EXCERPT_OUT)/regfile_read_paths.txt

# A false path from the read schedule's registers must be refused
excerpt-read-paths-bad:
	mkdir -p $(EXCERPT_BUILD)/bad
	{ cat constraints/func.sdc; echo 'set_false_path -from [get_cells -hierarchical {*u_schedule.current*}]'; } \
		> $(EXCERPT_BUILD)/bad/false_path.sdc
	if READ_PATH_DEF=$(EXCERPT_DEF) READ_PATH_SPEF=$(READ_PATH_SPEF) READ_PATH_SESSION=$(READ_PATH_SESSION) \
		READ_PATH_SDC=$(EXCERPT_BUILD)/bad/false_path.sdc $(EXCERPT_OPENROAD) scripts/regfile_read_paths.tcl \
		> $(EXCERPT_BUILD)/bad/false_path.log 2>&1; then \
		echo "excerpt-read-paths-bad: the false path passed"; exit 1; fi
	grep -q "FAIL  lane 0: 1 of 11 exceptions cover read paths" $(EXCERPT_BUILD)/bad/false_path.log || \
		{ echo "excerpt-read-paths-bad: refused for another reason"; exit 1; }
	echo "excerpt-read-paths-bad: the false path was refused, as it must be"

# Loop bound from the loop check's output
excerpt-loop:
	mkdir -p $(EXCERPT_OUT)
	python3 scripts/excerpt.py loop $(LOOP_LOG) --command "make excerpt-loop" --out $(EXCERPT_OUT)/loop_bound.txt

# Setup and hold on both releases of the standard cells, held to sign-off's own figures on the platform's
kit-timing: $(KIT_TIMING_SESSIONS)
	python3 scripts/kit_release_timing.py --build $(KIT_TIMING_BUILD) --layout $(KIT_TIMING_LAYOUT) \
		--signoff $(KIT_TIMING_SIGNOFF) --commit "$(KIT_TIMING_COMMIT)" --expect-def "$(KIT_TIMING_DEF_SHA)" \
		--command "$(strip $(KIT_TIMING_COMMAND))" --out $(EXCERPT_OUT)/kit_release_timing.txt

# One session: kit-timing-CORNER-MODE-RELEASE
$(KIT_TIMING_SESSIONS): kit-timing-%:
	mkdir -p $(KIT_TIMING_BUILD)
	rm -rf $(KIT_TIMING_BUILD)/$* $(KIT_TIMING_BUILD)/$*.log
	set -o pipefail; KIT_TIMING_CORNER=$(word 1,$(subst -, ,$*)) KIT_TIMING_MODE=$(word 2,$(subst -, ,$*)) \
		KIT_TIMING_RELEASE=$(word 3,$(subst -, ,$*)) KIT_TIMING_LAYOUT=$(KIT_TIMING_LAYOUT) \
		KIT_TIMING_SPEF_DIR=$(KIT_TIMING_SIGNOFF)/parasitics KIT_TIMING_OUT=$(KIT_TIMING_BUILD)/$* \
		sta -no_splash -threads $(KIT_TIMING_THREADS) -exit scripts/kit_release_timing.tcl 2>&1 \
		| tee $(KIT_TIMING_BUILD)/$*.log

# A session must refuse parasitics it cannot find, a library it cannot read and constraints that do not take
# The library is a stand-in written here with a valid header and a broken body, in a platform folder of its own.
KIT_TIMING_BAD := $(KIT_TIMING_BUILD)/bad
KIT_TIMING_BAD_SESSION = KIT_TIMING_CORNER=slow KIT_TIMING_MODE=func KIT_TIMING_RELEASE=0.1.3 \
	KIT_TIMING_LAYOUT=$(KIT_TIMING_LAYOUT) KIT_TIMING_OUT=$(KIT_TIMING_BAD)/out \
	sta -no_splash -threads $(KIT_TIMING_THREADS) -exit scripts/kit_release_timing.tcl

# Run one bad case, which must fail with the line given: NAME, SETTINGS, LINE
define kit_timing_bad_case
	if env $(2) $(KIT_TIMING_BAD_SESSION) > $(KIT_TIMING_BAD)/$(1).log 2>&1; then \
		echo "kit-timing-bad: $(1) passed"; exit 1; fi
	grep -q "^kit_release_timing: FAIL  $(3)" $(KIT_TIMING_BAD)/$(1).log || \
		{ echo "kit-timing-bad: $(1) was refused for another reason"; tail -n 3 $(KIT_TIMING_BAD)/$(1).log; exit 1; }
	echo "kit-timing-bad: $(1) was refused, as it must be"
endef

kit-timing-bad:
	rm -rf $(KIT_TIMING_BAD)
	mkdir -p $(KIT_TIMING_BAD)/empty $(KIT_TIMING_BAD)/flow/platforms/ihp-sg13g2/lib
	printf 'library (sg13g2_stdcell_slow_1p08V_125C) {\n  revision : "$$Revision: 0.1.3 $$";\n  cell (broken {\n' \
		> $(KIT_TIMING_BAD)/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	{ cat constraints/func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > $(KIT_TIMING_BAD)/lost.sdc
	$(call kit_timing_bad_case,no_parasitics,KIT_TIMING_SPEF_DIR=$(KIT_TIMING_BAD)/empty,missing parasitics)
	$(call kit_timing_bad_case,broken_library,KIT_TIMING_SPEF_DIR=$(KIT_TIMING_SIGNOFF)/parasitics \
		FLOW_HOME=$(KIT_TIMING_BAD)/flow,cannot read library)
	$(call kit_timing_bad_case,lost_constraint,KIT_TIMING_SPEF_DIR=$(KIT_TIMING_SIGNOFF)/parasitics \
		KIT_TIMING_SDC=$(KIT_TIMING_BAD)/lost.sdc,[0-9]* warnings while reading)
	echo "kit-timing-bad: every bad case was refused"

# Global-route overflow against the detailed route, with pictures
route-study:
	mkdir -p $(ROUTE_STUDY_OUT)
	set -o pipefail; python3 scripts/congestion_study.py --report $(ROUTE_STUDY_REPORT) --def $(ROUTE_STUDY_DEF) \
		--tech-lef $(EXCERPT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--cell-lef $(EXCERPT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--macro-lef $(EXCERPT_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--macro-lef $(EXCERPT_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
		--settings flow/settings.tcl --out $(ROUTE_STUDY_OUT) --caption "make route-study on $(ROUTE_STUDY_DEF)" \
		$(ROUTE_STUDY_WHAT_IF) 2>&1 | tee $(ROUTE_STUDY_OUT)/route_study.log

# Read-select and reset tree study inputs
# SELECT_TREE_LAYOUT and SELECT_TREE_SIGNOFF point the sessions at another build's final layout and sign-off
# output, and SELECT_TREE_COMMIT names the commit that built the layout. The slow 0.1.3 session also measures
# the layout, and the slow 0.1.4 session compares its paths with that session's.
# The slow 0.1.3 session picks the paths on the layout that it is given (the worst from the read-select
# registers and from the reset synchroniser to clock-gate enables) and writes them to paths.tcl, which the
# other sessions read, so every session waits for it.
SELECT_TREE_LAYOUT ?= $(FLOW_BUILD)/final
SELECT_TREE_SIGNOFF ?= $(SIGNOFF_OUT)
SELECT_TREE_BUILD ?= build/select_tree
SELECT_TREE_THREADS ?= 2
SELECT_TREE_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
SELECT_TREE_SESSIONS := select-tree-slow-func-0.1.3 select-tree-slow-func-0.1.4 select-tree-fast-shift-0.1.3 \
	select-tree-fast-func-0.1.3
SELECT_TREE_COMMAND = make$(patsubst -j%, -j %,$(filter -j%,$(MAKEFLAGS))) select-tree$(foreach name,FLOW_BUILD \
	SIGNOFF_OUT SELECT_TREE_LAYOUT SELECT_TREE_SIGNOFF SELECT_TREE_BUILD SELECT_TREE_THREADS SELECT_TREE_COMMIT, \
	$(if $(filter command line,$(origin $(name))), $(name)=$($(name))))
.PHONY: select-tree $(SELECT_TREE_SESSIONS)

# Read-select cones, the reset chain and their paths on both releases of the standard cells
select-tree: $(SELECT_TREE_SESSIONS)
	mkdir -p $(EXCERPT_OUT)
	{ echo "Read-select and reset buffer trees of the final layout"; \
	  echo "Made by: $(strip $(SELECT_TREE_COMMAND))"; \
	  echo "  (four openroad sessions of scripts/select_tree_report.tcl, one per corner, mode and cell release)"; \
	  echo "Layout: $(SELECT_TREE_LAYOUT)/wpe.def, sha256 $$(sha256sum $(SELECT_TREE_LAYOUT)/wpe.def | cut -c1-12)," \
	    "built from commit $(SELECT_TREE_COMMIT); sign-off output $(SELECT_TREE_SIGNOFF)"; \
	  for session in $(SELECT_TREE_SESSIONS:select-tree-%=%); do \
	    echo; cat $(SELECT_TREE_BUILD)/$$session/report.txt || exit 1; done; \
	} > $(EXCERPT_OUT)/select_tree_paths.txt

select-tree-slow-func-0.1.4 select-tree-fast-shift-0.1.3 select-tree-fast-func-0.1.3: select-tree-slow-func-0.1.3

# One session: select-tree-CORNER-MODE-RELEASE
$(SELECT_TREE_SESSIONS): select-tree-%:
	mkdir -p $(SELECT_TREE_BUILD)
	rm -rf $(SELECT_TREE_BUILD)/$* $(SELECT_TREE_BUILD)/$*.log
	set -o pipefail; SELECT_TREE_CORNER=$(word 1,$(subst -, ,$*)) SELECT_TREE_MODE=$(word 2,$(subst -, ,$*)) \
		SELECT_TREE_RELEASE=$(word 3,$(subst -, ,$*)) SELECT_TREE_LAYOUT=$(SELECT_TREE_LAYOUT) \
		SELECT_TREE_SIGNOFF=$(SELECT_TREE_SIGNOFF) SELECT_TREE_OUT=$(SELECT_TREE_BUILD)/$* \
		SELECT_TREE_PARTS="$(if $(filter slow-func-0.1.3,$*),layout timing,timing)" \
		SELECT_TREE_BEFORE=$(if $(filter slow-func-0.1.4,$*),$(SELECT_TREE_BUILD)/slow-func-0.1.3/splits.tsv) \
		SELECT_TREE_PATHS=$(if $(filter slow-func-0.1.3,$*),,$(SELECT_TREE_BUILD)/slow-func-0.1.3/paths.tcl) \
		openroad -no_init -no_splash -threads $(SELECT_TREE_THREADS) -exit scripts/select_tree_report.tcl 2>&1 \
		| tee $(SELECT_TREE_BUILD)/$*.log

# Power breakdown of a sign-off run with its power group, by class, unit and register group
# POWER_SIGNOFF names the run's output folder, POWER_NETLIST the final netlist that it signed off.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(FLOW_BUILD)/final/wpe.v
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LEF ?= $(EXCERPT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
POWER_REPORT ?= $(EXCERPT_BUILD)/power_breakdown.txt

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
		--liberty $(POWER_LIBERTY) --lef $(POWER_LEF) > $(POWER_REPORT)
	@echo "power-breakdown: wrote $(POWER_REPORT)"
