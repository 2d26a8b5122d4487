# Revision B's hand-off views, included by the top Makefile after flow/handoff.mk

# B_HANDOFF_STAGE is the layout stage that the views are written from: the
# final database, or the trial's routed one while the final is not built
# (make b-handoff B_HANDOFF_STAGE=route), whose GDS is then sealed and filled
# as the final stage's.
B_HANDOFF_STAGE ?= final
B_HANDOFF_DIR := $(B_BUILD)/handoff
B_HANDOFF_DEF := $(B_BUILD)/$(B_HANDOFF_STAGE)/pamlico_tx.def
B_HANDOFF_LAYOUT := $(B_HANDOFF_DEF:.def=.odb)
B_HANDOFF_GDS := $(B_BUILD)/$(B_HANDOFF_STAGE)/pamlico_tx.gds
B_HANDOFF_LOG := $(B_HANDOFF_DIR)/log
B_HANDOFF_MANIFEST := runs/handoff-2.0.rst

B_HANDOFF_VIEWS := $(B_HANDOFF_DIR)/pamlico_tx.v $(B_HANDOFF_DIR)/pamlico_tx.lef $(HANDOFF_MODES:%=$(B_HANDOFF_DIR)/%.sdc)
B_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(B_HANDOFF_DIR)/pamlico_tx_$(corner).lib \
  $(B_HANDOFF_DIR)/pamlico_tx_$(corner).spef)
B_HANDOFF_CHAINS := $(B_HANDOFF_DIR)/scan_chains.rst $(B_HANDOFF_DIR)/scan_chains.json
B_HANDOFF_TEST := $(B_HANDOFF_DIR)/test.rst
B_HANDOFF_PADS := $(B_HANDOFF_DIR)/pads.csv $(B_HANDOFF_DIR)/outline.csv $(B_HANDOFF_DIR)/pads.rst
B_HANDOFF_FILES := $(B_HANDOFF_DIR)/pamlico_tx.gds $(B_HANDOFF_DIR)/pamlico_tx.def $(B_HANDOFF_VIEWS) \
  $(B_HANDOFF_DIR)/pamlico_tx_noscan.v $(B_HANDOFF_MODELS) $(B_HANDOFF_CHAINS) $(B_HANDOFF_TEST) \
  $(B_HANDOFF_PADS) $(B_HANDOFF_DIR)/README

B_PAD_TABLE := python3 scripts/pad_table.py --settings flow/b/settings.tcl
B_MANIFEST := python3 scripts/handoff_manifest.py --root $(B_HANDOFF_DIR) --source $(B_HANDOFF_DEF) \
  --source $(B_HANDOFF_LAYOUT)

.PHONY: b-handoff b-handoff-manifest b-layout-docs test-tie-scan

b-handoff: $(B_HANDOFF_FILES)
	$(B_MANIFEST) --run $(RUN) --out $(B_HANDOFF_DIR)/manifest.rst --command "make b-handoff RUN=$(RUN)" \
	  $(B_HANDOFF_FILES)

# the manifest committed in runs/, named for release 2.0
b-handoff-manifest: $(B_HANDOFF_FILES)
	$(if $(filter-out local,$(RUN)),,$(error name the layout run: make b-handoff-manifest RUN=...))
	$(B_MANIFEST) --run $(RUN) --out $(B_HANDOFF_MANIFEST) --command "make b-handoff-manifest RUN=$(RUN)" \
	  $(B_HANDOFF_FILES)

ifneq ($(B_HANDOFF_STAGE),final)
$(B_HANDOFF_GDS): $(B_HANDOFF_DEF) scripts/gds_merge.py scripts/density_fill.py
	$(call finished_gds,$(B_BUILD)/$(B_HANDOFF_STAGE))
endif

