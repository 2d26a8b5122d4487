# Hand-off views of the finished die, included by the top Makefile

# HANDOFF_DEF, HANDOFF_GDS, HANDOFF_DIR and HANDOFF_MANIFEST let the views come
# from another layout.
HANDOFF_DIR := build/handoff
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_MANIFEST ?= runs/handoff.rst
HANDOFF_LOG := $(HANDOFF_DIR)/log
HANDOFF_LAYOUT := $(HANDOFF_DEF:.def=.odb)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift scan_capture bist

# name of the layout run, as in runs/ (make handoff RUN=final-9)
RUN ?= local

HANDOFF_VIEWS := $(HANDOFF_DIR)/pamlico_tx.v $(HANDOFF_DIR)/pamlico_tx.lef $(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pamlico_tx_$(corner).lib \
  $(HANDOFF_DIR)/pamlico_tx_$(corner).spef)
HANDOFF_CHAINS := $(HANDOFF_DIR)/scan_chains.rst $(HANDOFF_DIR)/scan_chains.json
HANDOFF_PADS := $(HANDOFF_DIR)/pads.csv $(HANDOFF_DIR)/outline.csv $(HANDOFF_DIR)/pads.rst
HANDOFF_FILES := $(HANDOFF_DIR)/pamlico_tx.gds $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_CHAINS) \
  $(HANDOFF_PADS) $(HANDOFF_DIR)/README

PAD_TABLE := python3 scripts/pad_table.py --settings flow/settings.tcl
MANIFEST := python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --source $(HANDOFF_DEF) --source $(HANDOFF_LAYOUT)

.PHONY: handoff handoff-manifest pad-table test-pad-table test-handoff-manifest

handoff: final $(HANDOFF_FILES)
	$(MANIFEST) --run $(RUN) --out $(HANDOFF_DIR)/manifest.rst --command "make handoff RUN=$(RUN)" $(HANDOFF_FILES)

$(HANDOFF_DIR)/pamlico_tx.gds: $(HANDOFF_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# The models leave out the board's driving cells, since the model writer
# would count the buffer's delay into every arc from an input.
$(HANDOFF_LOG)/func_model.sdc: $(HANDOFF_DIR)/func.sdc
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_CHAINS) &: $(HANDOFF_DIR)/pamlico_tx.v scripts/scan_chains.py constraints/clocks.tcl \
  constraints/ports_scan.sdc
	python3 scripts/scan_chains.py $< --json $(HANDOFF_DIR)/scan_chains.json \
	  --doc $(HANDOFF_DIR)/scan_chains.rst --command "make handoff"

# pad table, from the final database and the seal ring of the hand-off GDS
$(HANDOFF_PADS) &: $(HANDOFF_DEF) $(HANDOFF_DIR)/pamlico_tx.gds flow/settings.tcl scripts/pad_table.py
	$(PAD_TABLE) $(HANDOFF_DEF) --gds $(HANDOFF_DIR)/pamlico_tx.gds --csv $(HANDOFF_DIR)/pads.csv \
	  --outline-csv $(HANDOFF_DIR)/outline.csv --rst $(HANDOFF_DIR)/pads.rst \
	  --source "$(HANDOFF_DEF) (run $(RUN))" --command "make handoff RUN=$(RUN)"

$(HANDOFF_DIR)/README: flow/handoff_readme.txt
	mkdir -p $(dir $@)
	cp $< $@

# committed copies: the pad table in doc/ and the manifest in runs/
pad-table: $(HANDOFF_DEF) $(HANDOFF_GDS)
	$(if $(filter-out local,$(RUN)),,$(error name the layout run: make pad-table RUN=...))
	$(PAD_TABLE) $(HANDOFF_DEF) --gds $(HANDOFF_GDS) --csv doc/pads.csv --rst doc/pads.rst \
	  --source "$(HANDOFF_DEF) (run $(RUN))" --command "make pad-table RUN=$(RUN)"

handoff-manifest: $(HANDOFF_FILES)
	$(if $(filter-out local,$(RUN)),,$(error name the layout run: make handoff-manifest RUN=...))
	$(MANIFEST) --run $(RUN) --out $(HANDOFF_MANIFEST) --command "make handoff-manifest RUN=$(RUN)" $(HANDOFF_FILES)

test-pad-table:
	python3 tests/test_pad_table.py

test-handoff-manifest:
	python3 tests/test_handoff_manifest.py

include tools/handoff.mk
