# ============================================================================
# signoff.mk : full rebuild to GDS, sign-off and the project's own checks
# ============================================================================

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_ARGS ?=

SIGNOFF_CHECKS = check-clocks check-power hold-census check-slvt check-util check-spares check-reset-sim \
                 check-scan check-views check-sram-margin

SIGNOFF_CONFIG_base = signoff/luino_fba.toml -D variant=base

.PHONY: signoff signoff-block signoff-run

# Every check runs even when an earlier one fails; the target fails if any did.
signoff: eco
	@$(MAKE) --no-print-directory signoff-block

signoff-block:
	@$(MAKE) --no-print-directory handoff FLOW_VARIANT=base > build/signoff_handoff.log 2>&1 \
	  || { tail -20 build/signoff_handoff.log; echo "make signoff: FAIL handoff"; exit 1; }
	@$(MAKE) --no-print-directory signoff-run FLOW_VARIANT=base

signoff-run: sources
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG_$(FLOW_VARIANT)) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(FLOW_VARIANT) \
	  || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(FLOW_VARIANT) \
	    $(if $(filter base,$(FLOW_VARIANT)),UTIL_DB=$(FLOW_RESULTS)/6_final.odb) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff ($(FLOW_VARIANT)): FAIL$$failed"; exit 1; fi; \
	echo "make signoff ($(FLOW_VARIANT)): PASS"
