# Baltoro-PHS build: RTL checks, protocol models, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export THREADS

CONFIG := signoff/baltoro_phs.toml

-include flow/flow.mk
-include eco/spill_off/eco.mk

.PHONY: help test ci model bench mutants xcheck scan-sim signoff signoff-base

help:
	@echo "make test      what CI runs: lock, design, bench, mutants, the flow through global placement, early sign-off, own checks"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make bench     signoff checks lock, design and bench"
	@echo "make signoff   release 1.1's flow from a clean build to GDS and the spill-off change on it, every"
	@echo "               sign-off check of both and the own scripts"

test ci:
	bash tests/ci.sh

model:
	bash model/run.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff_mutants

# make xcheck XCHECK_NETLISTS="build/flow/1_synth.v build/flow/6_final.v" adds the final netlist
XCHECK_NETLISTS ?= build/flow/1_synth.v
xcheck: $(XCHECK_NETLISTS)
	bash tests/xcheck/run.sh $(XCHECK_NETLISTS)

scan-sim: build/flow/3_4_spares.v
	bash tests/scan/run.sh build/flow/3_4_spares.v build/flow/scan_chains.txt

# From a clean build: release 1.1's routed database and GDS, then its sign-off and own scripts beside the
# spill-off change made on that database, with its own sign-off and own scripts; every step runs, and any
# failure fails the target
signoff:
	rm -rf build/flow build/handoff build/eco build/signoff_full
	$(MAKE) gds
	@$(MAKE) signoff-base > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) signoff-spill-off > build/signoff_spill_off.log 2>&1 & change=$$!; \
	status=0; \
	wait $$base || status=1; \
	wait $$change || status=1; \
	grep -h -E "^SIGNOFF|^(xcheck|scan|spare check|mutants):" build/signoff_base.log build/signoff_spill_off.log; \
	exit $$status

# Release 1.1's database: hand-off, sign-off, own checks, timing, pictures, four-state and scan simulations
signoff-base:
	@status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(CONFIG) -j $(FLOW_THREADS) --out build/signoff_full || status=1; \
	$(MAKE) checks-final check-fails || status=1; \
	$(MAKE) final-timing || status=1; \
	$(MAKE) pictures || status=1; \
	mkdir -p build/handoff/reports; \
	cp build/signoff_full/report.json build/handoff/reports/signoff_report.json || status=1; \
	cp $(FLOW)/reports/cell_audit.txt build/handoff/reports/cell_audit.txt || status=1; \
	bash tests/xcheck/run.sh build/flow/1_synth.v build/flow/6_final.v || status=1; \
	bash tests/scan/run.sh build/flow/6_final.v build/flow/scan_chains.txt || status=1; \
	exit $$status
