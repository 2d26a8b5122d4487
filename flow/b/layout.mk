# Revision B's layout through placement and global route, and its checks, included by the top Makefile

# B_NETLIST is the synthesis that the layout takes: revision B's own, with
# the transform built apart and held (flow/b/synth.mk)
B_NETLIST ?= $(B_SYNTH)
B_BUILD := build/b
B_FLOORPLAN_DB := $(B_BUILD)/floorplan/pamlico_tx.odb
B_PLACE_DEF := $(B_BUILD)/place/pamlico_tx.def
B_PLACE_NETLIST := $(B_BUILD)/place/pamlico_tx.v
B_ROUTE_SUMMARY := $(B_BUILD)/global_route/summary.rpt
B_CTS_DB := $(B_BUILD)/cts/pamlico_tx.odb
B_ROUTE_DB := $(B_BUILD)/route/pamlico_tx.odb
B_TRIAL_SUMMARY := $(B_BUILD)/trial/summary.rpt
B_ECO_DB := $(B_BUILD)/eco/pamlico_tx.odb
B_FINAL_DEF := $(B_BUILD)/final/pamlico_tx.def
B_FINAL_GDS := $(B_BUILD)/final/pamlico_tx.gds
B_FINAL_IMAGE := doc/layout-b.png
B_DROP_REPORT := $(B_BUILD)/drop/drop.rpt
B_CHECK_DIR := $(B_BUILD)/testsim
B_EARLY_OUT := build/signoff/b-early

B_TCL = flow/settings.tcl flow/b/settings.tcl flow/checks.tcl flow/b/checks.tcl
B_FLOORPLAN_INPUTS = $(B_NETLIST) $(B_SDC) $(B_TCL) flow/b/floorplan.tcl flow/pdn.tcl flow/pad_connect.tcl flow/b/pad_vias.tcl \
  flow/scan.tcl
B_PLACE_INPUTS = $(B_FLOORPLAN_DB) $(B_SDC) $(B_TCL) flow/scan.tcl flow/b/scan.tcl flow/b/timing.tcl flow/b/place.tcl
B_ROUTE_INPUTS = $(B_PLACE_DEF) $(B_SDC) flow/settings.tcl flow/b/settings.tcl flow/b/global_route.tcl
B_STAGE_TCL = $(B_TCL) flow/b/modes.tcl flow/reports.tcl
B_CTS_INPUTS = $(B_PLACE_DEF) $(B_SDC) $(B_STAGE_TCL) flow/scan.tcl flow/b/scan.tcl flow/eco_spares.tcl flow/b/cts.tcl
B_DETAIL_INPUTS = $(B_CTS_DB) $(B_SDC) $(B_STAGE_TCL) flow/b/route.tcl
B_TRIAL_INPUTS = $(B_ROUTE_DB) $(B_SDC) $(B_STAGE_TCL) flow/extract.tcl scripts/scale_spef.py flow/b/trial_report.tcl
B_ECO_INPUTS = $(B_ROUTE_DB) $(B_SDC) $(B_STAGE_TCL) flow/extract.tcl scripts/scale_spef.py flow/scan.tcl flow/b/eco.tcl
B_FINAL_INPUTS = $(B_ECO_DB) $(B_SDC) $(B_STAGE_TCL) flow/extract.tcl scripts/scale_spef.py flow/b/final.tcl

.PHONY: b-cts b-route b-trial b-trial-power b-skew b-trial-picture b-floorplan b-place b-global-route b-check-floorplan b-test-floorplan-check b-halos b-picture b-tm2 b-drop-estimate \
  b-scan-sim b-four-state b-early

b-floorplan: $(B_FLOORPLAN_DB)
b-place: $(B_PLACE_DEF)
b-global-route: $(B_ROUTE_SUMMARY)

# The freeze trial: clock trees, global and detailed routing, and timing on
# extracted wires in every mode with each clock's skew
b-cts: $(B_CTS_DB)
b-route: $(B_ROUTE_DB)
b-trial: $(B_TRIAL_SUMMARY)

# Closure: the ECO stage on the routed database, the final database with
# extracted timing, and the GDS with seal ring and fill, as the releases'
.PHONY: b-eco b-final b-gds
b-eco: $(B_ECO_DB)
b-final: $(B_FINAL_GDS) $(B_FINAL_IMAGE)
b-gds: $(B_FINAL_GDS)

$(B_FINAL_GDS): $(B_FINAL_DEF) scripts/gds_merge.py scripts/density_fill.py
	$(call finished_gds,$(B_BUILD)/final)

