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

.PHONY: eco-source eco-synth eco-change eco-route eco-final eco-gds eco-handoff eco-final-timing eco-checks eco-pictures eco-flow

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

# Spare cells rewired on the routed database of release 1.1, and their nets routed on M2 to M4
# with every other net held
eco-change: $(ECO)/1_change.odb
$(ECO)/1_change.odb: $(call inputs,$(FLOW)/6_final.odb $(FLOW)/6_final.spef eco/spill_off/change.tcl $(ROUTED_COMMON))
	@mkdir -p $(ECO)
	$(call stage,9_2_eco_change,$(OPENROAD_RUN) eco/spill_off/change.tcl)
	@grep -E "^change:" $(FLOW_LOG)/9_2_eco_change.log

# Final database, DEF, netlist, extraction and timing by the flow's own final script, then the GDS
eco-final: $(ECO_FLOW)/6_final.odb
$(ECO_FLOW)/6_final.odb: $(ECO)/links.txt $(call inputs,$(ECO_FLOW)/5_4_fill.odb flow/final.tcl $(ROUTED_COMMON))
	$(call stage,9_5_eco_final,(cd $(ECO_ROOT) && $(OPENROAD_RUN) flow/final.tcl))
	@grep -E "^(final|timing):|IR drop" $(FLOW_LOG)/9_5_eco_final.log || true

eco-gds: $(ECO_FLOW)/6_final.gds
$(ECO_FLOW)/6_final.gds: $(call inputs,$(ECO_FLOW)/6_final.odb flow/gds.py)
	$(call stage,9_6_eco_gds,(cd $(ECO_ROOT) && klayout -zz -rd in_def=build/flow/6_final.def -rd out_gds=build/flow/6_final.gds -r flow/gds.py))

eco-flow: eco-synth eco-gds
