# Rules of flow/checks.mk that run poppy, the team's simulator

POPPY ?= poppy
POPPY_THREADS ?= 2
POPPY_COMMON = --timescale 1ns/1ps +define+FUNCTIONAL --threads $(POPPY_THREADS)

# Netlists run in zero delay from the kit's models, so timing checks stay off.
POPPY_NETLIST = $(POPPY_COMMON) -nospecify

scan-sim-run:
	for seed in $(SCAN_SEEDS); do \
	  $(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +incdir+$(SCAN_RUN) \
	    --top scan_shift_tb --seed $$seed -initreg random:$$seed > $(SCAN_RUN)/seed_$$seed.log 2>&1 \
	    || { grep -v "warning:" $(SCAN_RUN)/seed_$$seed.log | tail -n 20; exit 1; }; \
	  echo "seed $$seed:"; grep -E "^start|^chain|^capture|^SCAN" $(SCAN_RUN)/seed_$$seed.log; \
	done

# The flops start from random values, as on a powered die, and the memories
# start unknown.
bist-sim:
	mkdir -p $(BIST_RUN)
	for seed in $(BIST_SEEDS); do \
	  for test in $(BIST_TESTS); do \
	    $(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) $(CHECK_NETLIST) $(BIST_BENCH) --top pamlico_tb \
	      --seed $$seed -initreg random:$$seed +test=$$test +seed=$$seed > $(BIST_RUN)/$${test}_$$seed.log 2>&1 \
	      || { grep -v "warning:" $(BIST_RUN)/$${test}_$$seed.log | tail -n 20; exit 1; }; \
	    echo "seed $$seed, $$test: $$(grep -h "^FIGURE\|^BENCH" $(BIST_RUN)/$${test}_$$seed.log | tr '\n' ' ')"; \
	  done; \
	  $(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) $(CHECK_NETLIST) tests/scan/bist_tap_tb.sv +incdir+$(BIST_RUN) \
	    --top bist_tap_tb --seed $$seed -initreg random:$$seed > $(BIST_RUN)/tap_$$seed.log 2>&1 \
	    || { grep -v "warning:" $(BIST_RUN)/tap_$$seed.log | tail -n 20; exit 1; }; \
	  echo "seed $$seed: $$(grep -h "^BIST TAP" $(BIST_RUN)/tap_$$seed.log | tr '\n' ' ')"; \
	done

# The MAC clock divider has no reset, so its registers alone start from
# random two-state values. Every other register starts unknown.
four-state-rtl:
	mkdir -p $(FOURSTATE_RUN)
	@echo "four-state on $(FOURSTATE_RTL)/: clock_div3 starts from random two-state values, all else unknown"
	for seed in $(FOURSTATE_SEEDS); do \
	  $(POPPY) sim $(POPPY_COMMON) -I$(FOURSTATE_RTL) $(SIM_MODELS) $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(RELEASE_RTL_NAMES)) \
	    tests/fourstate/fourstate_tb.sv --top fourstate_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module clock_div3 > $(FOURSTATE_RUN)/rtl_$$seed.log 2>&1 \
	    || { grep -v "warning:" $(FOURSTATE_RUN)/rtl_$$seed.log | tail -n 20; exit 1; }; \
	  echo "seed $$seed: $$(grep -h "^FOURSTATE" $(FOURSTATE_RUN)/rtl_$$seed.log)"; \
	done

# The netlist has the divider's flops flat under u_core.u_clock_div3, and
# their names hold a dollar sign, which an argument file expands unless quoted.
four-state-netlist:
	mkdir -p $(FOURSTATE_RUN)
	grep -oE '^ sg13g2_\w*df\w* \\u_core\.u_clock_div3\.\S+' $(CHECK_NETLIST) \
	  | sed "s/^ [^ ]* \\\\\(.*\)/--two-state-scope 'fourstate_tb.dut.\1'/" > $(FOURSTATE_RUN)/divider.f
	test -s $(FOURSTATE_RUN)/divider.f
	@echo "four-state on $(CHECK_NETLIST): the $$(wc -l < $(FOURSTATE_RUN)/divider.f) flops of clock_div3" \
	  "start from random two-state values, all else unknown"
	for seed in $(FOURSTATE_SEEDS); do \
	  $(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) $(CHECK_NETLIST) tests/fourstate/fourstate_tb.sv \
	    --top fourstate_tb --seed $$seed --two-state=random:$$seed -f $(FOURSTATE_RUN)/divider.f \
	    > $(FOURSTATE_RUN)/netlist_$$seed.log 2>&1 \
	    || { grep -v "warning:" $(FOURSTATE_RUN)/netlist_$$seed.log | tail -n 20; exit 1; }; \
	  echo "seed $$seed: $$(grep -h "^FOURSTATE" $(FOURSTATE_RUN)/netlist_$$seed.log)"; \
	done

# Activity of the memory test for the drop check. The bench starts the test at
# BIST_START_NS and ends the run when it is done. The count starts at that time,
# given in ticks of 1 ps, so it covers the march alone.
bist-activity:
	mkdir -p $(BIST_ACTIVITY_DIR)
	$(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) $(CHECK_NETLIST) tests/power/bist_power_tb.sv --top bist_power_tb \
	  --seed $(BIST_ACTIVITY_SEED) -initreg random:$(BIST_ACTIVITY_SEED) +seed=$(BIST_ACTIVITY_SEED) \
	  +start_ns=$(BIST_START_NS) --activity $(BIST_NET_SAIF) --activity-scope bist_power_tb.dut \
	  --activity-from $(BIST_START_NS)000 > $(BIST_ACTIVITY_DIR)/sim.log 2>&1 \
	  || { grep -v "warning:" $(BIST_ACTIVITY_DIR)/sim.log | tail -n 20; exit 1; }
	grep -h "^WINDOW\|^BIST_POWER" $(BIST_ACTIVITY_DIR)/sim.log

# The power-up run from each seed, four at a time. Every seed's verdict is
# printed, and the rule fails when any seed fails.
powerup-sim:
	mkdir -p $(POWERUP_RUN)
	printf '%s\n' $(POWERUP_SEEDS) | xargs -P 4 -I SEED sh -c '$(POPPY) sim $(POPPY_NETLIST) $(SIM_MODELS) \
	  $(CHECK_NETLIST) $(POWERUP_BENCH) --top pamlico_tb --seed SEED -initreg random:SEED +test=powerup \
	  +seed=SEED > $(POWERUP_RUN)/seed_SEED.log 2>&1; echo $$? > $(POWERUP_RUN)/seed_SEED.status'
	failed=0; for seed in $(POWERUP_SEEDS); do \
	  if [ "$$(cat $(POWERUP_RUN)/seed_$$seed.status)" = 0 ] && grep -q "^BENCH PASS" $(POWERUP_RUN)/seed_$$seed.log; then \
	    echo "seed $$seed: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "seed $$seed: FAIL $$(grep -v "warning:" $(POWERUP_RUN)/seed_$$seed.log | grep -m 1 "ERROR\|FAIL")"; \
	  fi; \
	done; \
	echo "power-up run on $(CHECK_NETLIST): $$failed of $(words $(POWERUP_SEEDS)) random starts failed"; \
	test $$failed -eq 0
