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
# signoff itself. Every part runs, and the target fails if any of them does.
FINAL_DIR := build/flow/results/asap7/dsd2pcm/$(FLOW_VARIANT)

signoff:
	$(MAKE) finish
	@failed=""; \
	$(MAKE) layout-checks || failed="$$failed layout-checks"; \
	BUILD_DIR=$(CURDIR)/build/scan/final bash tests/scan/run.sh $(FINAL_DIR)/6_final.v \
		$(FINAL_DIR)/scan_chains.txt || failed="$$failed scan-shift"; \
	$(MAKE) fourstate || failed="$$failed fourstate"; \
	$(MAKE) eco-census PLACED_DB=$(FINAL_DIR)/6_final.odb || failed="$$failed eco-census"; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

clean:
	rm -rf build/*