$(B_FINAL_IMAGE): $(B_FINAL_GDS) $(B_FINAL_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py $(B_BUILD)/final/sealed.gds $(B_FINAL_DEF) $@ > $(B_BUILD)/final/picture.log 2>&1 \
	  || { cat $(B_BUILD)/final/picture.log; exit 1; }

# Sign-off's power check on the trial's routed layout, in a folder of its
# own, and its tables by unit and class beside those of release 1.2
B_TRIAL_POWER := build/signoff/b-trial-power
b-trial-power: $(B_TRIAL_SUMMARY)
	$(SIGNOFF) run signoff/pamlico_tx_b.toml -D stage=route --only power -j $(THREADS) --out $(B_TRIAL_POWER)
	python3 scripts/power_by_unit.py $(B_TRIAL_POWER)/power/instances.tsv $(B_BUILD)/trial/pamlico_tx.v \
	  --liberty $(CONE_LIBERTY) \
	  --total $$(python3 -c "import json; print(json.load(open('$(B_TRIAL_POWER)/report.json'))['figures']['power_mw'])") \
	  --output $(B_BUILD)/trial/power_by_unit.rst
	cat $(B_BUILD)/trial/power_by_unit.rst

# Skew of every domain in every mode at both corners, by the released skew
# check (scripts/check_skew.tcl, one session a scene) on the trial's routed
# DEF and extraction. That check reads constraints/MODE.sdc, so it runs in a
# folder whose constraints/ links each mode's name to revision B's file and
# everything else to the project's own.
B_SKEW_DIR := $(B_BUILD)/skew
B_SKEW_SCENES := $(foreach mode,func bist scan_shift scan_capture,$(mode)_slow $(mode)_fast)
b-skew: $(B_TRIAL_SUMMARY)
	rm -rf $(B_SKEW_DIR) && mkdir -p $(B_SKEW_DIR)/root/constraints
	for file in constraints/*; do ln -s $(CURDIR)/$$file $(B_SKEW_DIR)/root/$$file; done
	for mode in func bist scan_shift scan_capture; do \
	  ln -sfn $(CURDIR)/constraints/b/$$mode.sdc $(B_SKEW_DIR)/root/constraints/$$mode.sdc; done
	ln -s $(CURDIR)/flow $(CURDIR)/scripts $(B_SKEW_DIR)/root/
	cd $(B_SKEW_DIR)/root && printf '%s\n' $(B_SKEW_SCENES) | xargs -P 4 -n 1 sh -c \
	  'LAYOUT_DEF=$(CURDIR)/$(B_BUILD)/route/pamlico_tx.def LAYOUT_SPEF=$(CURDIR)/$(B_BUILD)/trial/pamlico_tx.spef \
	   SKEW_SCENE=$$0 SKEW_LIMIT=0.6 SKEW_OUT=$(CURDIR)/$(B_SKEW_DIR)/$$0.rpt \
	   $(OPENROAD) -exit -no_init scripts/check_skew.tcl > $(CURDIR)/$(B_SKEW_DIR)/$$0.log 2>&1 \
	   || { echo "skew check of $$0 failed: $(B_SKEW_DIR)/$$0.log"; exit 1; }' \
	  || { cat $(B_SKEW_SCENES:%=$(B_SKEW_DIR)/%.rpt) 2>/dev/null; exit 1; }
	cat $(B_SKEW_SCENES:%=$(B_SKEW_DIR)/%.rpt)

# static drop of the placed grid under release 1.2's memory-test power
b-drop-estimate: $(B_DROP_REPORT)

$(B_BUILD)/floorplan/inputs.sha256: $(B_NETLIST) flow-force
	$(call content_stamp,$(B_FLOORPLAN_INPUTS))

$(B_BUILD)/place/inputs.sha256: $(B_FLOORPLAN_DB) flow-force
	$(call content_stamp,$(B_PLACE_INPUTS))

$(B_BUILD)/global_route/inputs.sha256: $(B_PLACE_DEF) flow-force
	$(call content_stamp,$(B_ROUTE_INPUTS))

$(B_BUILD)/cts/inputs.sha256: $(B_PLACE_DEF) flow-force
	$(call content_stamp,$(B_CTS_INPUTS))

$(B_BUILD)/route/inputs.sha256: $(B_CTS_DB) flow-force
	$(call content_stamp,$(B_DETAIL_INPUTS))

$(B_BUILD)/trial/inputs.sha256: $(B_ROUTE_DB) flow-force
	$(call content_stamp,$(B_TRIAL_INPUTS))

$(B_BUILD)/eco/inputs.sha256: $(B_ROUTE_DB) flow-force
	$(call content_stamp,$(B_ECO_INPUTS))

$(B_BUILD)/final/inputs.sha256: $(B_ECO_DB) flow-force
	$(call content_stamp,$(B_FINAL_INPUTS))

$(B_BUILD)/drop/inputs.sha256: $(B_PLACE_DEF) flow-force
	$(call content_stamp,$(B_PLACE_DEF) flow/settings.tcl flow/b/settings.tcl flow/b/drop_estimate.tcl)

$(B_PLACE_NETLIST): $(B_PLACE_DEF)

b-check-floorplan: $(B_PLACE_DEF)
	python3 scripts/check_floorplan_b.py --settings flow/b/settings.tcl $(B_PLACE_DEF)

# the check on the placed layout, and on copies with a macro moved
b-test-floorplan-check: $(B_PLACE_DEF)
	python3 tests/test_check_floorplan_b.py $(B_PLACE_DEF) flow/b/settings.tcl

# what each halo side needs in the placed layout, against the settings
b-halos: $(B_PLACE_DEF)
	python3 scripts/macro_escape.py --settings flow/b/settings.tcl $(B_PLACE_DEF) | tee $(B_BUILD)/place/escape.txt

# The kit's cell layouts merged into the placed DEF, for the picture only.
b-picture: $(B_PLACE_DEF) scripts/gds_merge.py scripts/layout_picture.py
	python3 scripts/gds_merge.py $(B_PLACE_DEF) $(B_BUILD)/place/merged.gds
	python3 scripts/layout_picture.py $(B_BUILD)/place/merged.gds $(B_PLACE_DEF) $(B_BUILD)/place/layout.png \
	  > $(B_BUILD)/place/picture.log 2>&1 || { cat $(B_BUILD)/place/picture.log; exit 1; }
	cat $(B_BUILD)/place/picture.log

# the same for the trial's routed layout
b-trial-picture: $(B_ROUTE_DB) scripts/gds_merge.py scripts/layout_picture.py
	python3 scripts/gds_merge.py $(B_BUILD)/route/pamlico_tx.def $(B_BUILD)/route/merged.gds
	python3 scripts/layout_picture.py $(B_BUILD)/route/merged.gds $(B_BUILD)/route/pamlico_tx.def \
	  $(B_BUILD)/route/layout.png > $(B_BUILD)/route/picture.log 2>&1 || { cat $(B_BUILD)/route/picture.log; exit 1; }
	cat $(B_BUILD)/route/picture.log

# TopMetal2 spacing of the grid, ring and pad ring in the placed layout
b-tm2: b-picture
	python3 scripts/check_tm2.py $(B_BUILD)/place/merged.gds --report $(B_BUILD)/place/tm2_violations.txt

# The released scan and four-state rules on the placed netlist, with every
# file that they write kept under build/b.
B_CHECK_VARIABLES = CHECK_NETLIST=$(B_PLACE_NETLIST) CHECK_DIR=$(B_CHECK_DIR) \
  CHAINS_DOC=$(B_CHECK_DIR)/scan_chains.rst FOURSTATE_RUN=$(B_CHECK_DIR)/fourstate

b-scan-sim: $(B_PLACE_NETLIST)
	$(MAKE) --no-print-directory scan-sim $(B_CHECK_VARIABLES)

b-four-state: $(B_PLACE_NETLIST)
	$(MAKE) --no-print-directory four-state-netlist $(B_CHECK_VARIABLES)

# the early sign-off checks (constraints in every mode) on the placed layout
b-early: $(B_PLACE_DEF)
	$(SIGNOFF) run $(MAIN_CONFIG) --early $(B_PLACE_DEF) -j $(THREADS) --out $(B_EARLY_OUT)

# The placed estimate of the same netlist's workload power, with the trial's
# activity, beside the sign-off figure of make b-trial-power
B_PLACE_POWER := $(B_BUILD)/place_power/power.rpt
.PHONY: b-place-power
b-place-power: $(B_PLACE_POWER)

# hold on the crossings that scan capture times, beside the sign-off's
.PHONY: b-crossing-hold
b-crossing-hold: $(B_BUILD)/final/crossing_hold.rpt

include tools/b_layout.mk
include tools/b_equiv.mk
