# Implementation of pamlico_tx through placement, included by the top Makefile

FLOW_SDC := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Release 1.0's sources are frozen in releases/1.0. Each synthesis of a
# release runs inside a source folder of its own that holds rtl/ and a link
# to constraints/, so that the file names, the include folder and the
# sustained-set header reach synthesis as they did when the release was built.
RELEASE_SRC := releases/1.0
RELEASE_RTL := $(sort $(wildcard $(RELEASE_SRC)/rtl/*.sv))
RELEASE_INCLUDES := $(sort $(wildcard $(RELEASE_SRC)/rtl/*.svh))
RELEASE_RTL_NAMES := $(patsubst $(RELEASE_SRC)/%,%,$(RELEASE_RTL))
RELEASE_TB := $(sort $(wildcard $(RELEASE_SRC)/tb/*.sv $(RELEASE_SRC)/tb/unit/*))

# a copy of rtl/ in folder $(1), with the link to the constraints
define source_folder
	rm -rf $(1)
	mkdir -p $(1)
	cp -a $(2) $(1)/
	ln -s $(CURDIR)/constraints $(1)/constraints
endef

SYNTH_NETLIST := build/synth/pamlico_tx.v
SYNTH_SRC := build/release-1.0/src
FLOORPLAN_DB := build/floorplan/pamlico_tx.odb
PLACE_DB := build/place/pamlico_tx.odb
PLACE_DEF := build/place/pamlico_tx.def

SYNTH_INPUTS = $(RELEASE_RTL) $(RELEASE_INCLUDES) $(FLOW_SDC) tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) flow/settings.tcl flow/checks.tcl \
  flow/floorplan.tcl flow/pdn.tcl flow/pad_connect.tcl flow/scan.tcl
PLACE_INPUTS = $(FLOORPLAN_DB) $(FLOW_SDC) flow/settings.tcl flow/checks.tcl \
  flow/scan.tcl flow/place.tcl

.PHONY: synth floorplan place check-floorplan test-floorplan-check flow-force

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DEF)

# Each stage keeps the hash of its inputs and runs again only when that
# changes, so a touched file with the same content restarts nothing.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/synth/inputs.sha256: flow-force
	$(call content_stamp,$(SYNTH_INPUTS))

build/floorplan/inputs.sha256: $(SYNTH_NETLIST) flow-force
	$(call content_stamp,$(FLOORPLAN_INPUTS))

build/place/inputs.sha256: $(FLOORPLAN_DB) flow-force
	$(call content_stamp,$(PLACE_INPUTS))

flow-force:

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(PLACE_DEF)

test-floorplan-check:
	python3 tests/test_check_floorplan.py

include tools/tools.mk
