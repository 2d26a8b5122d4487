# Rules of flow/handoff.mk that run laypnr: the die's views, parasitics and models

$(HANDOFF_VIEWS) &: $(HANDOFF_DEF) $(FLOW_SDC) flow/settings.tcl flow/checks.tcl flow/handoff_views.tcl
	mkdir -p $(HANDOFF_LOG)
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PINNED) $(LAYPNR) -exit flow/handoff_views.tcl > $(HANDOFF_LOG)/views.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOG)/views.log; exit 1; }

# one session for each corner
$(HANDOFF_DIR)/pamlico_tx_%.lib $(HANDOFF_DIR)/pamlico_tx_%.spef: $(HANDOFF_DEF) $(HANDOFF_LOG)/func_model.sdc \
  flow/settings.tcl flow/extract.tcl scripts/scale_spef.py tools/hooks/extract.tcl flow/handoff_model.tcl
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_LOG)/func_model.sdc PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/handoff_model.tcl > $(HANDOFF_LOG)/model_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOG)/model_$*.log; exit 1; }
