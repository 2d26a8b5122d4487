# Pamlico-TX: models, cases, the main line's checks, the released builds and the flow
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
MAIN_CONFIG := signoff/pamlico_tx_b.toml

.PHONY: all model cases check-cases bench signoff-function ci clean

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
include flow/physchecks.mk
include flow/formal.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/releases.mk
include flow/mainline.mk
include flow/b/duty.mk
include flow/b/synth.mk
include flow/b/layout.mk
include flow/b/checks.mk
include flow/b/signoff.mk
include flow/b/handoff.mk
include flow/b/candidate.mk

# reference model, schedule and generated cases
model:
	$(PYTHON) model/selfcheck.py
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r --exclude=README.rst --exclude=floorplan build/cases tests/cases

# the main line: bench, coverage and mutants on rtl/
bench:
	$(SIGNOFF) run $(MAIN_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

signoff-function:
	$(SIGNOFF) run $(MAIN_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/function-b

# what every landing runs
ci: model check-cases release-inputs test-release-inputs rtl-freeze-b test-rtl-freeze-b signoff-function bench-list test-bench-list \
  test-bench-errors test-bench-identity unit-benches bench-1.0 bench-1.1 bench-1.2 \
  prove-tap-start test-prove-tap-start test-floorplan-check b-synth b-place b-global-route \
  b-check-floorplan b-test-floorplan-check b-test-own-checks b-equivalence test-b-equivalence b-early test-pad-table \
  test-handoff-manifest test-start-check test-start-check-1.2 test-doc-release test-netlist-delta \
  test-cone-compare choices-1.1 test-cone-check-1.2 test-gds-shapes test-make-signoff test-renew-release-inputs \
  test-tie-scan bench-list-candidate bench-additions-candidate test-bench-additions

clean:
	rm -rf build/synth build/release-1.0 build/floorplan build/place build/cts build/route build/final \
	  build/handoff build/cases build/signoff build/equiv build/eco1 build/eco2
