# Rules of flow/eco2.mk that run gatesyn and laypnr

$(ECO2_SYNTH): $(ECO2_DIR)/synth/inputs.sha256
	$(GATESYN) tools/synth.tcl $(ECO2_DIR)/synth $(ECO2_RTL) > $(ECO2_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_DIR)/synth/synth.log

$(ECO2_PATCHED_DEF): $(ECO2_DIR)/patched/inputs.sha256
	$(PINNED) $(LAYPNR) -exit flow/eco_2.tcl > $(ECO2_DIR)/patched/eco.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/patched/eco.log; exit 1; }
	grep -h "^ECO2" $(ECO2_DIR)/patched/eco.log

$(ECO2_ROUTED_DEF): $(ECO2_PATCHED_DEF) flow/settings.tcl flow/eco_2_route.tcl
	$(PINNED) $(LAYPNR) -exit flow/eco_2_route.tcl > $(ECO2_DIR)/patched/route.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/patched/route.log; exit 1; }
	grep -h "^ECO2" $(ECO2_DIR)/patched/route.log

$(ECO2_REPORT): $(ECO2_FINAL_DEF) $(FLOW_SDC) $(BACKEND_TCL) $(EXTRACT_FILES) flow/eco_2_final.tcl \
  tools/hooks/extract.tcl
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/eco_2_final.tcl > $(ECO2_DIR)/final/final.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/final/final.log; exit 1; }
	grep -h "^ECO2" $(ECO2_DIR)/final/final.log
	cat $@
