# Enable duty of the main line's register groups in the workload run, and the
# groups whose clock gate saves more than it costs (revision B's gating plan).
# The RTL front end finds each register's load enable, the simulator runs the
# top testbench's workload on that netlist, and the table takes each flop's
# clock power from a sign-off power run (DUTY_POWER_RUN).

DUTY_DIR := $(MAIN_DIR)/duty
DUTY_DESIGN := $(DUTY_DIR)/enables.json
DUTY_NETLIST := $(DUTY_DIR)/enables.v
DUTY_SAIF := $(DUTY_DIR)/workload.saif
DUTY_DOC := doc/enable_duty.rst
DUTY_POWER_RUN ?= $(POWER_RUN)
DUTY_LIBERTY := $(firstword $(CONE_LIBERTY))
# the bench's defines from design.json, quoted for the shell (they hold ')
DUTY_DEFINES := $(shell python3 -c "import json; print(' '.join(f'\"+define+{name}={value}\"' for name, value in json.load(open('design.json'))['bench']['defines'].items()))")

# Registers that the front end keeps and the synthesized netlist does not
# hold: the transform's second product delay, the MAC receiver's
# first-block flag and the channel interleaver's block-start flags, which
# nothing reads. The table leaves them out.
DUTY_REMOVED := u_core.u_fft.product_d2 u_core.u_mac_rx.first_block u_core.u_chan_intlv.g_queue[0].first \
  u_core.u_chan_intlv.g_queue[1].first u_core.u_chan_intlv.g_queue[2].first

.PHONY: enable-duty duty-design duty-sim test-enable-duty

duty-design: $(DUTY_DESIGN)

$(DUTY_DESIGN) $(DUTY_NETLIST) &: $(MAIN_RTL) $(MAIN_INCLUDES) flow/b/enables.tcl
	mkdir -p $(DUTY_DIR)
	DUTY_OUT=$(DUTY_DIR) DUTY_RTL="$(MAIN_RTL)" DUTY_INCLUDE=rtl yosys -q -l $(DUTY_DIR)/enables.log \
	  -c flow/b/enables.tcl > /dev/null || { tail -n 20 $(DUTY_DIR)/enables.log; exit 1; }

duty-sim: $(DUTY_SAIF)

enable-duty: $(DUTY_DESIGN) $(DUTY_SAIF) $(MAIN_SYNTH)
	python3 scripts/enable_duty.py $(DUTY_DESIGN) --saif $(DUTY_SAIF) --synth $(MAIN_SYNTH) \
	  --power-run $(DUTY_POWER_RUN) --liberty $(DUTY_LIBERTY) --rtl $(MAIN_RTL) --removed $(DUTY_REMOVED) \
	  --command "make enable-duty DUTY_POWER_RUN=$(DUTY_POWER_RUN)" --output $(DUTY_DOC) > $(DUTY_DIR)/enable_duty.log \
	  || { tail -n 5 $(DUTY_DIR)/enable_duty.log; exit 1; }
	grep -h "groups and\|groups to gate hold" $(DUTY_DOC)

test-enable-duty: $(DUTY_DESIGN) $(DUTY_SAIF) $(MAIN_SYNTH)
	python3 tests/test_enable_duty.py --design $(DUTY_DESIGN) --saif $(DUTY_SAIF) --synth $(MAIN_SYNTH) \
	  --power-run $(DUTY_POWER_RUN) --liberty $(DUTY_LIBERTY) --rtl $(MAIN_RTL) --removed $(DUTY_REMOVED)

# The gated design's table: the same front end and workload run on the RTL
# as it stands, one row for each clock gate and each group without one, and
# the flops' clock energy and tree share from the trial's routed netlist and
# its power run. The plan's table above was made from the RTL before gating
# and is kept as that record. On the gated RTL, make enable-duty would list
# the groups still without a gate, and rewrite it.
DUTY_GATED_DOC := doc/enable_duty_gated.rst
DUTY_GATED_SYNTH ?= $(B_BUILD)/trial/pamlico_tx.v
DUTY_GATED_POWER_RUN ?= $(B_TRIAL_POWER)

.PHONY: enable-duty-gated test-enable-duty-gated

enable-duty-gated: $(DUTY_DESIGN) $(DUTY_SAIF)
	python3 scripts/enable_duty.py $(DUTY_DESIGN) --gated --saif $(DUTY_SAIF) --synth $(DUTY_GATED_SYNTH) \
	  --power-run $(DUTY_GATED_POWER_RUN) --liberty $(DUTY_LIBERTY) --rtl $(MAIN_RTL) --removed $(DUTY_REMOVED) \
	  --command "make enable-duty-gated" --output $(DUTY_GATED_DOC) > $(DUTY_DIR)/enable_duty_gated.log \
	  || { tail -n 5 $(DUTY_DIR)/enable_duty_gated.log; exit 1; }
	grep -h "clock gates hold\|groups without a gate" $(DUTY_GATED_DOC)

test-enable-duty-gated: $(DUTY_DESIGN) $(DUTY_SAIF)
	python3 tests/test_enable_duty.py --gated --design $(DUTY_DESIGN) --saif $(DUTY_SAIF) --synth $(DUTY_GATED_SYNTH) \
	  --power-run $(DUTY_GATED_POWER_RUN) --liberty $(DUTY_LIBERTY) --rtl $(MAIN_RTL) --removed $(DUTY_REMOVED)

include tools/duty.mk

# Share of flops behind a clock gate in the main line's synthesis; a
# netlist cut short and a gate name that matches nothing must each stop it.
.PHONY: gated-share test-gated-share
gated-share: $(MAIN_SYNTH)
	python3 scripts/gated_share.py $(MAIN_SYNTH) --output $(DUTY_DIR)/gated_share.rst

test-gated-share: $(MAIN_SYNTH)
	mkdir -p $(DUTY_DIR)
	head -c 100000 $(MAIN_SYNTH) > $(DUTY_DIR)/cut.v
	! python3 scripts/gated_share.py $(DUTY_DIR)/cut.v > $(DUTY_DIR)/cut.log
	grep -q "^gated share FAIL: .* has no endmodule" $(DUTY_DIR)/cut.log
	! python3 scripts/gated_share.py $(MAIN_SYNTH) --gate sg13g2_none > $(DUTY_DIR)/gate.log
	grep -q "^gated share FAIL: no clock gate" $(DUTY_DIR)/gate.log
	@echo "gated share: stopped on a cut netlist and on a gate name that matches nothing"