$(B_HANDOFF_DIR)/pamlico_tx.gds: $(B_HANDOFF_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(B_HANDOFF_DIR)/pamlico_tx.def: $(B_HANDOFF_DEF)
	mkdir -p $(dir $@)
	cp $< $@

# The models leave out the board's driving cells, as the releases' do.
$(B_HANDOFF_LOG)/func_model.sdc: $(B_HANDOFF_DIR)/func.sdc
	grep -v "^set_driving_cell" $< > $@

$(B_HANDOFF_CHAINS) &: $(B_HANDOFF_DIR)/pamlico_tx.v scripts/scan_chains.py constraints/clocks.tcl \
  constraints/b/ports_scan.sdc
	python3 scripts/scan_chains.py $< --ports constraints/b/ports_scan.sdc --json $(B_HANDOFF_DIR)/scan_chains.json \
	  --doc $(B_HANDOFF_DIR)/scan_chains.rst --command "make b-handoff"

# The test description is read from the RTL and the chains, and checked on
# the netlist's TAP, as the releases' is.
B_TEST_DOC = python3 scripts/test_doc.py $(1) --rtl rtl --chains $(2) --release 2.0 --doc $(3) \
  --vectors $(4) --command "$(5)"

$(B_HANDOFF_TEST): $(B_HANDOFF_DIR)/pamlico_tx.v $(B_HANDOFF_DIR)/scan_chains.json scripts/test_doc.py \
  scripts/scan_chains.py constraints/clocks.tcl $(B_RTL)
	mkdir -p $(B_HANDOFF_LOG)
	$(call B_TEST_DOC,$<,$(B_HANDOFF_DIR)/scan_chains.json,$@,$(B_HANDOFF_LOG)/bist_tap.svh,make b-handoff)

# The project's own test, scan chain and pad documents (doc/test.rst,
# doc/scan_chains.rst, doc/pads.rst and doc/pads.csv), from the final layout
B_LAYOUT_DOCS_DIR := $(B_BUILD)/layout-docs

b-layout-docs: $(B_FINAL_DEF) $(B_FINAL_GDS)
	$(if $(filter-out local,$(RUN)),,$(error name the layout run: make b-layout-docs RUN=...))
	mkdir -p $(B_LAYOUT_DOCS_DIR)
	python3 scripts/scan_chains.py $(B_BUILD)/final/pamlico_tx.v --ports constraints/b/ports_scan.sdc \
	  --json $(B_LAYOUT_DOCS_DIR)/scan_chains.json --doc doc/scan_chains.rst --command "make b-layout-docs RUN=$(RUN)"
	$(call B_TEST_DOC,$(B_BUILD)/final/pamlico_tx.v,$(B_LAYOUT_DOCS_DIR)/scan_chains.json,doc/test.rst,$(B_LAYOUT_DOCS_DIR)/bist_tap.svh,make b-layout-docs RUN=$(RUN))
	$(B_PAD_TABLE) $(B_FINAL_DEF) --gds $(B_FINAL_GDS) --csv doc/pads.csv --rst doc/pads.rst \
	  --source "$(B_FINAL_DEF) (run $(RUN))" --command "make b-layout-docs RUN=$(RUN)"

# The netlist without scan is the final netlist with every scan data and
# scan enable pin tied low, and nothing else changed.
$(B_HANDOFF_DIR)/pamlico_tx_noscan.v: $(B_HANDOFF_DIR)/pamlico_tx.v $(B_HANDOFF_DIR)/scan_chains.json \
  scripts/tie_scan.py scripts/scan_chains.py
	python3 scripts/tie_scan.py $< --chains $(B_HANDOFF_DIR)/scan_chains.json --out $@

$(B_HANDOFF_PADS) &: $(B_HANDOFF_DEF) $(B_HANDOFF_DIR)/pamlico_tx.gds flow/settings.tcl flow/b/settings.tcl \
  scripts/pad_table.py
	$(B_PAD_TABLE) $(B_HANDOFF_DEF) --gds $(B_HANDOFF_DIR)/pamlico_tx.gds --csv $(B_HANDOFF_DIR)/pads.csv \
	  --outline-csv $(B_HANDOFF_DIR)/outline.csv --rst $(B_HANDOFF_DIR)/pads.rst \
	  --source "$(B_HANDOFF_DEF) (run $(RUN))" --command "make b-handoff RUN=$(RUN)"

$(B_HANDOFF_DIR)/README: flow/b/handoff_readme.txt
	mkdir -p $(dir $@)
	cp $< $@

test-tie-scan:
	python3 tests/test_tie_scan.py

include tools/b_handoff.mk
