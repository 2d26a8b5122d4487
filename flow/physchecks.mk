# Own checks of the final layout: skew, TopMetal2 spacing and the drop in BIST

# CHECK_DEF and CHECK_GDS let the checks take another layout, with the
# netlist of CHECK_NETLIST.
OPENROAD ?= openroad
CHECK_DEF ?= $(FINAL_DEF)
CHECK_GDS ?= $(FINAL_GDS)
CHECK_SPEF ?= $(CHECK_DEF:.def=.spef)
PHYSCHECK_DIR := build/physchecks
LAYOUT_FILES = LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF)

.PHONY: physchecks check-skew check-tm2 check-bist-drop bist-activity test-physchecks

physchecks: check-skew check-tm2 check-bist-drop

# skew per clock, every mode at the slow and fast corner
# Each scene runs in a session of its own, four at a time.
SKEW_LIMIT := 0.6
SKEW_SCENES := $(foreach mode,func bist scan_shift scan_capture,$(mode)_slow $(mode)_fast)
SKEW_REPORTS := $(SKEW_SCENES:%=$(PHYSCHECK_DIR)/skew/%.rpt)

check-skew:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 4 $(SKEW_REPORTS)
	@cat $(SKEW_REPORTS)

$(PHYSCHECK_DIR)/skew/%.rpt: $(CHECK_DEF) scripts/check_skew.tcl $(FLOW_SDC)
	@mkdir -p $(dir $@)
	$(LAYOUT_FILES) SKEW_SCENE=$* SKEW_LIMIT=$(SKEW_LIMIT) SKEW_OUT=$@.new \
	  $(OPENROAD) -exit -no_init scripts/check_skew.tcl > $(@:.rpt=.log) 2>&1 \
	  || { cat $@.new 2>/dev/null || tail -n 20 $(@:.rpt=.log); exit 1; }
	mv $@.new $@

# TopMetal2 spacing on the finished GDS, pad cells and ring included
check-tm2: $(CHECK_GDS)
	@mkdir -p $(PHYSCHECK_DIR)
	python3 scripts/check_tm2.py $(CHECK_GDS) --report $(PHYSCHECK_DIR)/tm2_violations.txt

# static drop with the memory test on every macro
# The activity comes from a simulation of the test on the final netlist, which
# must be the netlist of CHECK_DEF. The simulator counts the toggles of the
# nets, and the pin file carries them onto the cells' pins for the power.
DROP_DIR = $(PHYSCHECK_DIR)/drop
BIST_ACTIVITY_DIR = $(DROP_DIR)/sim
BIST_ACTIVITY_SEED ?= 1
BIST_START_NS := 20000
BIST_NET_SAIF = $(BIST_ACTIVITY_DIR)/nets.saif
BIST_PIN_SAIF = $(DROP_DIR)/pins.saif.gz
BIST_SCOPE := bist_power_tb/dut
DROP_FILES = $(LAYOUT_FILES) BIST_SAIF=$(BIST_PIN_SAIF) BIST_SAIF_SCOPE=$(BIST_SCOPE) \
  BIST_SIM_LOG=$(BIST_ACTIVITY_DIR)/sim.log

bist-activity: $(CHECK_NETLIST)

$(BIST_PIN_SAIF): bist-activity scripts/saif_to_pins.py
	python3 scripts/saif_to_pins.py --netlist $(CHECK_NETLIST) --top pamlico_tx --saif $(BIST_NET_SAIF) \
	  --scope $(BIST_SCOPE) --out $@

check-bist-drop: $(BIST_PIN_SAIF) $(CHECK_DEF)
	@mkdir -p $(DROP_DIR)
	rm -f $(DROP_DIR)/drop.rpt
	$(DROP_FILES) DROP_DIR=$(DROP_DIR) $(OPENROAD) -exit -no_init scripts/check_bist_drop.tcl \
	  > $(DROP_DIR)/drop.log 2>&1 \
	  || { cat $(DROP_DIR)/drop.rpt 2>/dev/null || tail -n 20 $(DROP_DIR)/drop.log; exit 1; }
	cat $(DROP_DIR)/drop.rpt

# No SDC in constraints/ limits the slew on clock paths
# (set_max_transition -clock_path), so there is no clock slew check here.

# Each check must fail on a bad input.
test-physchecks: $(CHECK_DEF) $(BIST_PIN_SAIF)
	python3 tests/test_check_tm2.py
	$(LAYOUT_FILES) bash tests/test_check_skew.sh
	$(DROP_FILES) DROP_TEST_DIR=$(PHYSCHECK_DIR)/test_drop bash tests/test_check_bist_drop.sh
