# Rules of flow/mainline.mk that run gatesyn and poppy

# Each unit testbench from its file list, in the simulator's four states.
# A bench passes on exit 0 with a PASS line; every bench runs, and the rule
# fails when any of them failed.
unit-benches: unit-vectors
	mkdir -p $(UNIT_DIR)
	failed=0; for bench in $(UNIT_BENCHES); do \
	  top=$$(sed -n 's/^module \([a-z_]*\).*/\1/p' tests/unit/$$bench.sv | head -n 1); \
	  if PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) $(POPPY) sim --threads $(POPPY_THREADS) -f tests/unit/$$bench.f \
	      --top $$top --seed 1 > $(UNIT_DIR)/$$bench.log 2>&1 && grep -q "^PASS" $(UNIT_DIR)/$$bench.log; then \
	    echo "$$bench: $$(grep -m 1 "^PASS" $(UNIT_DIR)/$$bench.log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$bench: FAIL $$(grep -v "warning:" $(UNIT_DIR)/$$bench.log | grep -m 1 "FATAL\|ERROR\|rror" || echo "no PASS line")"; \
	  fi; \
	done; \
	echo "unit benches: $$failed of $(words $(UNIT_BENCHES)) failed"; \
	test $$failed -eq 0

$(MAIN_SYNTH): $(MAIN_DIR)/synth/inputs.sha256
	$(GATESYN) tools/synth.tcl $(MAIN_DIR)/synth $(MAIN_RTL) > $(MAIN_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(MAIN_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(MAIN_DIR)/synth/synth.log

# Revision B's way to keep the multipliers' mapping, tried once: the
# transform and its lanes built apart (tools/synth_apart.tcl) and read into
# the chip's synthesis, in two copies of rtl/ that differ in VERSION alone,
# against the plain synthesis; cone compare of each pair. A failing compare
# is the trial's result; only an error stops make.
mapping-trial:
	bash tools/mapping_trial.sh . rtl constraints/units $(MAPPING_DIR) > $(MAPPING_DIR).log 2>&1 \
	  || { tail -n 20 $(MAPPING_DIR).log; exit 1; }
	cat $(MAPPING_DIR)/units.txt $(MAPPING_DIR)/cone-summary.txt
