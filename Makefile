# Pamlico-TX: models, cases, sign-off and the implementation flow
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pamlico_tx.toml
ECO1_CONFIG := signoff/pamlico_tx_eco1.toml
ECO2_CONFIG := signoff/pamlico_tx_eco2.toml
THREADS ?= 8

.PHONY: all model cases check-cases bench bench-1.1 bench-1.2 signoff-function early ci signoff \
  signoff-1.0 signoff-1.1 own-checks own-checks-1.1 own-checks-1.2 test-bench-1.2-on-1.1 clean

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
include flow/physchecks.mk
include flow/formal.mk
include flow/eco1.mk
include flow/eco2.mk

# reference model, schedule and generated cases
model:
	$(PYTHON) model/selfcheck.py
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r --exclude=README.rst --exclude=floorplan build/cases tests/cases

# bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

signoff-function:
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

# what every landing runs
ci: model check-cases signoff-function bench-1.1 bench-1.2 prove-tap-start test-prove-tap-start place \
  check-floorplan test-floorplan-check equivalence test-equivalence early test-pad-table \
  test-handoff-manifest test-start-check test-start-check-1.2 test-doc-release \
  test-netlist-delta test-cone-compare choices-1.1 test-cone-check-1.2 test-gds-shapes

# The whole sign-off, from a clean checkout to GDS, then the project's own
# checks of what the sign-off command does not measure (SIGNOFF_FLAGS can add
# --record or --release). Release 1.2 is a metal-only ECO on the release 1.1
# layout, itself ECO 1 on the release 1.0 layout. Both bases are rebuilt
# first and must equal the ones that were signed off.
SIGNOFF_FLAGS ?=
ECO2_CHECKS = CHECK_NETLIST=$(ECO2_DIR)/final/pamlico_tx.v CHECK_DEF=$(ECO2_FINAL_DEF) \
  CHECK_GDS=$(ECO2_FINAL_GDS) CHECK_DIR=$(ECO2_DIR)/testsim PHYSCHECK_DIR=$(ECO2_DIR)/physchecks \
  FOURSTATE_RTL=$(ECO2_SRC)/rtl BIST_BENCH=$(ECO2_SRC)/tb/pamlico_tb.sv BIST_TESTS="host powerup" \
  TEST_DOC_RTL=$(ECO2_SRC)/rtl TEST_DOC_RELEASE=1.2 POWERUP_BENCH=$(ECO2_SRC)/tb/pamlico_tb.sv

# The cone check of the equivalence reference runs before the sign-off; a
# failure is kept and ends make with an error after the own checks, so that
# the sign-off and every own check still run.
signoff: eco-2
	rm -f $(ECO2_DIR)/cone_check.failed
	$(MAKE) --no-print-directory cone-check-1.2 || touch $(ECO2_DIR)/cone_check.failed
	$(MAKE) --no-print-directory test-cone-check-1.2
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pamlico_tx_eco2
	$(MAKE) --no-print-directory own-checks-1.2
	@if [ -e $(ECO2_DIR)/cone_check.failed ]; then \
	  echo "make signoff: the cone check of the release 1.2 reference failed (build/eco2/cone_check.log)"; \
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

clean:
	rm -rf build/synth build/floorplan build/place build/cts build/route build/final \
	  build/handoff build/cases build/signoff build/equiv build/eco1 build/eco2
