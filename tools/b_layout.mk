# Rules of flow/b/layout.mk that run laypnr, pinned to the first THREADS cores

B_ECO_INPUTS += tools/hooks/extract.tcl
B_FINAL_INPUTS += tools/hooks/extract.tcl

B_LAYPNR = B_NETLIST=$(B_NETLIST) taskset -c 0-$(shell expr $(THREADS) - 1) $(LAYPNR)

$(B_FLOORPLAN_DB): $(B_BUILD)/floorplan/inputs.sha256
	$(B_LAYPNR) -exit flow/b/floorplan.tcl > $(B_BUILD)/floorplan/floorplan.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/floorplan/floorplan.log; exit 1; }
	grep -h "^Floorplan\|^SCAN" $(B_BUILD)/floorplan/floorplan.log

$(B_PLACE_DEF): $(B_BUILD)/place/inputs.sha256
	$(B_LAYPNR) -exit flow/b/place.tcl > $(B_BUILD)/place/place.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/place/place.log; exit 1; }
	grep -h "^SCAN" $(B_BUILD)/place/place.log
	cat $(B_BUILD)/place/summary.rpt

$(B_ROUTE_SUMMARY): $(B_BUILD)/global_route/inputs.sha256
	$(B_LAYPNR) -exit flow/b/global_route.tcl > $(B_BUILD)/global_route/global_route.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/global_route/global_route.log; exit 1; }
	cat $(B_ROUTE_SUMMARY) $(B_BUILD)/global_route/macros.rpt

$(B_DROP_REPORT): $(B_BUILD)/drop/inputs.sha256
	$(B_LAYPNR) -exit flow/b/drop_estimate.tcl > $(B_BUILD)/drop/drop.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/drop/drop.log; exit 1; }

$(B_CTS_DB): $(B_BUILD)/cts/inputs.sha256
	$(B_LAYPNR) -exit flow/b/cts.tcl > $(B_BUILD)/cts/cts.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/cts/cts.log; exit 1; }
	grep -h "^SCAN_EN" $(B_BUILD)/cts/cts.log
	cat $(B_BUILD)/cts/summary.rpt

$(B_ROUTE_DB): $(B_BUILD)/route/inputs.sha256
	$(B_LAYPNR) -exit flow/b/route.tcl > $(B_BUILD)/route/route.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/route/route.log; exit 1; }
	grep -h "^Violations left\|ANT-0002" $(B_BUILD)/route/route.log || true
	cat $(B_BUILD)/route/global/summary.rpt

$(B_TRIAL_SUMMARY): $(B_BUILD)/trial/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(B_LAYPNR) -exit flow/b/trial_report.tcl > $(B_BUILD)/trial/trial.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/trial/trial.log; exit 1; }
	cat $(B_TRIAL_SUMMARY)

$(B_ECO_DB): $(B_BUILD)/eco/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(B_LAYPNR) -exit flow/b/eco.tcl > $(B_BUILD)/eco/eco.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/eco/eco.log; exit 1; }
	grep -h "^Violations left\|ANT-0002" $(B_BUILD)/eco/eco.log || true
	cat $(B_BUILD)/eco/before/summary.rpt

$(B_FINAL_DEF): $(B_BUILD)/final/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(B_LAYPNR) -exit flow/b/final.tcl > $(B_BUILD)/final/final.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/final/final.log; exit 1; }
	cat $(B_BUILD)/final/summary.rpt

$(B_PLACE_POWER): $(B_PLACE_DEF) flow/b/place_power.tcl $(B_TRIAL_POWER)/report.json
	mkdir -p $(dir $@)
	TRIAL_ACTIVITY=$(B_TRIAL_POWER)/activity/activity.tcl \
	  $(B_LAYPNR) -exit flow/b/place_power.tcl > $(B_BUILD)/place_power/place_power.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/place_power/place_power.log; exit 1; }
	cat $@

# hold on the out_reader and out_copy crossings in scan capture
$(B_BUILD)/final/crossing_hold.rpt: $(B_FINAL_DEF) flow/b/crossing_hold.tcl constraints/b/crossings.sdc
	$(B_LAYPNR) -exit flow/b/crossing_hold.tcl > $(B_BUILD)/final/crossing_hold.log 2>&1 \
	  || { tail -n 30 $(B_BUILD)/final/crossing_hold.log; exit 1; }
	cat $@
