# Release 1.2: THRESH.spill = 0 turns spilling off, as a metal-only change on the spares of release 1.1's
# routed database; included by the top Makefile, run from the project root
ECO := build/eco/spill_off
ECO_SRC := $(ECO)/src
ECO_CONFIG := signoff/baltoro_phs_spill_off.toml
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/spill_off/design.json"))["files"]))')

# Release 1.1's scripts run unchanged on the ECO's files from folders of links, in which build/flow is
# the ECO's own folder and the libraries and scan chains are the flow's
ECO_FLOW := $(ECO)/flow
ECO_ROOT := $(ECO)/root
ECO_SYNTH_ROOT := $(ECO)/synth_root

.PHONY: eco-source eco-synth eco-change eco-route eco-final eco-gds eco-handoff eco-final-timing eco-checks eco-pictures eco-flow signoff-spill-off

# Release 1.1's RTL and testbench, copied and patched
eco-source: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(call inputs,eco/spill_off/spill_off.patch $(wildcard rtl/*.sv tb/*.sv))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/spill_off/spill_off.patch > $@
	@cat $@

$(ECO)/links.txt: eco/spill_off/eco.mk
	mkdir -p $(ECO_FLOW) $(ECO)/handoff $(ECO_ROOT)/build $(ECO_SYNTH_ROOT)/build $(ECO)/synth
	for item in flow sdc scripts models tests; do ln -sfn $(CURDIR)/$$item $(ECO_ROOT)/$$item; done
	ln -sfn $(CURDIR)/eco/spill_off/design.json $(ECO_ROOT)/design.json
	ln -sfn $(CURDIR)/build/eco $(ECO_ROOT)/build/eco
	ln -sfn $(CURDIR)/flow $(ECO_SYNTH_ROOT)/flow
	ln -sfn $(CURDIR)/$(ECO_FLOW) $(ECO_ROOT)/build/flow
	ln -sfn $(CURDIR)/$(ECO)/handoff $(ECO_ROOT)/build/handoff
	ln -sfn $(CURDIR)/$(ECO)/synth $(ECO_SYNTH_ROOT)/build/flow
	ln -sfn $(CURDIR)/$(FLOW)/lib $(ECO_FLOW)/lib
	ln -sfn $(CURDIR)/$(FLOW)/lib $(ECO)/synth/lib
	ln -sfn $(CURDIR)/$(FLOW)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	ln -sfn $(CURDIR)/$(FLOW)/spares.txt $(ECO_FLOW)/spares.txt
	find $(ECO_ROOT) $(ECO_SYNTH_ROOT) $(ECO_FLOW) $(ECO)/synth -maxdepth 2 -type l | sort > $@

# The patched RTL, synthesized as release 1.1's was; sign-off's equivalence compares the final netlist with it
eco-synth: $(ECO)/synth/1_synth.v
$(ECO)/synth/1_synth.v: $(ECO)/links.txt $(ECO_SRC)/patched.txt $(call inputs,$(FLOW)/lib/removed.txt flow/synth.tcl flow/reset_gate_map.v) \
		$(call settings,synth)
	$(call stage,9_1_eco_synth,(cd $(ECO_SYNTH_ROOT) && RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" NUM_CORES="$(NUM_CORES)" \
		SYNTH_HIERARCHY=0 yosys -c flow/synth.tcl))
	python3 scripts/cell_audit.py $@

# The final script of release 1.1 writes these beside its database
$(FLOW)/6_final.spef $(FLOW)/6_final.def: $(FLOW)/6_final.odb
	@test -f $@

# Spare cells rewired on the routed database of release 1.1, and their nets routed on M2 to M4
# with every other net held
eco-change: $(ECO)/1_change.odb
$(ECO)/1_change.odb: $(call inputs,$(FLOW)/6_final.odb $(FLOW)/6_final.spef eco/spill_off/change.tcl $(ROUTED_COMMON))
	@mkdir -p $(ECO)
	$(call stage,9_2_eco_change,$(OPENROAD_RUN) eco/spill_off/change.tcl)
	@grep -E "^change:" $(FLOW_LOG)/9_2_eco_change.log

eco-route: $(ECO_FLOW)/5_4_fill.odb
# A round that ends on violations against neighbours routed on M4 and below releases them and asks
# for another round (exit status 3), in which they are routed again with the changed nets
$(ECO)/route_wiring.json: $(call inputs,$(ECO)/1_change.odb eco/spill_off/route.tcl)
	@rm -f $(ECO)/released_nets.txt $(FLOW_LOG)/9_3_eco_route_*.log
	@for round in 1 2 3 4; do \
		start=$$(date +%s); status=0; \
		openroad -no_init -threads 4 -exit eco/spill_off/route.tcl > $(FLOW_LOG)/9_3_eco_route_$$round.log 2>&1 || status=$$?; \
		echo "9_3_eco_route_$$round $$(( $$(date +%s) - start )) s" >> $(FLOW)/stage_times.txt; \
		grep -E "^(route|FAIL):" $(FLOW_LOG)/9_3_eco_route_$$round.log | grep -v " pins [0-9]*, shapes"; \
		[ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then echo "stage 9_3_eco_route failed, see $(FLOW_LOG)/9_3_eco_route_$$round.log"; rm -f $@; exit 1; fi

$(ECO)/2_splice.odb: $(ECO)/links.txt $(call inputs,$(ECO)/route_wiring.json eco/spill_off/splice.py)
	$(call stage,9_4_eco_splice,openroad -no_init -threads 4 -exit -python eco/spill_off/splice.py)
	@grep -E "^splice:" $(FLOW_LOG)/9_4_eco_splice.log

# The router's checker does not judge spacing against the held special wiring, so the spliced
# database is judged again with every net as regular wiring, and corner spacing on the changed nets
# is repaired with patches until that check names no changed net (record 18)
$(ECO_FLOW)/5_4_fill.odb: $(call inputs,$(ECO)/2_splice.odb eco/spill_off/corner_stage.sh eco/spill_off/route_check.tcl \
		eco/spill_off/corner_fix.py)
	$(call stage,9_4_eco_corner,bash eco/spill_off/corner_stage.sh)
	@grep -E "^(route_check|corner_fix|corner_stage):" $(FLOW_LOG)/9_4_eco_corner.log | grep -v " patch on "

# Final database, DEF, netlist, extraction and timing by the flow's own final script, then the GDS
eco-final: $(ECO_FLOW)/6_final.odb
$(ECO_FLOW)/6_final.odb: $(ECO)/links.txt $(call inputs,$(ECO_FLOW)/5_4_fill.odb flow/final.tcl $(ROUTED_COMMON))
	$(call stage,9_5_eco_final,(cd $(ECO_ROOT) && $(OPENROAD_RUN) flow/final.tcl))
	@grep -E "^(final|timing):|IR drop" $(FLOW_LOG)/9_5_eco_final.log || true

eco-gds: $(ECO_FLOW)/6_final.gds
$(ECO_FLOW)/6_final.gds: $(call inputs,$(ECO_FLOW)/6_final.odb flow/gds.py)
	$(call stage,9_6_eco_gds,(cd $(ECO_ROOT) && klayout -zz -rd in_def=build/flow/6_final.def -rd out_gds=build/flow/6_final.gds -r flow/gds.py))

# Hand-off views of the changed database by the flow's own script; the spare list marks the used spares
ECO_HANDOFF_INPUTS := $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds $(ECO)/spares_used.txt flow/handoff.tcl eco/spill_off/spare_list.py \
	sdc/baltoro_phs_func.sdc sdc/baltoro_phs_shift.sdc
eco-handoff: $(ECO)/handoff/baltoro_phs_pin_order.txt
$(ECO)/handoff/baltoro_phs_pin_order.txt: $(ECO)/links.txt $(call inputs,$(ECO_HANDOFF_INPUTS)) $(call settings,handoff)
	for view in ss tt ff func shift abstract; do \
		(cd $(ECO_ROOT) && HANDOFF_VIEW=$$view $(OPENROAD_RUN) flow/handoff.tcl) > $(FLOW_LOG)/9_7_eco_handoff_$$view.log 2>&1 \
			|| { tail -20 $(FLOW_LOG)/9_7_eco_handoff_$$view.log; exit 1; }; \
	done
	python3 eco/spill_off/spare_list.py $(ECO)/handoff/baltoro_phs_spares.txt $(ECO)/spares_used.txt $(ECO)/handoff/spares_marked.txt
	mv $(ECO)/handoff/spares_marked.txt $(ECO)/handoff/baltoro_phs_spares.txt
	cp $(ECO)/spares_used.txt $(ECO)/changed_nets.txt $(ECO)/handoff/
	@ls $(ECO)/handoff

# The changed database timed in each mode as the flow times 1.1's, and the changed area drawn
eco-final-timing: $(ECO_FLOW)/reports/final_timing.done
$(ECO_FLOW)/reports/final_timing.done: $(ECO)/links.txt $(call inputs,$(ECO_FLOW)/6_final.odb $(FLOW)/6_final.odb flow/final_timing.tcl \
		eco/spill_off/gate_slack.tcl sdc/baltoro_phs_shift.sdc $(ROUTED_COMMON))
	$(call stage,9_8_eco_timing_func,(cd $(ECO_ROOT) && FLOW_MODE=func $(OPENROAD_RUN) flow/final_timing.tcl))
	$(call stage,9_8_eco_timing_shift,(cd $(ECO_ROOT) && FLOW_MODE=shift $(OPENROAD_RUN) flow/final_timing.tcl))
	@grep -h "^timing:" $(FLOW_LOG)/9_8_eco_timing_func.log $(FLOW_LOG)/9_8_eco_timing_shift.log
	$(call stage,9_8_eco_gate_slack_before,GATE_SLACK_DB=$(FLOW)/6_final GATE_SLACK_OUT=$(ECO_FLOW)/reports/gate_slack_before.txt \
		$(OPENROAD_RUN) eco/spill_off/gate_slack.tcl)
	$(call stage,9_8_eco_gate_slack_after,GATE_SLACK_DB=$(ECO_FLOW)/6_final GATE_SLACK_OUT=$(ECO_FLOW)/reports/gate_slack_after.txt \
		$(OPENROAD_RUN) eco/spill_off/gate_slack.tcl)
	@paste $(ECO_FLOW)/reports/gate_slack_before.txt $(ECO_FLOW)/reports/gate_slack_after.txt | grep -v "^#"
	@touch $@

eco-pictures: $(ECO_FLOW)/reports/changed_area.png
$(ECO_FLOW)/reports/changed_area.png: $(call inputs,$(ECO_FLOW)/6_final.odb eco/spill_off/picture_data.py eco/spill_off/picture.py)
	@mkdir -p $(ECO_FLOW)/reports
	$(call stage,9_9_eco_picture_data,$(OPENROAD_RUN) -python eco/spill_off/picture_data.py $(ECO_FLOW)/6_final.odb \
		$(ECO)/spares_used.txt $(ECO)/changed_nets.txt $(ECO_FLOW)/reports/changed_area.json)
	$(call stage,9_9_eco_picture,klayout -zz -rd in_data=$(ECO_FLOW)/reports/changed_area.json \
		-rd title="baltoro_phs release 1.2 change at $(PICTURE_COMMIT)" -rd out_png=$@ -r eco/spill_off/picture.py)

# Own checks on the changed database: audit of every netlist, SLVT share, floorplan and scan rules,
# spares with the used ones taken out, the start DEF's checksum
eco-checks: $(ECO_FLOW)/6_final.odb
	set -o pipefail; python3 scripts/cell_audit.py $(ECO)/synth/1_synth.v $(ECO)/1_change.v $(ECO_FLOW)/6_final.v \
		| tee $(ECO_FLOW)/reports/cell_audit.txt
	python3 scripts/slvt_share.py $(ECO_FLOW)/6_final.v
	$(OPENROAD_RUN) -python scripts/floorplan_check.py $(ECO_FLOW)/6_final.odb $(FLOW)/scan_chains.txt
	set -o pipefail; $(OPENROAD_RUN) -python scripts/spare_check.py $(ECO_FLOW)/6_final.odb $(FLOW)/spares.txt $(ECO)/spares_used.txt \
		| tee $(ECO_FLOW)/reports/spare_check.txt
	sha256sum $(FLOW)/6_final.def | tee $(ECO_FLOW)/reports/start_def.sha256

eco-flow: eco-synth eco-gds

# The change's hand-off, sign-off and own scripts, on release 1.1's routed database
signoff-spill-off:
	@status=0; \
	$(MAKE) eco-flow || exit 1; \
	$(MAKE) eco-handoff || status=1; \
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) --out $(ECO)/signoff_full || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-final-timing || status=1; \
	$(MAKE) eco-pictures || status=1; \
	mkdir -p $(ECO)/handoff/reports; \
	cp $(ECO)/signoff_full/report.json $(ECO)/handoff/reports/signoff_report.json || status=1; \
	cp $(ECO_FLOW)/reports/cell_audit.txt $(ECO)/handoff/reports/cell_audit.txt || status=1; \
	(cd $(ECO_ROOT) && bash tests/xcheck/run.sh $(CURDIR)/$(ECO)/synth/1_synth.v $(CURDIR)/$(ECO_FLOW)/6_final.v) || status=1; \
	(cd $(ECO_ROOT) && bash tests/scan/run.sh $(CURDIR)/$(ECO_FLOW)/6_final.v $(CURDIR)/$(FLOW)/scan_chains.txt) || status=1; \
	bash eco/spill_off/mutants.sh --jobs 4 || status=1; \
	exit $$status
