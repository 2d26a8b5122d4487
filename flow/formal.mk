# Proof that the surviving mutant of out_copy changes no output, included by the top Makefile

SBY ?= sby
FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 3
FORMAL_FILES := rtl/sync_2ff.sv rtl/out_copy.sv tests/formal/out_copy_miter.sv \
  tests/formal/out_copy_driven.sv tests/formal/out_copy_mutant.sby

.PHONY: formal-stage prove-mutant test-prove-mutant

# the RTL as it stands, and both mutants made from it
formal-stage:
	@mkdir -p $(FORMAL_DIR)
	cp $(FORMAL_FILES) $(FORMAL_DIR)/
	bash tests/formal/mutate_out_copy.sh 1 rtl/out_copy.sv $(FORMAL_DIR)/out_copy_stuck1.sv
	bash tests/formal/mutate_out_copy.sh 0 rtl/out_copy.sv $(FORMAL_DIR)/out_copy_stuck0.sv

# previous_valid stuck at 1: k-induction and pdr must both prove it
prove-mutant: formal-stage
	cd $(FORMAL_DIR) && $(SBY) -f -j $(FORMAL_JOBS) out_copy_mutant.sby induction pdr

# Stuck at 0 must give a counterexample from reset and must fail the induction step, while
# stuck at 1 in the same driven run must not differ.
test-prove-mutant: formal-stage
	cd $(FORMAL_DIR) && $(SBY) -f -j $(FORMAL_JOBS) out_copy_mutant.sby stuck0_bmc stuck0_induction stuck1_bmc

# cells, flops and area by unit of the synthesized netlist
AREA_NETLIST ?= build/synth/pamlico_tx.v

.PHONY: area-by-unit

area-by-unit:
	python3 scripts/area_by_unit.py $(AREA_NETLIST)
