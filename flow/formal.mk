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

# Memory test start after power-up, on the patched copy and on release 1.0
TAP_START_DIR ?= build/formal_tap
TAP_START_JOBS ?= 4
TAP_START_PATCHED ?= $(ECO1_SRC)/rtl
TAP_START_RTL := sync_2ff.sv reset_sync.sv clock_gate.sv clock_mux.sv mbist_collar.sv mbist.sv \
  jtag_tap.sv
TAP_START_FILES := tests/formal/tap_start.sby tests/formal/tap_start_cells.sv \
  tests/formal/tap_start_pair.sv tests/formal/tap_start_check.sv

.PHONY: tap-start-stage prove-tap-start test-prove-tap-start

tap-start-stage:
	@mkdir -p $(TAP_START_DIR)/released
	cp $(TAP_START_FILES) $(TAP_START_DIR)/
	cp $(addprefix $(RELEASE_SRC)/rtl/,$(TAP_START_RTL)) $(TAP_START_DIR)/released/

# the patched copy: the properties by PDR, and a legitimate start as a cover
prove-tap-start: tap-start-stage eco1-src
	@mkdir -p $(TAP_START_DIR)/patched
	cp $(addprefix $(TAP_START_PATCHED)/,$(TAP_START_RTL)) $(TAP_START_DIR)/patched/
	cd $(TAP_START_DIR) && $(SBY) -f -j $(TAP_START_JOBS) tap_start.sby prove cover

# Release 1.0 must fail the start property with no constraint, with TCK held still and
# from the Exit1-DR power-up state.
test-prove-tap-start: tap-start-stage
	cd $(TAP_START_DIR) && $(SBY) -f -j $(TAP_START_JOBS) tap_start.sby released_any \
	  released_level released_shift
	for task in released_any released_level released_shift; do \
	  grep -q 'failed assertion .*active_after_update' $(TAP_START_DIR)/tap_start_$$task/logfile.txt \
	    || { echo "tap_start_$$task: no start without a host update found"; exit 1; }; \
	done
