# ============================================================================
# signoff.mk : full rebuild to GDS, sign-off and the project's own checks
# ============================================================================

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_ARGS ?=

SIGNOFF_CHECKS = check-clocks check-power hold-census check-slvt check-util check-spares check-reset-sim \
                 check-scan check-views

# Release 1.2 (base) and its metal revision 1 are judged side by side, each
# on half of the cores.
SIGNOFF_CONFIG_base   = signoff/luino_fba.toml -D variant=base
SIGNOFF_CONFIG_metal1 = signoff/luino_fba_metal1.toml
SIGNOFF_BRANCH_CORES  = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

.PHONY: signoff signoff-base signoff-metal1 signoff-run

# Every check runs even when an earlier one fails; the target fails if any did.
signoff: eco
	@$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-metal1 NUM_CORES=$(SIGNOFF_BRANCH_CORES)

signoff-base:
	@$(MAKE) --no-print-directory handoff FLOW_VARIANT=base > build/signoff_base_handoff.log 2>&1 \
	  || { tail -20 build/signoff_base_handoff.log; echo "make signoff: FAIL handoff (base)"; exit 1; }
	@$(MAKE) --no-print-directory signoff-run FLOW_VARIANT=base

signoff-metal1:
	@$(MAKE) --no-print-directory metal1-build
	@$(MAKE) --no-print-directory handoff FLOW_VARIANT=metal1 > build/signoff_metal1_handoff.log 2>&1 \
	  || { tail -20 build/signoff_metal1_handoff.log; echo "make signoff: FAIL handoff (metal1)"; exit 1; }
	@$(MAKE) --no-print-directory signoff-run FLOW_VARIANT=metal1

signoff-run:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG_$(FLOW_VARIANT)) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(FLOW_VARIANT) \
	  || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(FLOW_VARIANT) \
	    $(if $(filter base,$(FLOW_VARIANT)),UTIL_DB=$(FLOW_RESULTS)/6_final.odb) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff ($(FLOW_VARIANT)): FAIL$$failed"; exit 1; fi; \
	echo "make signoff ($(FLOW_VARIANT)): PASS"
