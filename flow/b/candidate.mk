# Candidate top testbench of revision B, judged alone as at a release
CANDIDATE_CONFIG := signoff/pamlico_tx_b_candidate.toml
CANDIDATE_STAGE ?= final

.PHONY: bench-candidate signoff-function-candidate gatesim-candidate bench-list-candidate \
  bench-additions-candidate test-bench-additions candidate-sim

bench-candidate:
	$(SIGNOFF) run $(CANDIDATE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench-candidate

signoff-function-candidate:
	$(SIGNOFF) run $(CANDIDATE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/function-candidate

# The netlists of build/b/synth and build/b/$(CANDIDATE_STAGE). Until the
# final stage is built, CANDIDATE_STAGE=route takes the routed database.
gatesim-candidate:
	$(SIGNOFF) run $(CANDIDATE_CONFIG) --only gatesim -D stage=$(CANDIDATE_STAGE) -j $(THREADS) \
	  --out build/signoff/gatesim-candidate-$(CANDIDATE_STAGE)

# the candidate's run list, and its bench against the locked one
bench-list-candidate:
	python3 scripts/bench_list.py tb/candidate/design.json tb/candidate/bench.json

bench-additions-candidate:
	python3 scripts/bench_additions.py tb/pamlico_tb.sv tb/candidate/pamlico_tb.sv

test-bench-additions:
	python3 tests/test_bench_additions.py

# Runs of the candidate in the simulator on rtl/, seed 1, a log each
CANDIDATE_SIM_DIR := build/b/candidate-sim
CANDIDATE_IDENTITY := $(CANDIDATE_SIM_DIR)/identity.sv
CANDIDATE_TESTS ?= radix8 map_rewrite frame_hold maps

$(CANDIDATE_IDENTITY): tb/candidate/design.json scripts/bench_defines.py
	mkdir -p $(dir $@)
	python3 scripts/bench_defines.py --design tb/candidate/design.json --output $@

candidate-sim: $(CANDIDATE_IDENTITY)

include tools/candidate.mk
