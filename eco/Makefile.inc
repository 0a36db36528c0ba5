# Kit update ECO on the signed-off database, written as the flow variant kit_eco

KIT_ECO_FROM         ?= base
KIT_ECO_VARIANT      := kit_eco
KIT_ECO_CORES        ?= 12
KIT_ECO_SETUP_MARGIN ?= 20
# Setup target of the routed ECO, at the raised extraction: release 1.1's
# ECO signed off at +25.7 ps at SS.
KIT_ECO_ROUTED_SETUP_TARGET ?= 26
KIT_ECO_FROM_DIR     := $(FLOW_WORK)/results/asap7/dsd2pcm/$(KIT_ECO_FROM)
KIT_ECO_DIR          := $(FLOW_WORK)/results/asap7/dsd2pcm/$(KIT_ECO_VARIANT)

# The ECO's estimates and the final extraction use the raised capacitance.
KIT_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(KIT_ECO_VARIANT) \
	LAYER_PARASITICS_FILE=$(CURDIR)/eco/parasitics.tcl \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules KIT_DIR=$(KIT_DIR) \
	ROUTED_SETUP_TARGET=$(KIT_ECO_ROUTED_SETUP_TARGET)

.PHONY: kit-files kit-eco kit-eco-run kit-eco-changes

kit-files:
	$(PYTHON) eco/banned_cells.py --out $(KIT_DIR)/banned.txt
	$(PYTHON) scripts/kit_capacitance.py --out $(KIT_DIR)

# The stage reruns when the content of an input or a setting differs from
# that of its last complete run, and not when only file dates change. The
# stamp holds a checksum of the inputs' contents and of the settings: the
# start variant, the ECO's margin, and the flow settings that the ECO reads,
# whether from flow/config.mk or from the command line.
KIT_ECO_INPUTS := $(addprefix $(KIT_ECO_FROM_DIR)/,6_final.odb 6_final.sdc 1_2_yosys.v 1_2_yosys.sdc \
		1_synth.sdc clock_period.txt scan_chains.txt) \
	$(addprefix $(KIT_DIR)/,banned.txt rcx_patterns.rules setRC.tcl) \
	eco/kit_eco.tcl eco/parasitics.tcl flow/eco_route.tcl flow/route_repair.tcl flow/routing_nets.py flow/hold_repair.tcl flow/config.mk \
	flow/final_report.tcl flow/setup_margin.tcl flow/setup_margin_run.tcl eco/banned_cells.py scripts/kit_capacitance.py
KIT_ECO_SETTINGS := KIT_ECO_FROM=$(KIT_ECO_FROM) KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN) \
	KIT_ECO_ROUTED_SETUP_TARGET=$(KIT_ECO_ROUTED_SETUP_TARGET) \
	$(foreach name,SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FUNCTIONAL_HOLD_MARGIN SCAN_HOP_HOLD_MARGIN \
		LEGALIZER_REACH FILL_CELLS,$(name)=$($(name))) DONT_USE_CELLS=$(FLOW_DONT_USE)
KIT_ECO_STAMP := $(KIT_ECO_DIR)/kit_eco.stamp
KIT_ECO_CHECK := signoff/dsd2pcm_eco.toml -D variant=$(KIT_ECO_VARIANT) -D start=$(KIT_ECO_FROM)

kit-eco: kit-files
	@sums=$$(sha256sum $(KIT_ECO_INPUTS)) || { echo "kit-eco: an input is missing"; exit 1; }; \
	stamp=$$( { echo "$$sums" | cut -d' ' -f1; echo '$(KIT_ECO_SETTINGS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -s $(KIT_ECO_DIR)/6_final.gds ] && [ "$$(cat $(KIT_ECO_STAMP) 2>/dev/null)" = "$$stamp" ]; then \
		echo "kit-eco: $(KIT_ECO_DIR) is up to date with its inputs"; \
	else \
		$(MAKE) --no-print-directory kit-eco-run KIT_ECO_CHECKSUM=$$stamp; \
	fi

kit-eco-run:
	mkdir -p $(KIT_ECO_DIR)
	rm -f $(KIT_ECO_DIR)/*
	for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc clock_period.txt scan_chains.txt; do \
		cp $(KIT_ECO_FROM_DIR)/$$file $(KIT_ECO_DIR)/ || exit 1; \
	done
	$(KIT_ECO_MAKE) NUM_CORES=$(KIT_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=5_kit_eco \
		KIT_ECO_START=$(KIT_ECO_FROM_DIR) KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN)
	test -s $(KIT_ECO_DIR)/5_route.odb
	$(KIT_ECO_MAKE) NUM_CORES=$(KIT_ECO_CORES) do-finish do-gds
	test -s $(KIT_ECO_DIR)/6_final.gds
	mkdir -p build/signoff
	$(call route_fix,$(KIT_ECO_MAKE) NUM_CORES=$(KIT_ECO_CORES),$(KIT_ECO_DIR),$(KIT_ECO_CHECK),build/signoff/routing_$(KIT_ECO_VARIANT))
	echo "$(KIT_ECO_CHECKSUM)" > $(KIT_ECO_STAMP)

# Changed instances and nets whose wires changed, against the signed-off database
kit-eco-changes:
	DB=$(KIT_ECO_FROM_DIR)/6_final.odb OUT=$(KIT_DIR)/instances_before.tsv NETS=$(KIT_DIR)/nets_before.tsv \
		openroad -no_splash -exit eco/instances.tcl
	DB=$(KIT_ECO_DIR)/6_final.odb OUT=$(KIT_DIR)/instances_after.tsv NETS=$(KIT_DIR)/nets_after.tsv \
		openroad -no_splash -exit eco/instances.tcl
	$(PYTHON) eco/changes.py $(KIT_DIR)/instances_before.tsv $(KIT_DIR)/instances_after.tsv \
		--nets $(KIT_DIR)/nets_before.tsv $(KIT_DIR)/nets_after.tsv --out $(KIT_DIR)/changed_instances.tsv
