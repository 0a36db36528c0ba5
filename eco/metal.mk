# Revision 1 as a metal-only ECO on the kit-update ECO's database. The frozen
# RTL, model and testbench stay as they are, and the change is applied to a
# copy under build/metal.

METAL_DIR      := build/metal
METAL_SOURCES  := $(METAL_DIR)/src
METAL_PATCHES  := eco/revision1_rtl.patch eco/revision1_bench.patch
METAL_CONFIG   := signoff/dsd2pcm_metal.toml

.PHONY: metal-sources metal-bench

metal-sources:
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
		patch -s -p1 -d $(METAL_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/metal_design.py design.json $(METAL_SOURCES) --out $(METAL_DIR)/design.json

# The patched testbench on the patched RTL. The configuration names the
# raised extraction rules at every corner, so they are written first.
metal-bench: metal-sources kit-files
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/metal-bench

# The patched RTL synthesized again, as the equivalence check's reference
METAL_SYNTH_VARIANT := metal_synth

metal-synth: metal-sources
	$(FLOW_MAKE) FLOW_VARIANT=$(METAL_SYNTH_VARIANT) \
		VERILOG_FILES="$$(ls $(CURDIR)/$(METAL_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')" synth

# The ECO on the kit-update ECO's final database, at the raised capacitance
# and with the banned cells banned. It changes no cell, so the final step's
# setup margin swaps are off.
METAL_ECO_FROM      ?= $(KIT_ECO_VARIANT)
METAL_ECO_VARIANT   := metal_eco
METAL_ECO_CORES     ?= 8
METAL_ECO_FROM_DIR  := $(FLOW_WORK)/results/asap7/dsd2pcm/$(METAL_ECO_FROM)
METAL_ECO_DIR       := $(FLOW_WORK)/results/asap7/dsd2pcm/$(METAL_ECO_VARIANT)
METAL_ECO_CHECK     := $(METAL_CONFIG) -D variant=$(METAL_ECO_VARIANT) -D start=$(METAL_ECO_FROM)

METAL_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(METAL_ECO_CORES) \
	LAYER_PARASITICS_FILE=$(CURDIR)/eco/parasitics.tcl \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules KIT_DIR=$(KIT_DIR) SETUP_MARGIN_SWAPS=0

.PHONY: metal-synth metal-eco metal-eco-changes metal-timing

metal-eco: kit-files metal-synth
	mkdir -p $(METAL_ECO_DIR)
	rm -f $(METAL_ECO_DIR)/*
	for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc clock_period.txt scan_chains.txt; do \
		cp $(METAL_ECO_FROM_DIR)/$$file $(METAL_ECO_DIR)/ || exit 1; \
	done
	$(METAL_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=5_metal_eco \
		METAL_ECO_START=$(METAL_ECO_FROM_DIR)
	test -s $(METAL_ECO_DIR)/5_route.odb
	$(METAL_ECO_MAKE) do-finish do-gds
	test -s $(METAL_ECO_DIR)/6_final.gds
	mkdir -p build/signoff
	$(call route_fix,$(METAL_ECO_MAKE),$(METAL_ECO_DIR),$(METAL_ECO_CHECK),build/signoff/routing_$(METAL_ECO_VARIANT))

# Connections that changed, with the spares used, and the nets whose wires
# changed. No instance may change.
metal-eco-changes:
	DB=$(METAL_ECO_FROM_DIR)/6_final.odb OUT=$(METAL_DIR)/instances_before.tsv NETS=$(METAL_DIR)/nets_before.tsv \
		openroad -no_splash -exit eco/instances.tcl
	DB=$(METAL_ECO_DIR)/6_final.odb OUT=$(METAL_DIR)/instances_after.tsv NETS=$(METAL_DIR)/nets_after.tsv \
		openroad -no_splash -exit eco/instances.tcl
	$(PYTHON) eco/changes.py $(METAL_DIR)/instances_before.tsv $(METAL_DIR)/instances_after.tsv \
		--nets $(METAL_DIR)/nets_before.tsv $(METAL_DIR)/nets_after.tsv --out $(METAL_DIR)/changed_instances.tsv \
		--limit-pct 0
	cp $(METAL_ECO_DIR)/metal_eco_changes.tsv $(METAL_DIR)/changed_connections.tsv

# Slack and slew at the reconnected pins, before and after the ECO
metal-timing:
	for stage in before after; do \
		db=$(METAL_ECO_FROM_DIR)/6_final.odb; \
		[ $$stage = before ] || db=$(METAL_ECO_DIR)/6_final.odb; \
		$(METAL_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_timing.tcl RUN_LOG_NAME_STEM=metal_timing_$$stage \
			METAL_TIMING_DB=$$db METAL_TIMING_PINS=$(METAL_ECO_DIR)/metal_eco_changes.tsv \
			METAL_TIMING_OUT=$(CURDIR)/$(METAL_DIR)/timing_$$stage.tsv || exit 1; \
	done
