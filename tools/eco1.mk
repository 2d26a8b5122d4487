# Rules of flow/eco1.mk that run gatesyn and laypnr

ECO1_FINAL_INPUTS += tools/hooks/extract.tcl
ECO1_REPORT_INPUTS += tools/hooks/extract.tcl

$(ECO1_SYNTH): $(ECO1_DIR)/synth/inputs.sha256
	$(call gatesyn_in,$(ECO1_SRC),tools/synth.tcl,$(CURDIR)/$(ECO1_DIR)/synth $(RELEASE_RTL_NAMES)) \
	  > $(ECO1_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO1_DIR)/synth/synth.log

$(ECO1_PATCHED_DB): $(ECO1_DIR)/patched/inputs.sha256
	$(PINNED) $(LAYPNR) -exit flow/eco_1.tcl > $(ECO1_DIR)/patched/eco.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/patched/eco.log; exit 1; }
	grep -h "^ECO\|^Violations left" $(ECO1_DIR)/patched/eco.log

$(ECO1_FINAL_DEF): $(ECO1_DIR)/final/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/eco_1_repair.tcl > $(ECO1_DIR)/final/repair.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/final/repair.log; exit 1; }
	grep -h "^Violations left\|ANT-0002" $(ECO1_DIR)/final/repair.log || true
	cat $(ECO1_DIR)/final/patched/summary.rpt

$(ECO1_REPORT): $(ECO1_DIR)/report.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/eco_1_report.tcl > $(ECO1_DIR)/final/report.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/final/report.log; exit 1; }
	cat $@
