# Baltoro-PHS build: RTL checks, protocol models, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export THREADS

CONFIG := signoff/baltoro_phs.toml

-include flow/flow.mk
-include eco/spill_off/eco.mk

.PHONY: help test ci model bench mutants xcheck scan-sim signoff

help:
	@echo "make test      what CI runs: lock, design, bench, mutants, the flow through global placement, early sign-off, own checks"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make bench     signoff checks lock, design and bench"
	@echo "make signoff   the flow from a clean build to GDS, every sign-off check and the own scripts"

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

# From a clean build to GDS, every sign-off check, and the own scripts on the final netlist
signoff:
	@status=0; \
	$(MAKE) flow-signoff || status=1; \
	bash tests/xcheck/run.sh build/flow/1_synth.v build/flow/6_final.v || status=1; \
	bash tests/scan/run.sh build/flow/6_final.v build/flow/scan_chains.txt || status=1; \
	exit $$status
