# Released builds: release 1.0 from releases/1.0, ECO 1 (release 1.1) and the
# metal-only ECO of release 1.2, their sign-off and own checks, the rebuild
# chain that shows them unchanged, and the check of their inputs
CONFIG := signoff/pamlico_tx.toml
ECO1_CONFIG := signoff/pamlico_tx_eco1.toml
ECO2_CONFIG := signoff/pamlico_tx_eco2.toml

.PHONY: bench-1.0 signoff-function-1.0 bench-1.1 bench-1.2 early signoff-1.2 signoff-1.0 signoff-1.1 \
  own-checks own-checks-1.1 own-checks-1.2 test-bench-1.2-on-1.1 release-rebuild release-inputs \
  release-inputs-list test-release-inputs

# bench, coverage and mutants on the release 1.0 RTL
bench-1.0:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench-1.0

signoff-function-1.0:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# the patched bench on the patched RTL of release 1.1
bench-1.1: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench-1.1

# the release 1.2 bench on the release 1.2 RTL
bench-1.2: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench-1.2

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early build/place/pamlico_tx.def -j $(THREADS) --out build/signoff/early

# Release 1.2's whole sign-off, from a clean checkout to GDS, then the
# project's own checks of what the sign-off command does not measure
# (SIGNOFF_FLAGS can add --record or --release). Release 1.2 is a metal-only
# ECO on the release 1.1 layout, itself ECO 1 on the release 1.0 layout. Both
# bases are rebuilt first and must equal the ones that were signed off.
SIGNOFF_FLAGS ?=
ECO2_CHECKS = CHECK_NETLIST=$(ECO2_DIR)/final/pamlico_tx.v CHECK_DEF=$(ECO2_FINAL_DEF) \
  CHECK_GDS=$(ECO2_FINAL_GDS) CHECK_DIR=$(ECO2_DIR)/testsim PHYSCHECK_DIR=$(ECO2_DIR)/physchecks \
  FOURSTATE_RTL=$(ECO2_SRC)/rtl BIST_BENCH=$(ECO2_SRC)/tb/pamlico_tb.sv BIST_TESTS="host powerup" \
  TEST_DOC_RTL=$(ECO2_SRC)/rtl TEST_DOC_RELEASE=1.2 POWERUP_BENCH=$(ECO2_SRC)/tb/pamlico_tb.sv

# The cone check of the equivalence reference runs before the sign-off; a
# failure is kept and ends make with an error after the own checks, so that
# the sign-off and every own check still run.
signoff-1.2: eco-2
	rm -f $(ECO2_DIR)/cone_check.failed
	$(MAKE) --no-print-directory cone-check-1.2 || touch $(ECO2_DIR)/cone_check.failed
	$(MAKE) --no-print-directory test-cone-check-1.2
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pamlico_tx_eco2
	$(MAKE) --no-print-directory own-checks-1.2
	@if [ -e $(ECO2_DIR)/cone_check.failed ]; then \
	  echo "make signoff-1.2: the cone check of the release 1.2 reference failed (build/eco2/cone_check.log)"; \
	  exit 1; fi

# The release 1.0 netlist must fail the power-up run of the release 1.1
# bench, whose IDCODE is that of release 1.0, so that no start fails there.
own-checks-1.2: eco-2
	$(MAKE) --no-print-directory own-checks powerup-sim $(ECO2_CHECKS)
	$(MAKE) --no-print-directory test-powerup-1.0 CHECK_DIR=$(ECO2_DIR)/testsim
	! grep -H "IDCODE reads" $(ECO2_DIR)/testsim/powerup-1.0/seed_*.log
	$(MAKE) --no-print-directory test-bench-1.2-on-1.1
	$(MAKE) --no-print-directory netlist-delta-1.2

