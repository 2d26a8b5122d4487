# Release 1.1: the power-up fix as an ECO on the release 1.0 database,
# included by the top Makefile

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SRC_INPUTS = $(RELEASE_RTL) $(RELEASE_INCLUDES) $(RELEASE_TB) $(ECO1_PATCHES)

.PHONY: eco1-src

# the release 1.0 sources stay as released; the patches go to a copy
eco1-src: $(ECO1_SRC)/applied

$(ECO1_DIR)/src.sha256: flow-force
	$(call content_stamp,$(ECO1_SRC_INPUTS))

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.sha256
	$(call source_folder,$(ECO1_SRC),$(RELEASE_SRC)/rtl $(RELEASE_SRC)/tb)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, and the patch from the two netlists
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RELEASE_RTL_NAMES))
ECO1_SYNTH := $(ECO1_DIR)/synth/pamlico_tx.v
ECO1_PATCH := $(ECO1_DIR)/patch.tcl
ECO1_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(wildcard $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_typ_1p20V_25C.lib)
KIT_LIBS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

$(ECO1_DIR)/synth/inputs.sha256: $(ECO1_SRC)/applied flow-force
	$(call content_stamp,$(ECO1_RTL) $(ECO1_SRC)/rtl/sustained_set.svh $(FLOW_SDC) tools/synth.tcl)

$(ECO1_PATCH): $(SYNTH_NETLIST) $(ECO1_SYNTH) scripts/eco_patch.py
	python3 scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO1_SYNTH) --liberty $(ECO1_LIBERTY) --tcl $@

# The ECO starts only from the release 1.0 database, known by the hashes that
# its hand-off manifest lists.
START_LIST := runs/handoff.rst
START_FILES := $(FINAL_DEF) $(FINAL_DEF:.def=.odb)

$(ECO1_DIR)/start.ok: $(FINAL_DEF) $(START_LIST) scripts/check_start.sh
	bash scripts/check_start.sh $(START_LIST) $(START_FILES)
	mkdir -p $(dir $@)
	touch $@

# layout: patch and spares, repair on extracted wires, extracted timing
ECO1_PATCHED_DB := $(ECO1_DIR)/patched/pamlico_tx.odb
ECO1_FINAL_DEF := $(ECO1_DIR)/final/pamlico_tx.def
ECO1_FINAL_DB := $(ECO1_DIR)/final/pamlico_tx.odb
ECO1_FINAL_GDS := $(ECO1_DIR)/final/pamlico_tx.gds
ECO1_REPORT := $(ECO1_DIR)/final/summary.rpt
ECO1_IMAGE := doc/layout-1.1.png

ECO1_PATCHED_INPUTS = $(START_FILES) $(ECO1_PATCH) $(FLOW_SDC) $(BACKEND_TCL) flow/eco_1.tcl flow/eco_spares.tcl
ECO1_FINAL_INPUTS = $(ECO1_PATCHED_DB) $(FLOW_SDC) $(BACKEND_TCL) $(EXTRACT_FILES) flow/eco_1_repair.tcl
ECO1_REPORT_INPUTS = $(ECO1_FINAL_DB) $(FLOW_SDC) $(BACKEND_TCL) $(EXTRACT_FILES) flow/eco_1_report.tcl

.PHONY: eco-1

eco-1: $(ECO1_FINAL_GDS) $(ECO1_REPORT) $(ECO1_IMAGE)

$(ECO1_DIR)/patched/inputs.sha256: $(ECO1_DIR)/start.ok $(ECO1_PATCH) flow-force
	$(call content_stamp,$(ECO1_PATCHED_INPUTS))

$(ECO1_DIR)/final/inputs.sha256: $(ECO1_PATCHED_DB) flow-force
	$(call content_stamp,$(ECO1_FINAL_INPUTS))

$(ECO1_DIR)/report.sha256: $(ECO1_FINAL_DEF) flow-force
	$(call content_stamp,$(ECO1_REPORT_INPUTS))

$(ECO1_DIR)/final/pamlico_tx.v $(ECO1_FINAL_DB): $(ECO1_FINAL_DEF)

$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF) scripts/gds_merge.py scripts/density_fill.py
	$(call finished_gds,$(ECO1_DIR)/final)

$(ECO1_IMAGE): $(ECO1_FINAL_GDS) $(ECO1_DIR)/patched/spares.txt scripts/layout_picture.py
	python3 scripts/layout_picture.py $(ECO1_DIR)/final/sealed.gds $(ECO1_FINAL_DEF) $@ \
	  --mark $(ECO1_DIR)/patched/spares.txt > $(ECO1_DIR)/final/picture.log 2>&1 \
	  || { cat $(ECO1_DIR)/final/picture.log; exit 1; }

test-start-check:
	bash tests/eco/test_start_check.sh

include tools/eco1.mk

# hand-off views of release 1.1
ECO1_HANDOFF = HANDOFF_DEF=$(ECO1_FINAL_DEF) HANDOFF_GDS=$(ECO1_FINAL_GDS) HANDOFF_DIR=build/handoff-1.1 \
  HANDOFF_MANIFEST=runs/handoff-1.1.rst

.PHONY: handoff-1.1 handoff-manifest-1.1

handoff-1.1: eco-1
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

handoff-manifest-1.1: eco-1
	$(MAKE) --no-print-directory handoff-manifest $(ECO1_HANDOFF)

# the [frozen] table of the ECO's configuration, committed
frozen-table-1.1: $(ECO1_PATCHED_DB) scripts/frozen_table.py
	python3 scripts/frozen_table.py $(ECO1_DIR)/patched/removed.txt --start $(FINAL_DEF) --out signoff/frozen_eco1.toml

# the spare list for the next ECO, committed
spare-list-1.1: $(ECO1_PATCHED_DB)
	{ echo "# Written by flow/eco_spares.tcl in make eco-1, copied by make spare-list-1.1; do not edit."; \
	  cat $(ECO1_DIR)/patched/spares.txt; } > eco/spares-1.1.txt
