# The main line: release 1.2's function as plain RTL in rtl/, its testbench
# in tb/, and the inputs of revision B's area plan. Nothing here reads or
# writes a released build.

MAIN_RTL := $(sort $(wildcard rtl/*.sv))
MAIN_INCLUDES := $(sort $(wildcard rtl/*.svh))
MAIN_DIR := build/main
MAIN_SYNTH := $(MAIN_DIR)/synth/pamlico_tx.v

.PHONY: bench-list test-bench-list test-bench-identity test-bench-errors unit-benches main-synth \
  main-area

# the bench's run list, kept beside the bench
bench-list:
	python3 scripts/bench_list.py design.json tb/bench.json

test-bench-list:
	python3 tests/test_bench_list.py

# The main line's bench given release 1.2's IDCODE and VERSION must fail at
# those reads alone: a design file and configuration with 1.2's values are
# written to the build folder, with the messages expected from the values in
# design.json, and the bench runs on them.
IDENTITY_DIR := $(MAIN_DIR)/identity-1.2
IDENTITY_OUT := build/signoff/identity-1.2

test-bench-identity:
	python3 scripts/identity_swap.py design.json --idcode "32'h35054001" --version "16'h0005" --out $(IDENTITY_DIR)
	sed -e 's#^design = .*#design = "$(IDENTITY_DIR)/design.json"#' $(MAIN_CONFIG) > $(IDENTITY_DIR)/pamlico_tx_id.toml
	! $(SIGNOFF) run $(IDENTITY_DIR)/pamlico_tx_id.toml --only bench -j $(THREADS) --out $(IDENTITY_OUT) \
	  > $(IDENTITY_DIR)/signoff.log 2>&1
	python3 scripts/bench_errors.py $(IDENTITY_OUT)/bench --expect-file $(IDENTITY_DIR)/expect.txt

test-bench-errors:
	python3 tests/test_bench_errors.py

# the unit testbenches, which drive the units' own ports; the transform,
# coding and output benches read vectors written from the model
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))
UNIT_DIR := $(MAIN_DIR)/unit

.PHONY: unit-vectors
unit-vectors:
	python3 tests/unit/fft_vectors.py --out build/fft/vectors
	python3 tests/unit/fec_vectors.py --out build/fec
	python3 tests/unit/out_vectors.py --out build/out --seed 12
	python3 tests/unit/radix8_vectors.py --out build/radix8

# Fresh synthesis of the main line with the synthesis script as it stands,
# the baseline of revision B's area plan
main-synth: $(MAIN_SYNTH)

$(MAIN_DIR)/synth/inputs.sha256: flow-force
	$(call content_stamp,$(MAIN_RTL) $(MAIN_INCLUDES) $(FLOW_SDC) tools/synth.tcl)

include tools/mainline.mk

# Baseline of revision B: area of the main line's synthesis by unit and kind,
# and workload power by unit and class from a sign-off run of release 1.2
# (POWER_RUN, its routed netlist in POWER_NETLIST). The tables in the plan
# come from these two rules.
POWER_RUN ?= build/signoff/pamlico_tx_eco2
POWER_NETLIST ?= $(ECO2_DIR)/final/pamlico_tx.v

.PHONY: main-power mapping-trial

# the trial of building the transform apart (tools/mainline.mk)
MAPPING_DIR := $(MAIN_DIR)/mapping
main-area: $(MAIN_SYNTH)
	python3 scripts/area_kinds.py $(MAIN_SYNTH) --liberty $(CONE_LIBERTY) --output $(MAIN_DIR)/area_kinds.rst

main-power:
	python3 scripts/power_by_unit.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) --liberty $(CONE_LIBERTY) \
	  --total $$(python3 -c "import json; print(json.load(open('$(POWER_RUN)/report.json'))['figures']['power_mw'])") \
	  --output $(MAIN_DIR)/power_by_unit.rst
