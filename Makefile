# Croaker-WGE build and check targets
#
# make ci         what CI runs on every landing (about 20 minutes on 15 cores)
# make signoff    rebuild to GDS from a clean tree and run the full sign-off
# make views      hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
# make rule-report  doc/rules-report.rst from the judged block and the idle run

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/croaker_wge.toml
# Runs repeat exactly only at one thread count. The closing runs are made at 11,
# so that a plain `make signoff` rebuilds the recorded block.
THREADS ?= 11
NUM_CORES ?= $(THREADS)
PYTHON ?= python3

include flow/flow.mk
include tests/checks.mk
include flow/views.mk
include flow/eco.mk
include flow/report.mk

SYNTH_NETLIST := $(RESULTS)/1_2_yosys.v
PLACED_DB := $(RESULTS)/3_5_place_dp.odb

.PHONY: ci ci-function ci-layout lock model-test cases unit formal bench-src bench early size floorplan-check signoff

# The function checks and the placement run side by side: the flow takes THREADS
# threads and the bench the cores left, each part printing its steps' times.
BENCH_JOBS ?= $(THREADS)
ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-layout BENCH_JOBS=6

ci-function:
	@for step in lock model-test unit formal bench; do \
	  start=$$SECONDS; $(MAKE) -j1 --no-print-directory $$step || exit 1; \
	  echo "ci: $$step took $$((SECONDS - start)) s"; \
	done

ci-layout:
	@for step in place size floorplan-check early; do \
	  start=$$SECONDS; $(MAKE) -j1 --no-print-directory $$step || exit 1; \
	  echo "ci: $$step took $$((SECONDS - start)) s"; \
	done

# Specification side
lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

# Unit benches
unit:
	tests/scripts/run_units.sh build/unit

# Proof that the surviving kernel-map counter mutant changes nothing that is read
formal:
	tests/formal/kmap_hold/run.sh build/formal/kmap_hold

# The top-level bench is locked at the specification's first register revision.
# Its register changes since are a patch, applied to the copy that design.json
# names; the build fails if the patch does not apply exactly.
BENCH_SRC := build/bench
bench-src:
	rm -rf $(BENCH_SRC).new
	mkdir -p $(BENCH_SRC).new/tb
	cp tb/croaker_wge_tb.sv $(BENCH_SRC).new/tb/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BENCH_SRC).new < tests/bench/croaker_wge_tb.patch
	rm -rf $(BENCH_SRC)
	mv $(BENCH_SRC).new $(BENCH_SRC)

# Top-level bench and mutants, judged by the sign-off command
bench: bench-src
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/signoff/function

# Placed-database checks
size: synth
	$(PYTHON) tests/scripts/check_size.py $(SYNTH_NETLIST) --max 75000

floorplan-check: place
	openroad -python -exit tests/check_floorplan.py $(PLACED_DB)
	! openroad -python -exit tests/check_floorplan.py $(PLACED_DB) tests/cases/floorplan_bad/edits.json > build/floorplan_bad.log 2>&1
	@echo "floorplan check fails on the damaged copy, as it must"
	$(MAKE) --no-print-directory spares spares-bad CHECK_DB=$(PLACED_DB)

early: place
	signoff run $(CONFIG) --early $(PLACED_DB) -j $(THREADS) --out build/signoff/early

# Full build to GDS, the timing ECO on the routed block, then the sign-off command
# and our own checks on the ECO's block; fails if any of them fails. If the ECO
# fails, sign-off and the checks still run, on the routed block before it, so that
# every check has a figure. The checks run with -k, so that one failing check
# does not keep the others from their figures (full-3 stopped at the clock tree).
# The rule report, the table of hold-repair cells and the hand-off views are then
# written from the block that was judged.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: final bench-src
	status=0; variant=eco; \
	$(MAKE) eco || { status=1; variant=base; echo "signoff: the ECO failed, judging the routed block before it"; }; \
	results=$(BUILD_DIR)/results/asap7/croaker_wge/$$variant; \
	signoff run $(CONFIG) -D variant=$$variant -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks CHECK_DB=$$results/6_final.odb CHECK_SPEF=$$results/6_final.spef \
	  RULES_DB=$$results/6_final.odb || status=1; \
	$(MAKE) -k rule-report rule-report-bad RULES_DB=$$results/6_final.odb || status=1; \
	$(MAKE) -k hold-table hold-table-bad || status=1; \
	$(MAKE) -k views VIEWS_DB=$$results/6_final.odb VIEWS_STAGE= || status=1; \
	exit $$status
