# Scan, BIST and four-state checks on the netlist, included by the top Makefile

# The checks take the final netlist. CHECK_NETLIST=build/place/pamlico_tx.v
# runs them on the placed one.
CHECK_NETLIST ?= build/final/pamlico_tx.v
CHECK_DIR := build/testsim
CHAINS_JSON := $(CHECK_DIR)/chains.json
CHAINS_DOC := doc/scan_chains.rst
TEST_DOC := doc/test.rst

# models of the kit's cells, pads and memories, and of the bond pad
SIM_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SIM_MODELS := \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  tests/gatesim/bondpad_70x70.v

# scan test from these random starts: SCAN_NETLIST and SCAN_RUN let a test
# run a changed copy against the chains of the checked netlist
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_RUN ?= $(CHECK_DIR)/scan
SCAN_SEEDS ?= 1 2 3

# the top-level testbench's runs on the netlist (the memory test, and with
# the release 1.1 bench the power-up run), and the test description's
# memory-test rows, from these random starts
BIST_TESTS ?= host
BIST_BENCH ?= $(RELEASE_SRC)/tb/pamlico_tb.sv
TEST_DOC_RTL ?= $(RELEASE_SRC)/rtl
TEST_DOC_RELEASE ?=
BIST_SEEDS ?= 1 2 3
BIST_RUN := $(CHECK_DIR)/bist

# The power-up run of the release 1.1 bench from many random starts, with no
# TAP reset before rst_n. On the release 1.0 netlist some starts must fail.
POWERUP_BENCH ?= build/eco1/src/tb/pamlico_tb.sv
POWERUP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
POWERUP_RUN ?= $(CHECK_DIR)/powerup

# four-state: FOURSTATE_RTL lets a test run a changed copy of the RTL
FOURSTATE_RTL ?= $(RELEASE_SRC)/rtl
FOURSTATE_RUN ?= $(CHECK_DIR)/fourstate
FOURSTATE_SEEDS ?= 1 2 3

.PHONY: scan-chains scan-bench scan-sim scan-sim-run test-doc bist-sim four-state four-state-rtl \
  four-state-netlist test-scan-break test-tap-check test-four-state powerup-sim test-powerup-1.0 \
  test-doc-release

# each netlist comes with its stage's DEF
build/place/pamlico_tx.v: build/place/pamlico_tx.def
build/final/pamlico_tx.v: build/final/pamlico_tx.def

scan-chains: $(CHECK_NETLIST)
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --json $(CHAINS_JSON) \
	  --doc $(CHAINS_DOC) --command "make scan-chains CHECK_NETLIST=$(CHECK_NETLIST)"

# The testbench takes the chain order and the tester cycle from the chain
# description, through an include written next to its run.
scan-bench:
	mkdir -p $(SCAN_RUN)
	python3 scripts/scan_bench.py $(CHAINS_JSON) $(SCAN_RUN)/scan_chains.svh

scan-sim: scan-chains
	$(MAKE) --no-print-directory scan-sim-run

scan-sim-run: scan-bench

# The test description is read from the RTL and checked on the netlist's TAP.
# Its memory-test rows go to the simulation, so the two cannot differ.
test-doc: scan-chains
	mkdir -p $(BIST_RUN)
	python3 scripts/test_doc.py $(CHECK_NETLIST) --rtl $(TEST_DOC_RTL) --chains $(CHAINS_JSON) --doc $(TEST_DOC) \
	  --vectors $(BIST_RUN)/bist_tap.svh $(if $(TEST_DOC_RELEASE),--release $(TEST_DOC_RELEASE)) \
	  --command "make test-doc CHECK_NETLIST=$(CHECK_NETLIST) TEST_DOC_RTL=$(TEST_DOC_RTL)$(if $(TEST_DOC_RELEASE), TEST_DOC_RELEASE=$(TEST_DOC_RELEASE))"

bist-sim: $(CHECK_NETLIST) test-doc

four-state: four-state-rtl four-state-netlist

test-doc-release:
	python3 tests/test_test_doc_release.py

powerup-sim: $(CHECK_NETLIST) $(POWERUP_BENCH)

$(POWERUP_BENCH): eco1-src

# Release 1.0 takes a start left in the TAP at power-up: some starts must
# fail, and each of them on a check of the bench, not a crash.
test-powerup-1.0: build/final/pamlico_tx.v $(POWERUP_BENCH)
	mkdir -p $(CHECK_DIR)
	$(MAKE) --no-print-directory powerup-sim CHECK_NETLIST=build/final/pamlico_tx.v \
	  POWERUP_RUN=$(CHECK_DIR)/powerup-1.0 > $(CHECK_DIR)/powerup-1.0.log 2>&1 || true
	grep "^seed\|^power-up run" $(CHECK_DIR)/powerup-1.0.log
	grep -q "^power-up run on build/final/pamlico_tx.v: [1-9][0-9]* of" $(CHECK_DIR)/powerup-1.0.log
	! grep "^seed [0-9]*: FAIL" $(CHECK_DIR)/powerup-1.0.log | grep -v ": FAIL ERROR at"
	@echo "release 1.0 fails the power-up run, as expected"

four-state-netlist: $(CHECK_NETLIST)

# each check once on a broken input
test-scan-break: scan-chains
	bash tests/scan/test_broken_chain.sh $(CHECK_NETLIST) $(CHAINS_JSON) $(CHECK_DIR)/broken

test-tap-check: scan-chains
	bash tests/scan/test_tap_mismatch.sh $(CHECK_NETLIST) $(CHAINS_JSON) $(CHECK_DIR)/tap_mismatch

test-four-state:
	bash tests/fourstate/test_lost_reset.sh
