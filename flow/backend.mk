# Clock trees, routing and the finished GDS of pamlico_tx, included by the top Makefile

CTS_DB := build/cts/pamlico_tx.odb
ROUTE_DB := build/route/pamlico_tx.odb
ECO_DB := build/eco/pamlico_tx.odb
FINAL_DEF := build/final/pamlico_tx.def
FINAL_GDS := build/final/pamlico_tx.gds
LAYOUT_IMAGE := doc/layout.png

# Layout runs are pinned to the first cores, one for each thread.
PINNED := taskset -c 0-$(shell expr $(THREADS) - 1)

BACKEND_TCL = flow/settings.tcl flow/checks.tcl flow/modes.tcl flow/reports.tcl
CTS_INPUTS = $(PLACE_DB) $(FLOW_SDC) $(BACKEND_TCL) flow/cts.tcl
EXTRACT_FILES = flow/extract.tcl scripts/scale_spef.py
ROUTE_INPUTS = $(CTS_DB) $(FLOW_SDC) $(BACKEND_TCL) flow/route.tcl
ECO_INPUTS = $(ROUTE_DB) $(FLOW_SDC) $(BACKEND_TCL) $(EXTRACT_FILES) flow/eco.tcl
FINAL_INPUTS = $(ECO_DB) $(FLOW_SDC) $(BACKEND_TCL) $(EXTRACT_FILES) flow/finish.tcl

.PHONY: cts route eco final

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS) $(LAYOUT_IMAGE)

build/cts/inputs.sha256: $(PLACE_DEF) flow-force
	$(call content_stamp,$(CTS_INPUTS))

build/route/inputs.sha256: $(CTS_DB) flow-force
	$(call content_stamp,$(ROUTE_INPUTS))

build/eco/inputs.sha256: $(ROUTE_DB) flow-force
	$(call content_stamp,$(ECO_INPUTS))

build/final/inputs.sha256: $(ECO_DB) flow-force
	$(call content_stamp,$(FINAL_INPUTS))

# GDS: the cells' layouts, the kit's seal ring, our density fill in tiles,
# then the kit's fill of the two top metals. The kit's seal ring script takes
# its width along y and its height along x, so the die's sides are passed
# crosswise.
KIT_KLAYOUT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPT = env PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
  klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts

define finished_gds
	python3 scripts/gds_merge.py $(1)/pamlico_tx.def $(1)/merged.gds
	read width height < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(1)/pamlico_tx.def); \
	  $(KIT_SCRIPT)/sealring.py -rd width=$$height -rd height=$$width \
	    -rd input=$(1)/merged.gds -rd output=$(1)/sealed.gds > $(1)/sealring.log 2>&1
	python3 scripts/density_fill.py --processes $(THREADS) $(1)/sealed.gds $(1)/density_fill.gds
	$(KIT_SCRIPT)/filler.py -rd output_file=$(1)/pamlico_tx.gds -rd no_activ -rd no_metal $(1)/density_fill.gds \
	  > $(1)/top_metal_fill.log 2>&1
endef

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py scripts/density_fill.py
	$(call finished_gds,build/final)

# picture of the sealed layout without fill, macros named
$(LAYOUT_IMAGE): $(FINAL_GDS) $(FINAL_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py build/final/sealed.gds $(FINAL_DEF) $@ > build/final/picture.log 2>&1 \
	  || { cat build/final/picture.log; exit 1; }

include tools/backend.mk
