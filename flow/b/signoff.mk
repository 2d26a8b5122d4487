# Revision B's sign-off, included by the top Makefile

B_SIGNOFF_OUT := build/signoff/pamlico_tx_b
B_SIGNOFF_FAILED := $(B_BUILD)/signoff.failed
B_OWN_CHECKS ?= $(MAKE) --no-print-directory b-own-checks

.PHONY: signoff test-make-signoff release-inputs-renew test-renew-release-inputs

# The whole sign-off from a clean checkout: releases 1.0 to 1.2 rebuilt and
# compared with their hand-off manifests, revision B built to GDS, the
# sign-off command on pamlico_tx_b (SIGNOFF_FLAGS can add --record or
# --release) and revision B's own checks. A failed sign-off is kept and ends
# make with an error after the own checks, so that every own check still runs.
# Release 1.2 is signed with make signoff-1.2.
signoff: release-rebuild b-final
	mkdir -p $(B_BUILD) && rm -f $(B_SIGNOFF_FAILED)
	$(SIGNOFF) run $(MAIN_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B_SIGNOFF_OUT) || touch $(B_SIGNOFF_FAILED)
	$(B_OWN_CHECKS)
	@if [ -e $(B_SIGNOFF_FAILED) ]; then \
	  echo "make signoff: the sign-off of revision B failed ($(B_SIGNOFF_OUT)/report.json)"; \
	  exit 1; fi

# the rule above with the sign-off and the own checks stood in for, passing
# and failing
test-make-signoff:
	python3 tests/test_make_signoff.py

# A released input changes only when a released rule must move (make
# release-inputs-renew FILES=flow/releases.mk). The whole list is not
# written again, since newer files now match its patterns.
release-inputs-renew:
	$(if $(FILES),,$(error name the released inputs to renew: make release-inputs-renew FILES=...))
	python3 scripts/renew_release_inputs.py --list $(RELEASE_INPUTS) $(FILES)

test-renew-release-inputs:
	python3 tests/test_renew_release_inputs.py
