# Revision B's synthesis, included by the top Makefile. The transform
# (u_fft, module fft and below) is built alone under its own port budgets,
# and its netlist is read into the chip's synthesis with its cells and nets
# held, so that a change of the text elsewhere rebuilds nothing in it.

B_DIR := build/b
B_RTL := $(sort $(wildcard rtl/*.sv))
B_INCLUDES := $(sort $(wildcard rtl/*.svh))
B_FFT_RTL := $(sort $(wildcard rtl/fft*.sv)) rtl/clock_gate.sv
B_FFT_SDC := constraints/b/fft.sdc constraints/b/fft_budgets.sdc

# Revision B's constraints: a file of its own for each mode and for the
# crossings, and the released files that these source unchanged
B_FUNC_SDC := constraints/b/func.sdc
B_MODE_SDC := $(B_FUNC_SDC) constraints/b/bist.sdc constraints/b/scan_shift.sdc constraints/b/scan_capture.sdc
B_SDC := $(B_MODE_SDC) constraints/b/crossings.sdc constraints/b/ports_scan.sdc \
  $(filter-out $(addprefix constraints/,func.sdc bist.sdc scan_shift.sdc scan_capture.sdc crossings.sdc ports_scan.sdc),$(FLOW_SDC))
B_FFT := $(B_DIR)/fft/fft.v
B_SYNTH := $(B_DIR)/synth/pamlico_tx.v

.PHONY: b-synth b-budgets b-area b-mapping-trial b-credit test-cone-credit

b-synth: $(B_SYNTH)

# The transform's stage sees only its own files, so an edit elsewhere
# leaves its stamp, and its netlist, as they were.
$(B_DIR)/fft/inputs.sha256: flow-force
	$(call content_stamp,$(B_FFT_RTL) $(B_INCLUDES) $(B_FFT_SDC) tools/synth.tcl tools/synth_b.tcl tools/b_synth.mk)

$(B_DIR)/synth/inputs.sha256: $(B_FFT) flow-force
	$(call content_stamp,$(B_RTL) $(B_INCLUDES) $(B_SDC) $(B_FFT) tools/synth.tcl tools/synth_b.tcl)

# Port budgets of the transform, from the chip's paths through its ports in
# a synthesis of the main line that keeps the transform in place. The rule
# rewrites constraints/b/fft_budgets.sdc, which is committed, and is run by
# hand before the transform's first synthesis or after a change of its
# ports; b-synth never runs it.
B_BORDER_DIR := $(B_DIR)/border
B_BUDGET_MARGIN := 0.30

$(B_BORDER_DIR)/inputs.sha256: flow-force
	$(call content_stamp,$(B_RTL) $(B_INCLUDES) $(B_SDC) tools/synth.tcl tools/synth_b.tcl)

b-budgets: $(B_BORDER_DIR)/border.rpt scripts/border_budgets.py
	python3 scripts/border_budgets.py $(B_BORDER_DIR)/pamlico_tx.v $(B_BORDER_DIR)/border.rpt \
	  --module fft --instance u_core.u_fft --clock clk_core --period 8.695 --uncertainty 0.25 \
	  --margin $(B_BUDGET_MARGIN) --skip clk --held scan_en --output constraints/b/fft_budgets.sdc \
	  --table $(B_BORDER_DIR)/budgets.txt

# area by unit and kind, for the plan's tables
b-area: $(B_SYNTH)
	python3 scripts/area_by_unit.py $(B_SYNTH) --output $(B_DIR)/area_by_unit.rst
	python3 scripts/area_kinds.py $(B_SYNTH) --liberty $(CONE_LIBERTY) --output $(B_DIR)/area_kinds.rst

# Area of each planned change from the cells of its own cones (the register
# patterns of flow/b/changes.json), in a synthesis that carries every change
# against the same cones of the baseline, with the rest of each unit beside
# it. Name other netlists with CREDIT_BASE and CREDIT_CANDIDATE.
B_BASE_COMMIT := 6e34489
# the transform's budgets as first derived, for the transform's ports of
# that commit
B_BASE_CONSTRAINTS := 6145af7
B_BASE_DIR := $(B_DIR)/baseline
B_BASE_SRC := $(B_BASE_DIR)/src
B_BASE_SYNTH := $(B_BASE_DIR)/synth/pamlico_tx.v
CREDIT_BASE ?= $(B_BASE_SYNTH)
CREDIT_CANDIDATE ?= $(B_SYNTH)

b-baseline: $(B_BASE_SYNTH)

$(B_BASE_DIR)/inputs.sha256: flow-force
	mkdir -p $(B_BASE_DIR)
	$(call content_stamp,tools/synth.tcl tools/synth_b.tcl tools/b_synth.mk flow/b/synth.mk)
B_CREDIT_TEST := $(B_DIR)/test-credit

b-credit: $(CREDIT_BASE) $(CREDIT_CANDIDATE)
	mkdir -p $(B_DIR)
	python3 scripts/cone_credit.py $(CREDIT_BASE) $(CREDIT_CANDIDATE) --changes flow/b/changes.json \
	  --liberty $(CONE_LIBERTY) | tee $(B_DIR)/credit.txt

# The baseline against itself credits nothing; a pattern that names no
# register and a netlist cut short must each stop the script.
test-cone-credit:
	mkdir -p $(B_CREDIT_TEST)
	python3 scripts/cone_credit.py $(MAIN_SYNTH) $(MAIN_SYNTH) --changes flow/b/changes.json \
	  --liberty $(CONE_LIBERTY) > $(B_CREDIT_TEST)/same.txt
	! grep -E " [+-][0-9,.]+$$" $(B_CREDIT_TEST)/same.txt | grep -v "+0\.0$$"
	sed 's/ob_a_/ob_none_/' flow/b/changes.json > $(B_CREDIT_TEST)/changes.json
	! python3 scripts/cone_credit.py $(MAIN_SYNTH) $(MAIN_SYNTH) --changes $(B_CREDIT_TEST)/changes.json \
	  --liberty $(CONE_LIBERTY) > $(B_CREDIT_TEST)/pattern.txt 2>&1
	grep -q "^cone credit FAIL: change out_copy_port_a: pattern .* names no register" $(B_CREDIT_TEST)/pattern.txt
	head -c 2000000 $(MAIN_SYNTH) > $(B_CREDIT_TEST)/cut.v
	! python3 scripts/cone_credit.py $(MAIN_SYNTH) $(B_CREDIT_TEST)/cut.v --changes flow/b/changes.json \
	  --liberty $(CONE_LIBERTY) > $(B_CREDIT_TEST)/cut.txt 2>&1
	grep -q "^cone credit FAIL: .*cut.v has no endmodule" $(B_CREDIT_TEST)/cut.txt
	grep -q "^changes .* +0\.0$$" $(B_CREDIT_TEST)/same.txt
	@echo "cone credit: zero on the baseline against itself, and stopped on both faults"

# The mapping trial on revision B's rules: a copy of rtl/ with VERSION
# changed from 0x0200 to 0x0201 is built by the same two stages, and the
# cones of the whole transform are compared with b-synth's, with the
# arguments of cone-check-1.2. A failing compare is the trial's result and
# is left in its log; only an error of the build stops make.
B_TRIAL_DIR := $(B_DIR)/mapping-trial
B_TRIAL_SRC := $(B_TRIAL_DIR)/src

include tools/b_synth.mk

# Revision B's RTL freeze: rtl/ must equal the frozen list file by file
B_RTL_FREEZE := freeze/rtl-b.sha256
.PHONY: rtl-freeze-b test-rtl-freeze-b
rtl-freeze-b:
	bash scripts/rtl_freeze.sh --check $(B_RTL_FREEZE)

test-rtl-freeze-b:
	bash tests/test_rtl_freeze.sh
