# Pamlico-TX: models, cases, sign-off and the implementation flow
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pamlico_tx.toml
THREADS ?= 8

.PHONY: all model cases check-cases bench signoff-function early ci signoff own-checks clean

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
include flow/physchecks.mk
include flow/formal.mk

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

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early build/place/pamlico_tx.def -j $(THREADS) --out build/signoff/early

# what every landing runs
ci: model check-cases signoff-function place check-floorplan test-floorplan-check \
  equivalence test-equivalence early test-pad-table test-handoff-manifest

# the whole sign-off, from a clean checkout to GDS, then the project's own
# checks of what the sign-off command does not measure (SIGNOFF_FLAGS can add
# --record or --release)
SIGNOFF_FLAGS ?=
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pamlico_tx
	$(MAKE) --no-print-directory own-checks

own-checks: scan-chains scan-sim bist-sim four-state physchecks

clean:
	rm -rf build/synth build/floorplan build/place build/cts build/route build/final \
	  build/handoff build/cases build/signoff build/equiv
