# Revision B's own checks on its final database, included by the top Makefile

# The checks read a stage's database as it stands and build none of it (make
# b-final does). B_CHECK_STAGE=route takes the freeze trial: the routed DEF,
# with the netlist and extraction that make b-trial wrote from it, and the
# GDS of make b-trial-picture, which has no seal ring or fill.
B_CHECK_STAGE ?= final
B_CHECK_LAYOUT ?= $(B_BUILD)/$(B_CHECK_STAGE)
ifeq ($(B_CHECK_STAGE),route)
B_CHECK_EXTRACTION ?= $(B_BUILD)/trial
B_CHECK_GDS ?= $(B_CHECK_LAYOUT)/merged.gds
endif
B_CHECK_EXTRACTION ?= $(B_CHECK_LAYOUT)
B_CHECK_GDS ?= $(B_CHECK_LAYOUT)/pamlico_tx.gds
B_CHECK_DEF ?= $(B_CHECK_LAYOUT)/pamlico_tx.def
B_CHECK_NETLIST ?= $(B_CHECK_EXTRACTION)/pamlico_tx.v
B_CHECK_SPEF ?= $(B_CHECK_EXTRACTION)/pamlico_tx.spef
B_CHECK_OUT ?= $(B_BUILD)/checks/$(B_CHECK_STAGE)
B_CHECK_JOBS ?= 4

# The released rules get every path whole. Make has rules for some of these
# files (the final DEF and GDS), and must not start the layout to remake them.
B_CHECK_RESULTS = $(abspath $(B_CHECK_OUT))
B_CHECK_FILES = CHECK_NETLIST=$(abspath $(B_CHECK_NETLIST)) CHECK_DEF=$(abspath $(B_CHECK_DEF)) \
  CHECK_SPEF=$(abspath $(B_CHECK_SPEF)) CHECK_GDS=$(abspath $(B_CHECK_GDS)) CHECK_DIR=$(B_CHECK_RESULTS)/testsim \
  PHYSCHECK_DIR=$(B_CHECK_RESULTS)/physchecks CHAINS_DOC=$(B_CHECK_RESULTS)/testsim/scan_chains.rst \
  TEST_DOC=$(B_CHECK_RESULTS)/testsim/test.rst

# A check whose input is missing fails at once.
b_inputs = @for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: b-own-checks b-check-floorplan-final b-utilization b-check-chains b-check-skew b-check-tm2 \
  b-check-pad-ring b-test-pad-ring b-check-scan-sim b-check-four-state b-check-powerup b-check-bist b-check-bist-drop b-check-root

B_OWN_CHECKS = b-check-floorplan-final b-utilization b-check-chains b-check-skew b-check-tm2 b-check-pad-ring b-check-scan-sim \
  b-check-four-state b-check-powerup b-check-bist b-check-bist-drop

