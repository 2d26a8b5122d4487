# Rules of flow/backend.mk that run laypnr: clock trees, routing, final database

ECO_INPUTS += tools/hooks/extract.tcl
FINAL_INPUTS += tools/hooks/extract.tcl

$(CTS_DB): build/cts/inputs.sha256
	$(PINNED) $(LAYPNR) -exit flow/cts.tcl > build/cts/cts.log 2>&1 \
	  || { tail -n 30 build/cts/cts.log; exit 1; }
	grep -h "^SCAN_EN" build/cts/cts.log
	cat build/cts/summary.rpt

$(ROUTE_DB): build/route/inputs.sha256
	$(PINNED) $(LAYPNR) -exit flow/route.tcl > build/route/route.log 2>&1 \
	  || { tail -n 30 build/route/route.log; exit 1; }
	grep -h "^Violations left\|ANT-0002" build/route/route.log || true
	cat build/route/global/summary.rpt

$(ECO_DB): build/eco/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/eco.tcl > build/eco/eco.log 2>&1 \
	  || { tail -n 30 build/eco/eco.log; exit 1; }
	grep -h "^Violations left\|ANT-0002" build/eco/eco.log || true
	cat build/eco/before/summary.rpt

$(FINAL_DEF): build/final/inputs.sha256
	PRE_EXTRACT_TCL=tools/hooks/extract.tcl \
	  $(PINNED) $(LAYPNR) -exit flow/finish.tcl > build/final/finish.log 2>&1 \
	  || { tail -n 30 build/final/finish.log; exit 1; }
	cat build/final/summary.rpt
