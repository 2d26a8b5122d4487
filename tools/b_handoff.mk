# Rules of flow/b/handoff.mk that run laypnr: revision B's views, and each corner's parasitics and model

$(B_HANDOFF_VIEWS) &: $(B_HANDOFF_DEF) $(B_SDC) flow/settings.tcl flow/b/settings.tcl flow/checks.tcl \
  flow/b/handoff_views.tcl
	mkdir -p $(B_HANDOFF_LOG)
	HANDOFF_LAYOUT=$(B_HANDOFF_LAYOUT) HANDOFF_DIR=$(B_HANDOFF_DIR) \
	  $(PINNED) $(LAYPNR) -exit flow/b/handoff_views.tcl > $(B_HANDOFF_LOG)/views.log 2>&1 \
	  || { tail -n 30 $(B_HANDOFF_LOG)/views.log; exit 1; }

# the releases' session for each corner, unchanged
$(B_HANDOFF_DIR)/pamlico_tx_%.lib $(B_HANDOFF_DIR)/pamlico_tx_%.spef: $(B_HANDOFF_DEF) $(B_HANDOFF_LOG)/func_model.sdc \
  flow/settings.tcl flow/extract.tcl scripts/scale_spef.py tools/hooks/extract.tcl flow/handoff_model.tcl
	HANDOFF_LAYOUT=$(B_HANDOFF_LAYOUT) HANDOFF_DIR=$(B_HANDOFF_DIR) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(B_HANDOFF_LOG)/func_model.sdc PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/handoff_model.tcl > $(B_HANDOFF_LOG)/model_$*.log 2>&1 \
	  || { tail -n 30 $(B_HANDOFF_LOG)/model_$*.log; exit 1; }
