# Kit update ECO on the signed-off database, written as the flow variant kit_eco

KIT_ECO_FROM         ?= base
KIT_ECO_VARIANT      := kit_eco
KIT_ECO_CORES        ?= 12
KIT_ECO_SETUP_MARGIN ?= 20
KIT_ECO_HOLD_MARGIN  ?= 5
KIT_ECO_FROM_DIR     := $(FLOW_WORK)/results/asap7/dsd2pcm/$(KIT_ECO_FROM)
KIT_ECO_DIR          := $(FLOW_WORK)/results/asap7/dsd2pcm/$(KIT_ECO_VARIANT)

# The ECO's estimates and the final extraction use the raised capacitance.
KIT_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(KIT_ECO_VARIANT) \
	LAYER_PARASITICS_FILE=$(CURDIR)/eco/parasitics.tcl \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules KIT_DIR=$(KIT_DIR)

.PHONY: kit-files kit-eco kit-eco-changes

kit-files:
	$(PYTHON) eco/banned_cells.py --out $(KIT_DIR)/banned.txt
	$(PYTHON) scripts/kit_capacitance.py --out $(KIT_DIR)

# The stage reruns when the signed-off database or one of its own scripts
# is newer than its GDS.
KIT_ECO_SOURCES := eco/kit_eco.tcl eco/parasitics.tcl eco/banned_cells.py scripts/kit_capacitance.py

kit-eco: kit-files $(KIT_ECO_DIR)/6_final.gds

$(KIT_ECO_DIR)/6_final.gds: $(KIT_ECO_FROM_DIR)/6_final.odb $(KIT_ECO_SOURCES)
	mkdir -p $(KIT_ECO_DIR)
	rm -f $(KIT_ECO_DIR)/*
	for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc clock_period.txt scan_chains.txt; do \
		cp $(KIT_ECO_FROM_DIR)/$$file $(KIT_ECO_DIR)/ || exit 1; \
	done
	$(KIT_ECO_MAKE) NUM_CORES=$(KIT_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=5_kit_eco \
		KIT_ECO_START=$(KIT_ECO_FROM_DIR) KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN) \
		KIT_ECO_HOLD_MARGIN=$(KIT_ECO_HOLD_MARGIN)
	test -s $(KIT_ECO_DIR)/5_route.odb
	$(KIT_ECO_MAKE) NUM_CORES=$(KIT_ECO_CORES) do-finish do-gds
	test -s $@

# Changed instances, against the signed-off database
kit-eco-changes:
	DB=$(KIT_ECO_FROM_DIR)/6_final.odb OUT=$(KIT_DIR)/instances_before.tsv openroad -no_splash -exit eco/instances.tcl
	DB=$(KIT_ECO_DIR)/6_final.odb OUT=$(KIT_DIR)/instances_after.tsv openroad -no_splash -exit eco/instances.tcl
	$(PYTHON) eco/changes.py $(KIT_DIR)/instances_before.tsv $(KIT_DIR)/instances_after.tsv \
		--out $(KIT_DIR)/changed_instances.tsv
