# Release 1.2: the revision of IDCODE and VERSION, a metal-only ECO on the
# release 1.1 database, included by the top Makefile

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/1.2/*.patch))

.PHONY: eco2-src eco-2 handoff-1.2 handoff-manifest-1.2 spare-list-1.2 test-start-check-1.2 \
  netlist-delta-1.2 test-netlist-delta

# the release 1.2 patches go to a copy of the release 1.1 copy
eco2-src: $(ECO2_SRC)/applied

$(ECO2_DIR)/src.sha256: $(ECO1_SRC)/applied flow-force
	$(call content_stamp,$(ECO1_SRC_INPUTS) $(ECO2_PATCHES))

$(ECO2_SRC)/applied: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -a $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched copy is synthesized as the reference netlist of equivalence
# and of the netlist simulation. It is not laid out.
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(FLOW_RTL))
ECO2_SYNTH := $(ECO2_DIR)/synth/pamlico_tx.v

$(ECO2_DIR)/synth/inputs.sha256: $(ECO2_SRC)/applied flow-force
	$(call content_stamp,$(ECO2_RTL) $(FLOW_INCLUDES) $(FLOW_SDC) tools/synth.tcl)

# The ECO starts only from the release 1.1 database, known by the hashes that
# its hand-off manifest lists.
START_LIST_1_1 := runs/handoff-1.1.rst
START_FILES_1_1 := $(ECO1_FINAL_DEF) $(ECO1_FINAL_DB)

$(ECO2_DIR)/start.ok: $(ECO1_FINAL_DEF) $(START_LIST_1_1) scripts/check_start.sh
	bash scripts/check_start.sh $(START_LIST_1_1) $(START_FILES_1_1)
	mkdir -p $(dir $@)
	touch $@

test-start-check-1.2:
	bash tests/eco/test_start_check_1_2.sh

# layout: rewired spares, the changed nets routed again with every other net
# held, their wiring spliced into the patched DEF, extracted timing
ECO2_PATCHED_DEF := $(ECO2_DIR)/patched/pamlico_tx.def
ECO2_ROUTED_DEF := $(ECO2_DIR)/patched/routed.def
ECO2_FINAL_DEF := $(ECO2_DIR)/final/pamlico_tx.def
ECO2_FINAL_DB := $(ECO2_DIR)/final/pamlico_tx.odb
ECO2_FINAL_GDS := $(ECO2_DIR)/final/pamlico_tx.gds
ECO2_REPORT := $(ECO2_DIR)/final/summary.rpt
ECO2_IMAGE := doc/layout-1.2.png

ECO2_PATCHED_INPUTS = $(START_FILES_1_1) eco/spares-1.1.txt flow/settings.tcl flow/eco_2.tcl flow/eco_2_logic.tcl

eco-2: $(ECO2_FINAL_GDS) $(ECO2_REPORT) $(ECO2_IMAGE) $(ECO2_SYNTH)

$(ECO2_DIR)/patched/inputs.sha256: $(ECO2_DIR)/start.ok flow-force
	$(call content_stamp,$(ECO2_PATCHED_INPUTS))

$(ECO2_FINAL_DEF): $(ECO2_PATCHED_DEF) $(ECO2_ROUTED_DEF) scripts/def_splice.py
	mkdir -p $(dir $@)
	python3 scripts/def_splice.py $(ECO2_PATCHED_DEF) $(ECO2_ROUTED_DEF) $(ECO2_DIR)/patched/touched.txt --out $@

$(ECO2_DIR)/final/pamlico_tx.v $(ECO2_FINAL_DB): $(ECO2_REPORT)

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF) scripts/gds_merge.py scripts/density_fill.py
	$(call finished_gds,$(ECO2_DIR)/final)

$(ECO2_IMAGE): $(ECO2_FINAL_GDS) scripts/layout_picture.py
	python3 scripts/layout_picture.py $(ECO2_DIR)/final/sealed.gds $(ECO2_FINAL_DEF) $@ \
	  --mark $(ECO2_DIR)/patched/spares_used.txt --mark-size 40 > $(ECO2_DIR)/final/picture.log 2>&1 \
	  || { cat $(ECO2_DIR)/final/picture.log; exit 1; }

include tools/eco2.mk

# The release 1.2 netlist is the signed-off release 1.1 netlist but for the
# pins on the ECO's nets, and no transform register's cone reaches them. It
# stands in for the sign-off equivalence of the transform's multipliers
# (signoff/pending).
DELTA_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
netlist-delta-1.2: $(ECO2_REPORT)
	python3 scripts/netlist_delta.py $(ECO1_DIR)/final/pamlico_tx.v $(ECO2_DIR)/final/pamlico_tx.v \
	  --changed $(ECO2_DIR)/patched/touched.txt --registers '^u_core\.u_fft\.' --liberty $(DELTA_LIBERTY) \
	  > $(ECO2_DIR)/netlist_delta.log || { tail -n 12 $(ECO2_DIR)/netlist_delta.log; exit 1; }
	cat $(ECO2_DIR)/netlist_delta.log

test-netlist-delta:
	python3 tests/eco/test_netlist_delta.py

# hand-off views of release 1.2
ECO2_HANDOFF = HANDOFF_DEF=$(ECO2_FINAL_DEF) HANDOFF_GDS=$(ECO2_FINAL_GDS) HANDOFF_DIR=build/handoff-1.2 \
  HANDOFF_MANIFEST=runs/handoff-1.2.rst

handoff-1.2: eco-2
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

handoff-manifest-1.2: eco-2
	$(MAKE) --no-print-directory handoff-manifest $(ECO2_HANDOFF)

# the spare list of release 1.2, committed
spare-list-1.2: $(ECO2_FINAL_DEF)
	{ echo "# Written by flow/eco_2.tcl in make eco-2, copied by make spare-list-1.2; do not edit."; \
	  cat $(ECO2_DIR)/patched/spares.txt; } > eco/1.2/spares-1.2.txt
