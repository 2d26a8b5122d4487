# Equivalence of the placed netlist with the RTL, by eqcheck

EQCHECK ?= eqcheck
EQUIV_DIR := build/equiv/run
EQUIV_RUN ?= $(EQUIV_DIR)
EQUIV_BUDGET ?= 600
EQUIV_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
PLACE_NETLIST := build/place/pamlico_tx.v

EQUIV_REF_LIBS := \
  $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence equivalence-inputs equivalence-run test-equivalence

equivalence: equivalence-inputs
	$(MAKE) --no-print-directory equivalence-run

# The check refuses inputs in its working folder and paths through a link, so
# everything it reads lies in in/ below the real path of the run folder.
equivalence-inputs: $(PLACE_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(PLACE_NETLIST) $(EQUIV_DIR)/in/net.v
	cp tools/equiv_pads.v $(EQUIV_DIR)/in/pads.v
	$(GATESYN) ref --top pamlico_tx $(addprefix --lib ,$(EQUIV_REF_LIBS)) -I $(RELEASE_SRC)/rtl \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RELEASE_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	for stage in $(EQUIV_DIR)/in/stages/*.v; do cat tools/equiv_pads.v >> $$stage; done

# Runs the job in EQUIV_RUN and leaves the outcome in EQUIV_RUN/verdict as
# equivalent, different, undecided or refused. Only the first passes.
equivalence-run:
	sed -e 's|@KIT@|$(EQUIV_KIT)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv.yaml.in > $(EQUIV_RUN)/job.yaml
	cd "$$(realpath $(EQUIV_RUN))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	case $$(cat $(EQUIV_RUN)/exit_code) in \
	  0) echo equivalent ;; 1) echo different ;; 2) echo undecided ;; *) echo refused ;; \
	esac > $(EQUIV_RUN)/verdict
	grep -h "Verdict" $(EQUIV_RUN)/check.log 2>/dev/null || tail -n 5 $(EQUIV_RUN)/eqcheck.out
	test "$$(cat $(EQUIV_RUN)/verdict)" = equivalent

test-equivalence: equivalence-inputs
	bash tests/test_equivalence_fault.sh
