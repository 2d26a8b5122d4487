# Rules that run the team's tools: gatesyn for synthesis, laypnr for the layout

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# gatesyn inside a release's source folder: $(call gatesyn_in,FOLDER,SCRIPT,ARGUMENTS[,ENVIRONMENT]),
# with every path among the arguments absolute
gatesyn_in = ( cd $(1) && $(4) $(GATESYN) $(CURDIR)/$(2) $(3) )

$(SYNTH_NETLIST): build/synth/inputs.sha256
	$(call source_folder,$(SYNTH_SRC),$(RELEASE_SRC)/rtl)
	$(call gatesyn_in,$(SYNTH_SRC),tools/synth.tcl,$(CURDIR)/build/synth $(RELEASE_RTL_NAMES)) > build/synth/synth.log 2>&1 \
	  || { tail -n 30 build/synth/synth.log; exit 1; }
	grep -h "FLOW-040" build/synth/synth.log

$(FLOORPLAN_DB): build/floorplan/inputs.sha256
	$(LAYPNR) -exit flow/floorplan.tcl > build/floorplan/floorplan.log 2>&1 \
	  || { tail -n 30 build/floorplan/floorplan.log; exit 1; }
	grep -h "^Floorplan\|^SCAN" build/floorplan/floorplan.log

$(PLACE_DEF): build/place/inputs.sha256
	$(LAYPNR) -exit flow/place.tcl > build/place/place.log 2>&1 \
	  || { tail -n 30 build/place/place.log; exit 1; }
	cat build/place/summary.rpt

# the tools that every landing needs on the machine
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) eqcheck poppy openroad signoff; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
include tools/equiv.mk
include tools/checks.mk
