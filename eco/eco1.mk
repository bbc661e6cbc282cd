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