# Every check runs, each with its log, and the rule fails after the last one
# if any failed.
b-own-checks:
	@rm -rf $(B_CHECK_OUT)/logs && mkdir -p $(B_CHECK_OUT)/logs
	@echo "own checks of revision B on $(B_CHECK_DEF) and $(B_CHECK_NETLIST)" | tee $(B_CHECK_OUT)/summary.txt
	@failed=0; for rule in $(B_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$rule > $(B_CHECK_OUT)/logs/$$rule.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-24s %s %6d s  %s\n' $$rule $$verdict $$(($$(date +%s) - start)) $(B_CHECK_OUT)/logs/$$rule.log \
	    | tee -a $(B_CHECK_OUT)/summary.txt; \
	done; \
	echo "$$failed of $(words $(B_OWN_CHECKS)) own checks failed" | tee -a $(B_CHECK_OUT)/summary.txt; \
	test $$failed -eq 0

# notch, pad sides, signal layers and the eight chains, on the DEF
b-check-floorplan-final:
	$(call b_inputs,$(B_CHECK_DEF))
	python3 scripts/check_floorplan_b.py --final --settings flow/b/settings.tcl $(B_CHECK_DEF)

# cell area by class, beside the placed layout's
b-utilization:
	$(call b_inputs,$(B_CHECK_DEF) $(B_PLACE_DEF))
	mkdir -p $(B_CHECK_OUT)
	python3 scripts/utilization_b.py $(B_CHECK_DEF) --placed $(B_PLACE_DEF) --label $(B_CHECK_STAGE) \
	  --output $(B_CHECK_OUT)/utilization.rst --command "make b-utilization B_CHECK_STAGE=$(B_CHECK_STAGE)"

# eight placement-ordered chains within 2%, a lockup latch at each clock change
b-check-chains:
	$(call b_inputs,$(B_CHECK_NETLIST))
	$(MAKE) --no-print-directory scan-chains $(B_CHECK_FILES)

# The released skew and drop checks read constraints/MODE.sdc, so they run in
# a folder whose constraints/ links each mode to revision B's file and all
# else to the project's own.
B_CHECK_ROOT = $(B_CHECK_RESULTS)/root
b-check-root:
	rm -rf $(B_CHECK_ROOT) && mkdir -p $(B_CHECK_ROOT)/constraints
	for file in constraints/*; do ln -s $(CURDIR)/$$file $(B_CHECK_ROOT)/$$file; done
	for mode in func bist scan_shift scan_capture; do \
	  ln -sfn $(CURDIR)/constraints/b/$$mode.sdc $(B_CHECK_ROOT)/constraints/$$mode.sdc; done
	ln -s $(CURDIR)/flow $(CURDIR)/scripts $(CURDIR)/tests $(B_CHECK_ROOT)/

# Skew per domain in every mode, each scene in a session of its own with the
# extraction of its corner (1.12 and 0.88 times the nominal capacitance).
B_SKEW_SCENES := $(foreach mode,func bist scan_shift scan_capture,$(mode)_slow $(mode)_fast)
B_SKEW_OUT = $(B_CHECK_RESULTS)/physchecks/skew
B_SKEW_LIMIT ?= $(SKEW_LIMIT)
b-check-skew:
	$(call b_inputs,$(B_CHECK_DEF) $(B_CHECK_SPEF:.spef=.slow.spef) $(B_CHECK_SPEF:.spef=.fast.spef))
	$(MAKE) --no-print-directory b-check-root
	rm -rf $(B_SKEW_OUT) && mkdir -p $(B_SKEW_OUT)
	cd $(B_CHECK_ROOT) && printf '%s\n' $(B_SKEW_SCENES) | xargs -P $(B_CHECK_JOBS) -n 1 sh -c \
	  'LAYOUT_DEF=$(abspath $(B_CHECK_DEF)) LAYOUT_SPEF=$(abspath $(B_CHECK_SPEF:.spef=)).$${0##*_}.spef \
	   SKEW_SCENE=$$0 SKEW_LIMIT=$(B_SKEW_LIMIT) SKEW_OUT=$(B_SKEW_OUT)/$$0.rpt \
	   $(OPENROAD) -exit -no_init scripts/check_skew.tcl > $(B_SKEW_OUT)/$$0.log 2>&1 \
	   || { echo "skew check of $$0 failed: $(B_SKEW_OUT)/$$0.log"; exit 1; }' \
	  || { cat $(B_SKEW_SCENES:%=$(B_SKEW_OUT)/%.rpt) 2>/dev/null; exit 1; }
	cat $(B_SKEW_SCENES:%=$(B_SKEW_OUT)/%.rpt)

# TopMetal2 spacing, pad cells, seal ring and fill included
b-check-tm2:
	$(call b_inputs,$(B_CHECK_GDS))
	$(MAKE) --no-print-directory check-tm2 $(B_CHECK_FILES)

# The kit's main deck and extra rules on the pad ring cut out of the GDS,
# with the kit's pad cells whole: the sign-off's DRC takes them as black
# boxes and does not see their cuts (scripts/pad_ring_drc.py)
B_PAD_RING_JOBS ?= 8
b-check-pad-ring:
	$(call b_inputs,$(B_CHECK_GDS))
	python3 scripts/pad_ring_drc.py $(B_CHECK_GDS) --out $(B_CHECK_OUT)/pad_ring --mp $(B_PAD_RING_JOBS)

# The check above on two windows of one core-supply pad and its bond pad:
# it must pass as the layout stands, with the bond pad's own cuts under its
# opening listed apart, and fail on a copy with a TopVia2 array on the pad's
# vdd bus, two cuts too close in a cell of their own and a cut under the
# bond pad's opening, each at its place in the die
B_PAD_RING_TEST := $(B_BUILD)/checks/pad_ring_test
b-test-pad-ring:
	$(call b_inputs,$(B_CHECK_GDS))
	python3 tests/test_pad_ring_drc.py $(B_CHECK_GDS) --out $(B_PAD_RING_TEST) --mp $(B_PAD_RING_JOBS)

# scan shift and capture through every chain
b-check-scan-sim:
	$(call b_inputs,$(B_CHECK_NETLIST))
	$(MAKE) --no-print-directory scan-sim $(B_CHECK_FILES)

# four-state runs of the RTL and of the netlist
b-check-four-state:
	$(call b_inputs,$(B_CHECK_NETLIST))
	$(MAKE) --no-print-directory four-state $(B_CHECK_FILES) FOURSTATE_RTL=rtl

# The top testbench takes its identity from design.json's bench defines,
# which a file read ahead of it gives. The released rules have the bench
# depend on the copy of release 1.1, so make is told to take both as they are.
B_IDENTITY = $(B_CHECK_RESULTS)/identity.sv
B_BENCH = $(B_IDENTITY) $(abspath tb/pamlico_tb.sv)
B_BENCH_FILES = $(B_CHECK_FILES) $(foreach file,$(B_BENCH),-o $(file))

$(B_IDENTITY): design.json scripts/bench_defines.py
	mkdir -p $(dir $@)
	python3 scripts/bench_defines.py --design design.json --output $@

# the power-up run of the top testbench from twelve random starts
b-check-powerup: $(B_IDENTITY)
	$(call b_inputs,$(B_CHECK_NETLIST))
	$(MAKE) --no-print-directory powerup-sim $(B_BENCH_FILES) POWERUP_BENCH="$(B_BENCH)"

# The memory test through the top testbench and the test description's TAP
# rows, from three random starts. The bench fails a test of 20,000 core
# cycles or more; the figure must also be there.
b-check-bist: $(B_IDENTITY)
	$(call b_inputs,$(B_CHECK_NETLIST))
	$(MAKE) --no-print-directory bist-sim $(B_BENCH_FILES) BIST_BENCH="$(B_BENCH)" BIST_TESTS=host TEST_DOC_RTL=rtl
	grep -H "^FIGURE bist_cycles" $(BIST_SEEDS:%=$(B_CHECK_OUT)/testsim/bist/host_%.log)
	test $$(grep -h "^FIGURE bist_cycles" $(BIST_SEEDS:%=$(B_CHECK_OUT)/testsim/bist/host_%.log) \
	  | awk '$$3 < 20000' | wc -l) -eq $(words $(BIST_SEEDS))

# The memory test's power and static drop at 1.0 and 1.25 times it: the
# activity of the test on the netlist, on the cells' pins, then the drop.
b-check-bist-drop b-test-bist-drop: CHECK_NETLIST = $(abspath $(B_CHECK_NETLIST))
b-check-bist-drop b-test-bist-drop: CHECK_DEF = $(abspath $(B_CHECK_DEF))
b-check-bist-drop b-test-bist-drop: CHECK_SPEF = $(abspath $(B_CHECK_SPEF))
b-check-bist-drop b-test-bist-drop: PHYSCHECK_DIR = $(B_CHECK_RESULTS)/physchecks
b-check-bist-drop:
	$(call b_inputs,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF))
	$(MAKE) --no-print-directory $(BIST_PIN_SAIF) $(B_CHECK_FILES)
	$(MAKE) --no-print-directory b-check-root
	rm -f $(DROP_DIR)/drop.rpt
	cd $(B_CHECK_ROOT) && $(DROP_FILES) DROP_DIR=$(DROP_DIR) THREADS=$(B_CHECK_JOBS) \
	  $(OPENROAD) -exit -no_init scripts/check_bist_drop.tcl > $(DROP_DIR)/drop.log 2>&1 \
	  || { cat $(DROP_DIR)/drop.rpt 2>/dev/null || tail -n 20 $(DROP_DIR)/drop.log; exit 1; }
	cat $(DROP_DIR)/drop.rpt

# Each new check once on a bad input. These need no final database: they
# take the placed layout, and a stage with no files, on which every own
# check must fail.
.PHONY: b-test-own-checks b-test-own-checks-final b-test-skew b-test-bist-drop b-test-identity b-test-scan-break
b-test-own-checks: $(B_PLACE_DEF)
	python3 tests/test_utilization_b.py $(B_PLACE_DEF) flow/b/settings.tcl
	python3 tests/test_check_floorplan_b_final.py $(B_PLACE_DEF) flow/b/settings.tcl
	bash tests/test_own_checks_b.sh $(B_BUILD)/checks/test-absent

# The same on a database, with the skew, drop, identity, scan and pad-ring checks
# made to fail.
b-test-own-checks-final: b-test-skew b-test-bist-drop b-test-identity b-test-scan-break b-test-pad-ring
	python3 tests/test_utilization_b.py $(B_CHECK_DEF) flow/b/settings.tcl
	python3 tests/test_check_floorplan_b_final.py $(B_CHECK_DEF) flow/b/settings.tcl

# a limit under the skew of the slow functional scene
b-test-skew:
	mkdir -p $(B_CHECK_OUT)
	! $(MAKE) --no-print-directory b-check-skew B_SKEW_LIMIT=0.05 B_SKEW_SCENES=func_slow \
	  B_CHECK_OUT=$(B_CHECK_OUT)/test-skew > $(B_CHECK_OUT)/test-skew.log 2>&1
	cat $(B_CHECK_OUT)/test-skew/physchecks/skew/func_slow.rpt
	grep -q " over$$" $(B_CHECK_OUT)/test-skew/physchecks/skew/func_slow.rpt

# the released test of the drop check, on the activity of make b-check-bist-drop
b-test-bist-drop:
	$(call b_inputs,$(BIST_PIN_SAIF))
	$(MAKE) --no-print-directory b-check-root
	cd $(B_CHECK_ROOT) && $(DROP_FILES) DROP_TEST_DIR=$(B_CHECK_RESULTS)/test-drop THREADS=$(B_CHECK_JOBS) \
	  bash tests/test_check_bist_drop.sh

# The power-up run must fail at the IDCODE read when the identity file gives
# another IDCODE, so the bench is seen to take it.
B_WRONG_IDENTITY = $(B_CHECK_RESULTS)/test-identity/identity.sv
b-test-identity: $(B_IDENTITY)
	$(call b_inputs,$(B_CHECK_NETLIST))
	mkdir -p $(dir $(B_WRONG_IDENTITY))
	python3 scripts/bench_defines.py --design design.json --set "PAMLICO_IDCODE=32'h05054001" --output $(B_WRONG_IDENTITY)
	! cmp -s $(B_IDENTITY) $(B_WRONG_IDENTITY)
	! $(MAKE) --no-print-directory powerup-sim $(B_CHECK_FILES) -o $(B_WRONG_IDENTITY) -o $(abspath tb/pamlico_tb.sv) \
	  POWERUP_BENCH="$(B_WRONG_IDENTITY) $(abspath tb/pamlico_tb.sv)" POWERUP_SEEDS=1 \
	  POWERUP_RUN=$(B_CHECK_RESULTS)/test-identity > $(B_CHECK_OUT)/test-identity.log 2>&1
	grep -h "IDCODE reads" $(B_CHECK_OUT)/test-identity/seed_1.log

# the scan simulation on a copy of the netlist with one chain cut
b-test-scan-break:
	$(call b_inputs,$(B_CHECK_NETLIST) $(B_CHECK_OUT)/testsim/chains.json)
	bash tests/scan/test_broken_chain.sh $(B_CHECK_NETLIST) $(B_CHECK_OUT)/testsim/chains.json \
	  $(B_CHECK_OUT)/test-scan-break
