# Rule of flow/b/candidate.mk that runs the candidate top testbench in poppy

# The MAC clock divider has no reset, so registers start at zero. A run
# passes on exit 0 with a BENCH PASS line; every run goes, and the rule fails
# when any of them failed.
candidate-sim:
	failed=0; for test in $(CANDIDATE_TESTS); do \
	  if $(POPPY) sim $(POPPY_COMMON) +incdir+rtl $(SIM_MODELS) $(MAIN_RTL) $(CANDIDATE_IDENTITY) \
	      tb/candidate/pamlico_tb.sv --top pamlico_tb --seed 1 --x-initial 0 +test=$$test +seed=1 +period_ns=8.695 \
	      > $(CANDIDATE_SIM_DIR)/$$test.log 2>&1 && grep -q "^BENCH PASS" $(CANDIDATE_SIM_DIR)/$$test.log; then \
	    echo "$$test: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    errors=$$(grep -c "^ERROR at" $(CANDIDATE_SIM_DIR)/$$test.log); \
	    first=$$(grep -v "warning:" $(CANDIDATE_SIM_DIR)/$$test.log | grep -m 1 "ERROR\|rror"); \
	    echo "$$test: FAIL, $$errors errors, first: $$first"; \
	  fi; \
	done; \
	echo "candidate runs: $$failed of $(words $(CANDIDATE_TESTS)) failed"; \
	test $$failed -eq 0
