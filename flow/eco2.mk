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
	$(call source_folder,$(ECO2_SRC),$(ECO1_SRC)/rtl $(ECO1_SRC)/tb)
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched copy synthesized afresh, as release 1.2 was first signed with;
# it is not laid out, and serves the failing run of the cone check.
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RELEASE_RTL_NAMES))
ECO2_SYNTH := $(ECO2_DIR)/synth/pamlico_tx.v

$(ECO2_DIR)/synth/inputs.sha256: $(ECO2_SRC)/applied flow-force
	$(call content_stamp,$(ECO2_RTL) $(ECO2_SRC)/rtl/sustained_set.svh $(FLOW_SDC) tools/synth.tcl)

# The reference of release 1.2's equivalence is built like the synthesis
# whose cones the layout holds. The release 1.1 synthesis is run again with
# its operator choices written out; that re-run must give its netlist byte
# for byte, or make stops. The patched 1.2 copy is then synthesized with the
# same settings, its operators built as those choices tell. The rules of
# releases 1.0 and 1.1 are not touched by this.
ECO2_CHOICES_DIR := $(ECO2_DIR)/choices-1.1
ECO2_CHOICES := $(ECO2_CHOICES_DIR)/choices.txt
ECO2_REF_DIR := $(ECO2_DIR)/reference
ECO2_REF := $(ECO2_REF_DIR)/pamlico_tx.v

.PHONY: choices-1.1 reference-1.2 cone-check-1.2 test-cone-check-1.2

choices-1.1: $(ECO2_CHOICES_DIR)/identical.ok
reference-1.2: $(ECO2_REF)

$(ECO2_CHOICES_DIR)/inputs.sha256: $(ECO1_SRC)/applied flow-force
	$(call content_stamp,$(ECO1_RTL) $(ECO1_SRC)/rtl/sustained_set.svh $(FLOW_SDC) tools/synth.tcl tools/synth_like.tcl)

$(ECO2_CHOICES_DIR)/identical.ok: $(ECO2_CHOICES) $(ECO1_SYNTH)
	@cmp $(ECO2_CHOICES_DIR)/pamlico_tx.v $(ECO1_SYNTH) \
	  || { echo "choices-1.1 FAIL: the re-run differs from the release 1.1 synthesis $(ECO1_SYNTH)"; exit 1; }
	sha256sum $(ECO2_CHOICES_DIR)/pamlico_tx.v $(ECO1_SYNTH) $(ECO2_CHOICES) | tee $@
	@echo "choices-1.1 PASS: the re-run equals the release 1.1 synthesis byte for byte"

$(ECO2_REF_DIR)/inputs.sha256: $(ECO2_SRC)/applied $(ECO2_CHOICES_DIR)/identical.ok flow-force
	$(call content_stamp,$(ECO2_RTL) $(ECO2_SRC)/rtl/sustained_set.svh $(FLOW_SDC) tools/synth.tcl tools/synth_like.tcl \
	  $(ECO2_CHOICES))

# The reference's cones against the release 1.1 synthesis's, by cell type and
# connection: the product registers of the three multiplier lanes, and every
# register of the transform. It stands beside the netlist delta and in place
# of no sign-off item. test-cone-check-1.2 runs it on the fresh synthesis of
# the 1.2 copy, which must fail and name the lanes that differ.
CONE_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,2P_512x32 1P_256x48 1P_512x64,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
CONE_ARGS = --registers '^u_core\.u_fft\.' --group 'u_fft\.(g_lane\[\d+\])\.u_cmul\.scaled_(?:re|im)_q' \
  --liberty $(CONE_LIBERTY)

cone-check-1.2: $(ECO2_REF) $(ECO1_SYNTH) scripts/cone_compare.py
	python3 scripts/cone_compare.py $(ECO1_SYNTH) $(ECO2_REF) $(CONE_ARGS) > $(ECO2_DIR)/cone_check.log 2>&1; \
	  status=$$?; grep -v "has another cone" $(ECO2_DIR)/cone_check.log; exit $$status

test-cone-check-1.2: $(ECO2_SYNTH) $(ECO1_SYNTH) scripts/cone_compare.py
	! python3 scripts/cone_compare.py $(ECO1_SYNTH) $(ECO2_SYNTH) $(CONE_ARGS) > $(ECO2_DIR)/cone_check_fresh.log 2>&1
	grep -v "has another cone" $(ECO2_DIR)/cone_check_fresh.log
	grep -q "^cone compare FAIL: .*groups that differ: .*g_lane" $(ECO2_DIR)/cone_check_fresh.log

# Trials of the release 1.2 reference, beside the flow: the operators of the
# reference that did not follow carried over from the release 1.1 choices,
# the choices of the release 1.0 synthesis (run again, and equal to it byte
# for byte), and the transform kept as its own module, built in place. Each
# gets the cone check; a check that fails is the trial's result, and only a
# check that does not end in a verdict stops make.
ECO2_TRIALS := $(ECO2_DIR)/trials
ECO2_TRIAL_NAMES := carried from-1.0 fft-kept

.PHONY: reference-trials-1.2
reference-trials-1.2: $(foreach trial,$(ECO2_TRIAL_NAMES),$(ECO2_TRIALS)/$(trial)/pamlico_tx.v) \
  $(ECO1_SYNTH) scripts/cone_compare.py
	@for trial in $(ECO2_TRIAL_NAMES); do \
	  log=$(ECO2_TRIALS)/$$trial/cone_check.log; \
	  python3 scripts/cone_compare.py $(ECO1_SYNTH) $(ECO2_TRIALS)/$$trial/pamlico_tx.v $(CONE_ARGS) > $$log 2>&1; \
	  echo "== trial $$trial"; grep -v "has another cone" $$log; \
	  grep -q "^cone compare \(PASS\|FAIL\)" $$log || exit 1; \
	done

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

eco-2: $(ECO2_FINAL_GDS) $(ECO2_REPORT) $(ECO2_IMAGE) $(ECO2_SYNTH) $(ECO2_REF)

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

.PHONY: test-cone-compare test-gds-shapes compare-gds-1.2
test-cone-compare:
	python3 tests/eco/test_cone_compare.py

# The release 1.2 GDS against an earlier build of it (GDS_BEFORE=path), by
# shapes, since a GDS holds the time it was written.
compare-gds-1.2: $(ECO2_FINAL_GDS)
	@test -n "$(GDS_BEFORE)" || { echo "compare-gds-1.2: give GDS_BEFORE=path"; exit 1; }
	python3 scripts/gds_shapes_equal.py $(GDS_BEFORE) $(ECO2_FINAL_GDS)

test-gds-shapes:
	python3 tests/test_gds_shapes_equal.py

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
