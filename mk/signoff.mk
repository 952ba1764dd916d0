# ============================================================================
# signoff.mk : full rebuild to GDS, sign-off and the project's own checks
# ============================================================================

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_ARGS ?=

SIGNOFF_CHECKS = check-clocks check-power hold-census check-slvt check-util check-spares check-reset-sim \
                 check-scan check-views

.PHONY: signoff

# Every check runs even when an earlier one fails; the target fails if any did.
signoff: eco
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory signoff-run

.PHONY: signoff-run

signoff-run:
	@failed=""; \
	signoff run signoff/luino_fba.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(FLOW_VARIANT) || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check UTIL_DB=$(FLOW_RESULTS)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL$$failed"; exit 1; fi; \
	echo "make signoff: PASS"
