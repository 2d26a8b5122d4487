# Rules of flow/eco2.mk that run gatesyn and laypnr

$(ECO2_SYNTH): $(ECO2_DIR)/synth/inputs.sha256
	$(call gatesyn_in,$(ECO2_SRC),tools/synth.tcl,$(CURDIR)/$(ECO2_DIR)/synth $(RELEASE_RTL_NAMES)) \
	  > $(ECO2_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_DIR)/synth/synth.log

# the release 1.1 synthesis again, writing its operator choices, and the
# release 1.2 reference built as they tell (the count of operators that
# followed is FLOW-063)
$(ECO2_CHOICES): $(ECO2_CHOICES_DIR)/inputs.sha256
	$(call gatesyn_in,$(ECO1_SRC),tools/synth_like.tcl,$(CURDIR)/$(ECO2_CHOICES_DIR) \
	  write $(CURDIR)/$(ECO2_CHOICES) $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=) \
	  > $(ECO2_CHOICES_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO2_CHOICES_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_CHOICES_DIR)/synth.log

$(ECO2_REF): $(ECO2_REF_DIR)/inputs.sha256
	$(call gatesyn_in,$(ECO2_SRC),tools/synth_like.tcl,$(CURDIR)/$(ECO2_REF_DIR) \
	  follow $(CURDIR)/$(ECO2_CHOICES) $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=) \
	  > $(ECO2_REF_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO2_REF_DIR)/synth.log; exit 1; }
	grep -h "FLOW-063\|FLOW-040" $(ECO2_REF_DIR)/synth.log

# trials of the reference (flow/eco2.mk)
$(ECO2_TRIALS)/carried/carried_choices.txt: $(ECO2_REF) tools/carry_choices.py
	mkdir -p $(dir $@)
	python3 tools/carry_choices.py $(ECO2_CHOICES) $(ECO2_REF_DIR)/choices.txt --out $@

$(ECO2_TRIALS)/carried/pamlico_tx.v: $(ECO2_TRIALS)/carried/carried_choices.txt
	$(call gatesyn_in,$(ECO2_SRC),tools/synth_like.tcl,$(CURDIR)/$(dir $@) \
	  follow $(CURDIR)/$< $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=) \
	  > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	grep -h "FLOW-063\|FLOW-040" $(dir $@)synth.log

$(ECO2_TRIALS)/choices-1.0/choices.txt: $(SYNTH_NETLIST) tools/synth_like.tcl
	mkdir -p $(dir $@)
	$(call gatesyn_in,$(SYNTH_SRC),tools/synth_like.tcl,$(CURDIR)/$(dir $@) \
	  write $(CURDIR)/$@ $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=) \
	  > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	cmp $(dir $@)pamlico_tx.v $(SYNTH_NETLIST) \
	  || { echo "the re-run differs from the release 1.0 synthesis $(SYNTH_NETLIST)"; rm -f $@; exit 1; }

$(ECO2_TRIALS)/from-1.0/pamlico_tx.v: $(ECO2_TRIALS)/choices-1.0/choices.txt $(ECO2_REF)
	mkdir -p $(dir $@)
	$(call gatesyn_in,$(ECO2_SRC),tools/synth_like.tcl,$(CURDIR)/$(dir $@) \
	  follow $(CURDIR)/$< $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=) \
	  > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	grep -h "FLOW-063\|FLOW-040" $(dir $@)synth.log

$(ECO2_TRIALS)/fft-kept/pamlico_tx.v: $(ECO2_REF)
	mkdir -p $(dir $@)
	$(call gatesyn_in,$(ECO2_SRC),tools/synth_like.tcl,$(CURDIR)/$(dir $@) \
	  follow $(CURDIR)/$(ECO2_CHOICES) $(RELEASE_RTL_NAMES),SYNTH_KEEP_IN_PLACE=fft) \
	  > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	grep -h "FLOW-063\|FLOW-040" $(dir $@)synth.log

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

# excerpt of the synthesis logs of the release 1.2 reference and its trials,
# committed as tools/logs/reference-1.2.txt
.PHONY: reference-log-1.2
reference-log-1.2: $(ECO2_REF) reference-trials-1.2
	{ echo "# Written by make reference-log-1.2 (tools/eco2.mk) from the synthesis logs; do not edit."; \
	  for dir in $(ECO2_CHOICES_DIR) $(ECO2_REF_DIR) $(foreach trial,$(ECO2_TRIAL_NAMES),$(ECO2_TRIALS)/$(trial)); do \
	    echo "== $$dir"; grep -h "FLOW-063\|FLOW-040" $$dir/synth.log || exit 1; done; } > tools/logs/reference-1.2.txt
	cat tools/logs/reference-1.2.txt
