# dsd2pcm build and check targets. Everything is written under build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG := signoff/dsd2pcm.toml

.PHONY: all tables tables-check bench mutants coverage fourstate early eco-census ci signoff clean

all: tables-check bench fourstate

include flow/Makefile.inc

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

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# four-state simulation of the RTL after reset
fourstate:
	bash tests/fourstate/run.sh

# constraints and taps on the placed database
PLACED_DB := build/flow/results/asap7/dsd2pcm/$(FLOW_VARIANT)/3_place.odb

early:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DB)

# kit-update census on the placed database
eco-census:
	$(PYTHON) eco/banned_cells.py --out build/eco/banned.txt
	DB=$(PLACED_DB) BANNED=build/eco/banned.txt openroad -no_splash -exit eco/census.tcl

# the test command of continuous integration
ci: tables-check fourstate
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) flow-check
	$(MAKE) early
	@echo "ci: 5 passed, 0 failed"

# The whole sign-off: the flow from synthesis to GDS, then the project's own
# checks on the final database and netlist, the four-state simulation and
# signoff itself. When sign-off's timing and electrical checks find misses
# on the flow's database, the ECO stage repairs them on that database, and
# everything after runs on the ECO's result. Every part runs, and the target
# fails if any of them does.
CLOSURE_DIR := build/signoff/closure
ALL_PASSED  := $(PYTHON) -c "import json, sys; checks = json.load(open(sys.argv[1]))['checks']; sys.exit(any(c['status'] != 'pass' for c in checks.values()))"

signoff:
	$(MAKE) finish
	-$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --only slack,electrical --out $(CLOSURE_DIR)
	@variant=$(FLOW_VARIANT); \
	if ! $(ALL_PASSED) $(CLOSURE_DIR)/report.json; then \
		echo "signoff: misses on $(FLOW_VARIANT), running the ECO stage"; \
		$(MAKE) eco ECO_FROM=$(FLOW_VARIANT) ECO_VARIANT=eco || exit 1; \
		variant=eco; \
	fi; \
	final=build/flow/results/asap7/dsd2pcm/$$variant; \
	failed=""; \
	$(MAKE) layout-checks FLOW_VARIANT=$$variant || failed="$$failed layout-checks"; \
	BUILD_DIR=$(CURDIR)/build/scan/final bash tests/scan/run.sh $$final/6_final.v \
		$$final/scan_chains.txt || failed="$$failed scan-shift"; \
	$(MAKE) fourstate || failed="$$failed fourstate"; \
	$(MAKE) eco-census PLACED_DB=$$final/6_final.odb || failed="$$failed eco-census"; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=$$variant || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed on $$variant:$$failed"; exit 1; fi; \
	echo "signoff: every part passed on $$variant"

clean:
	rm -rf build/*
