# Pamlico-TX: models, cases, sign-off and the implementation flow
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pamlico_tx.toml
ECO1_CONFIG := signoff/pamlico_tx_eco1.toml
THREADS ?= 8

.PHONY: all model cases check-cases bench bench-1.1 signoff-function early ci signoff signoff-1.0 \
  own-checks own-checks-1.1 clean

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
include flow/physchecks.mk
include flow/formal.mk
include flow/eco1.mk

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

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early build/place/pamlico_tx.def -j $(THREADS) --out build/signoff/early

# what every landing runs
ci: model check-cases signoff-function bench-1.1 prove-tap-start test-prove-tap-start place \
  check-floorplan test-floorplan-check equivalence test-equivalence early test-pad-table \
  test-handoff-manifest test-start-check

# The whole sign-off, from a clean checkout to GDS, then the project's own
# checks of what the sign-off command does not measure (SIGNOFF_FLAGS can add
# --record or --release). Release 1.1 is ECO 1 on the release 1.0 layout,
# which is rebuilt first and must equal the one that was signed off.
SIGNOFF_FLAGS ?=
ECO1_CHECKS = CHECK_NETLIST=$(ECO1_DIR)/final/pamlico_tx.v CHECK_DEF=$(ECO1_FINAL_DEF) \
  CHECK_GDS=$(ECO1_FINAL_GDS) CHECK_DIR=$(ECO1_DIR)/testsim PHYSCHECK_DIR=$(ECO1_DIR)/physchecks \
  FOURSTATE_RTL=$(ECO1_SRC)/rtl BIST_BENCH=$(ECO1_SRC)/tb/pamlico_tb.sv BIST_TESTS="host powerup" \
  TEST_DOC_RTL=$(ECO1_SRC)/rtl

signoff: eco-1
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
	  build/handoff build/cases build/signoff build/equiv build/eco1
