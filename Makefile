# dsd2pcm build and check targets. Everything is written under build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG := signoff/dsd2pcm.toml

.PHONY: all tables tables-check bench mutants formal coverage fourstate early eco-census ci signoff signoff-checks clean

all: tables-check bench fourstate

include flow/Makefile.inc
include eco/Makefile.inc
include eco/metal.mk

# table contents and output shift
tables:
	$(PYTHON) scripts/gen_tables.py

tables-check:
	mkdir -p build/tables/tests/cases build/tables/rtl
	$(PYTHON) scripts/gen_tables.py --root build/tables
	diff -q build/tables/tests/cases/partial_sums.hex tests/cases/partial_sums.hex
	diff -q build/tables/rtl/d2p_filter_pkg.sv rtl/d2p_filter_pkg.sv

# bench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

# Equivalence proofs of the mutants that survive the bench
formal:
	$(PYTHON) formal/prove.py -j 4 --out build/formal

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# four-state simulation of the RTL after reset
fourstate:
	bash tests/fourstate/run.sh

# constraints and taps on the placed database
PLACED_DB := build/flow/results/asap7/dsd2pcm/$(FLOW_VARIANT)/3_place.odb

early:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DB)

# kit update census on the placed database, at most LIMIT_PCT of banned cells
LIMIT_PCT ?= 8

eco-census:
	$(PYTHON) eco/banned_cells.py --out $(dir $(PLACED_DB))banned.txt
	DB=$(PLACED_DB) BANNED=$(dir $(PLACED_DB))banned.txt LIMIT_PCT=$(LIMIT_PCT) openroad -no_splash -exit eco/census.tcl

# the test command of continuous integration
ci: tables-check fourstate
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) metal-bench
	$(MAKE) flow-check
	$(MAKE) early
	@echo "ci: 6 passed, 0 failed"

# Own checks and sign-off of one configuration: core utilization, SLVT
# share, the stream port registers and the clock tree, the scan shift
# simulation of the final netlist, the four-state simulation of the RTL and
# of the final netlist, the kit update census (CENSUS_LIMIT_PCT of
# banned cells at most), CHECK_EXTRA and signoff itself, with SIGNOFF_FLAGS
# (--release for a release). Every part runs, and the target fails if any
# of them does.
CHECK_VARIANT    ?= base
CHECK_CONFIG     ?= $(CONFIG)
CHECK_EXTRA      ?=
CENSUS_LIMIT_PCT ?= 8
SIGNOFF_FLAGS    ?=
FOURSTATE_RTL    ?= rtl