# The release 1.2 bench on the release 1.1 netlist must fail at the IDCODE
# and VERSION reads, and at nothing else.
ECO2_ON_1_1 := $(ECO2_DIR)/testsim/bench-on-1.1
test-bench-1.2-on-1.1: eco-1 eco2-src
	$(MAKE) --no-print-directory powerup-sim CHECK_NETLIST=$(ECO1_DIR)/final/pamlico_tx.v \
	  POWERUP_BENCH=$(ECO2_SRC)/tb/pamlico_tb.sv POWERUP_RUN=$(ECO2_ON_1_1) POWERUP_SEEDS="1 2 3" \
	  > $(ECO2_ON_1_1).log 2>&1 || true
	grep "^seed\|^power-up run" $(ECO2_ON_1_1).log
	grep -q "^power-up run on $(ECO1_DIR)/final/pamlico_tx.v: 3 of 3" $(ECO2_ON_1_1).log
	grep -h "^ERROR" $(ECO2_ON_1_1)/seed_*.log | sort | uniq -c
	! grep -h "^ERROR" $(ECO2_ON_1_1)/seed_*.log | grep -v -e "IDCODE reads 15054001, expected 35054001" \
	  -e "register 0001 reads 0001, expected 0005" -e "test powerup failed"
	@echo "the release 1.2 bench fails on the release 1.1 netlist at the IDCODE and VERSION reads alone"

$(ECO2_SRC)/tb/pamlico_tb.sv: eco2-src

# release 1.1 alone
ECO1_CHECKS = CHECK_NETLIST=$(ECO1_DIR)/final/pamlico_tx.v CHECK_DEF=$(ECO1_FINAL_DEF) \
  CHECK_GDS=$(ECO1_FINAL_GDS) CHECK_DIR=$(ECO1_DIR)/testsim PHYSCHECK_DIR=$(ECO1_DIR)/physchecks \
  FOURSTATE_RTL=$(ECO1_SRC)/rtl BIST_BENCH=$(ECO1_SRC)/tb/pamlico_tb.sv BIST_TESTS="host powerup" \
  TEST_DOC_RTL=$(ECO1_SRC)/rtl

signoff-1.1: eco-1
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pamlico_tx_eco1
	$(MAKE) --no-print-directory own-checks-1.1

own-checks-1.1: eco-1
	$(MAKE) --no-print-directory own-checks powerup-sim $(ECO1_CHECKS)
	$(MAKE) --no-print-directory test-powerup-1.0 CHECK_DIR=$(ECO1_DIR)/testsim

# release 1.0 alone
signoff-1.0: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pamlico_tx
	$(MAKE) --no-print-directory own-checks

own-checks: scan-chains scan-sim bist-sim four-state physchecks

# The rebuild chain of the released layouts, without the sign-off: the
# release 1.0 synthesis equal to the one built before its sources moved to
# releases/1.0, the 1.0 and 1.1 DEF and database equal to their manifests
# (the start checks of the two ECOs), the release 1.1 synthesis run again
# equal byte for byte, and the 1.2 DEF and database equal to their manifest.
# GDS_BEFORE=path adds the shape compare of the 1.2 GDS with an earlier build.
RELEASE_SYNTH_HASH := releases/1.0/synthesis.sha256

release-rebuild: $(SYNTH_NETLIST) $(ECO2_DIR)/start.ok choices-1.1 eco-2
	sha256sum -c $(RELEASE_SYNTH_HASH)
	bash scripts/check_start.sh runs/handoff-1.2.rst $(ECO2_FINAL_DEF) $(ECO2_FINAL_DB)
	$(if $(GDS_BEFORE),$(MAKE) --no-print-directory compare-gds-1.2 GDS_BEFORE=$(GDS_BEFORE))
	@echo "release-rebuild PASS: releases 1.0, 1.1 and 1.2 rebuilt as released"

# Every file that the released rules read, with its SHA-256. A released
# input must not change: revision B writes what differs under new names.
RELEASE_INPUTS := releases/inputs.sha256

release-inputs:
	python3 scripts/release_inputs.py --check $(RELEASE_INPUTS)

release-inputs-list:
	python3 scripts/release_inputs.py --write $(RELEASE_INPUTS)

test-release-inputs:
	python3 tests/test_release_inputs.py
