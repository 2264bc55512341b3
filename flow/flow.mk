# Physical flow of baltoro_phs through placement; included by the top Makefile, run from the project root
FLOW := build/flow
FLOW_LOG := $(FLOW)/log
FLOW_THREADS := 4
OPENROAD_RUN := openroad -no_init -threads $(FLOW_THREADS) -exit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NUM_CORES ?=
export FLOW_HOME

# Each stage logs to $(FLOW_LOG) and adds its run time to $(FLOW)/stage_times.txt
define stage
	@test -d build || mkdir -p "$$(readlink build)"
	@mkdir -p $(FLOW_LOG)
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_LOG)/$(1).log 2>&1; then tail -20 $(FLOW_LOG)/$(1).log; echo "stage $(1) failed, see $(FLOW_LOG)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW)/stage_times.txt; \
	echo "stage $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: lib synth synth-units floorplan pdn taps scan-swap global-place scan-stitch place place-report ci-flow flow-clean checks check-fails

lib: $(FLOW)/lib/removed.txt
$(FLOW)/lib/removed.txt: flow/cell_list.py
	$(call stage,0_lib,python3 flow/cell_list.py --kit $(FLOW_HOME)/platforms/asap7 --out $(FLOW)/lib)
	@grep -c . $(FLOW)/lib/removed.txt | sed 's/^/cells removed: /'

synth: $(FLOW)/1_synth.v
$(FLOW)/1_synth.v: $(FLOW)/lib/removed.txt flow/synth.tcl flow/settings.tcl $(RTL_FILES) design.json
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	$(call stage,1_synth,RTL_FILES="$(RTL_FILES)" NUM_CORES="$(NUM_CORES)" SYNTH_HIERARCHY=0 yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .*cells$$" $(FLOW)/synth_stat.txt | head -1
	python3 scripts/cell_audit.py $@

# Cell counts by unit, from a synthesis that keeps the hierarchy; not part of the flow
synth-units: $(FLOW)/lib/removed.txt
	$(call stage,1_synth_units,RTL_FILES="$(RTL_FILES)" NUM_CORES="$(NUM_CORES)" SYNTH_HIERARCHY=1 yosys -c flow/synth.tcl)
	@awk '/^=== /{unit=$$2} /^ +[0-9]+ .*cells$$/{print unit, $$1}' $(FLOW)/synth_units.txt

floorplan: $(FLOW)/2_1_floorplan.odb
$(FLOW)/2_1_floorplan.odb: $(FLOW)/1_synth.v flow/floorplan.tcl flow/libs.tcl flow/settings.tcl
	$(call stage,2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	@grep -E "^(outline|macros):" $(FLOW_LOG)/2_1_floorplan.log

pdn: $(FLOW)/2_2_pdn.odb
$(FLOW)/2_2_pdn.odb: $(FLOW)/2_1_floorplan.odb flow/pdn.tcl
	$(call stage,2_2_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

taps: $(FLOW)/2_3_taps.odb
$(FLOW)/2_3_taps.odb: $(FLOW)/2_2_pdn.odb flow/taps.tcl
	$(call stage,2_3_taps,$(OPENROAD_RUN) flow/taps.tcl)

scan-swap: $(FLOW)/2_4_scan_swap.odb
$(FLOW)/2_4_scan_swap.odb: $(FLOW)/2_3_taps.odb flow/scan_swap.tcl
	$(call stage,2_4_scan_swap,$(OPENROAD_RUN) flow/scan_swap.tcl)
	@grep "^scan:" $(FLOW_LOG)/2_4_scan_swap.log

global-place: $(FLOW)/3_1_global_place.odb
$(FLOW)/3_1_global_place.odb: $(FLOW)/2_4_scan_swap.odb flow/global_place.tcl sdc/baltoro_phs_func.sdc
	$(call stage,3_1_global_place,$(OPENROAD_RUN) flow/global_place.tcl)

scan-stitch: $(FLOW)/3_2_scan_stitch.odb
$(FLOW)/3_2_scan_stitch.odb: $(FLOW)/3_1_global_place.odb flow/scan_stitch.tcl
	$(call stage,3_2_scan_stitch,$(OPENROAD_RUN) flow/scan_stitch.tcl)
	@grep "^scan:" $(FLOW_LOG)/3_2_scan_stitch.log

place: $(FLOW)/3_3_place.odb
$(FLOW)/3_3_place.odb: $(FLOW)/3_2_scan_stitch.odb flow/place.tcl sdc/baltoro_phs_func.sdc
	$(call stage,3_3_place,$(OPENROAD_RUN) flow/place.tcl)

place-report: $(FLOW)/3_3_place.odb flow/place_report.tcl sdc/baltoro_phs_func.sdc sdc/baltoro_phs_shift.sdc
	$(call stage,3_4_report_func,FLOW_MODE=func $(OPENROAD_RUN) flow/place_report.tcl)
	$(call stage,3_4_report_shift,FLOW_MODE=shift $(OPENROAD_RUN) flow/place_report.tcl)
	@grep -hE "^(wns|tns|worst|placed design)" $(FLOW_LOG)/3_4_report_func.log $(FLOW_LOG)/3_4_report_shift.log

# Own checks on what the flow produced
checks: $(FLOW)/3_3_place.odb
	python3 scripts/cell_audit.py $(FLOW)/1_synth.v $(FLOW)/2_1_floorplan.v $(FLOW)/3_3_place.v
	python3 scripts/slvt_share.py $(FLOW)/3_3_place.v
	$(OPENROAD_RUN) -python scripts/floorplan_check.py $(FLOW)/3_3_place.odb $(FLOW)/scan_chains.txt

# Each own check must fail on its bad input
check-fails:
	! python3 scripts/cell_audit.py tests/cases/audit_excluded_cells.v
	! python3 scripts/slvt_share.py tests/cases/slvt_over_share.v
	! $(OPENROAD_RUN) -python scripts/floorplan_check.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad_chains.txt
	@echo "every own check failed on its bad input"

# What CI runs of the flow: through global placement, the early sign-off on the placed database, own checks
ci-flow: global-place place place-report checks check-fails
	signoff run signoff/baltoro_phs.toml --early $(FLOW)/3_3_place.odb --out build/signoff_early

flow-clean:
	rm -rf $(FLOW)