signoff-checks:
	@final=build/flow/results/asap7/dsd2pcm/$(CHECK_VARIANT); \
	failed=""; \
	$(MAKE) layout-checks FLOW_VARIANT=$(CHECK_VARIANT) || failed="$$failed layout-checks"; \
	BUILD_DIR=$(CURDIR)/build/scan/$(CHECK_VARIANT) bash tests/scan/run.sh $$final/6_final.v \
		$$final/scan_chains.txt || failed="$$failed scan-shift"; \
	BUILD_DIR=$(CURDIR)/build/fourstate/$(CHECK_VARIANT) FOURSTATE_RTL=$(FOURSTATE_RTL) bash tests/fourstate/run.sh \
		|| failed="$$failed fourstate"; \
	BUILD_DIR=$(CURDIR)/build/fourstate/$(CHECK_VARIANT) bash tests/fourstate/netlist.sh $$final/6_final.v \
		|| failed="$$failed fourstate-netlist"; \
	$(MAKE) eco-census PLACED_DB=$$final/6_final.odb LIMIT_PCT=$(CENSUS_LIMIT_PCT) || failed="$$failed eco-census"; \
	for target in $(CHECK_EXTRA); do \
		$(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	$(SIGNOFF) run $(CHECK_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(CHECK_VARIANT) $(CHECK_ARGS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed on $(CHECK_VARIANT):$$failed"; exit 1; fi; \
	echo "signoff: every part passed on $(CHECK_VARIANT)"

# The whole sign-off of the three configurations. The first closure is the
# flow from synthesis to GDS. When sign-off's timing and electrical checks
# find misses on it, the closure ECO stage repairs them on that database,
# and the signed-off database is the ECO's. The kit-update ECO then starts
# from the signed-off database, and the metal-only ECO of revision 1 from
# the kit-update ECO's. Their detailed routing takes up to 45 GB, so they
# run alone, and the three configurations' checks and sign-off run side by
# side after them, on BESIDE_CORES each. Every part runs, and the target
# fails if any of them does.
CLOSURE_DIR   := build/signoff/closure
SIGNOFF_LOGS  := build/signoff/logs
BESIDE_CORES  ?= 5
ALL_PASSED    := $(PYTHON) -c "import json, sys; checks = json.load(open(sys.argv[1]))['checks']; sys.exit(any(c['status'] != 'pass' for c in checks.values()))"

signoff:
	$(MAKE) finish
	-$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --only slack,electrical --out $(CLOSURE_DIR)
	@variant=$(FLOW_VARIANT); \
	if ! $(ALL_PASSED) $(CLOSURE_DIR)/report.json; then \
		echo "signoff: misses on $(FLOW_VARIANT), running the ECO stage"; \
		$(MAKE) eco ECO_FROM=$(FLOW_VARIANT) ECO_VARIANT=eco || exit 1; \
		variant=eco; \
	fi; \
	failed=""; \
	$(MAKE) kit-eco KIT_ECO_FROM=$$variant || failed="kit-eco"; \
	if [ -z "$$failed" ]; then \
		$(MAKE) metal-eco KIT_ECO_FROM=$$variant || failed="metal-eco"; \
	fi; \
	mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/*; \
	( $(MAKE) signoff-checks CHECK_VARIANT=$$variant SIGNOFF_CORES=$(BESIDE_CORES) \
		> $(SIGNOFF_LOGS)/$$variant.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$variant.status ) & \
	if [ "$$failed" != "kit-eco" ]; then \
		( $(MAKE) signoff-checks CHECK_VARIANT=$(KIT_ECO_VARIANT) CHECK_CONFIG=signoff/dsd2pcm_eco.toml \
			CHECK_ARGS="-D start=$$variant" CHECK_EXTRA=kit-eco-changes CENSUS_LIMIT_PCT=0 \
			KIT_ECO_FROM=$$variant SIGNOFF_CORES=$(BESIDE_CORES) \
			> $(SIGNOFF_LOGS)/$(KIT_ECO_VARIANT).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(KIT_ECO_VARIANT).status ) & \
	fi; \
	if [ -z "$$failed" ]; then \
		$(MAKE) signoff-checks CHECK_VARIANT=$(METAL_ECO_VARIANT) CHECK_CONFIG=$(METAL_CONFIG) \
			CHECK_ARGS="-D start=$(KIT_ECO_VARIANT)" CHECK_EXTRA=metal-eco-changes CENSUS_LIMIT_PCT=0 \
			FOURSTATE_RTL=$(METAL_SOURCES)/rtl KIT_ECO_FROM=$$variant SIGNOFF_CORES=$(BESIDE_CORES) \
			> $(SIGNOFF_LOGS)/$(METAL_ECO_VARIANT).log 2>&1 || failed="$(METAL_ECO_VARIANT)"; \
	fi; \
	wait; \
	for checked in $$variant $(KIT_ECO_VARIANT); do \
		[ -f $(SIGNOFF_LOGS)/$$checked.status ] || continue; \
		tail -n 40 $(SIGNOFF_LOGS)/$$checked.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$checked.status)" = 0 ] || failed="$$checked $$failed"; \
	done; \
	[ ! -f $(SIGNOFF_LOGS)/$(METAL_ECO_VARIANT).log ] || tail -n 40 $(SIGNOFF_LOGS)/$(METAL_ECO_VARIANT).log; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every part passed on $$variant, $(KIT_ECO_VARIANT) and $(METAL_ECO_VARIANT)"

clean:
	rm -rf build/*
