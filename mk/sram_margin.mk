# ============================================================================
# sram_margin.mk : SRAM check margin in both modes, and its self-test
# ============================================================================

.PHONY: check-sram-margin selftest-sram-margin

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The newest database is judged, or the synthesised netlist before
# placement; a metal-only change is judged on its final database.
SRAM_SOURCE ?= $(if $(CHANGED_FROM),$(FLOW_RESULTS)/6_final.odb,$(or \
                 $(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb), \
                 $(FLOW_RESULTS)/1_2_yosys.v))
SRAM_SDC_func  ?= flow/constraints/luino_fba_func.sdc
SRAM_SDC_shift ?= flow/constraints/luino_fba_shift.sdc
SRAM_MODES     ?= func shift
SRAM_OUT       ?= $(CHECKS_OUT)/sram_margin
SRAM_LOG       ?= $(CHECKS_OUT)/sram_margin.txt
SRAM_JOBS      ?= 4

# $(1) input, $(2) mode=constraints pairs, $(3) output folder
sram_margin = slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
  fast=$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'); \
  $(PYTHON) scripts/sram_margin $(if $(filter %.odb,$(1)),--odb,--netlist) "$(strip $(1))" \
    $(foreach pair,$(2),--sdc $(pair)) --libs slow="$$slow" --libs fast="$$fast" --out $(3) --jobs $(SRAM_JOBS)

check-sram-margin:
	@mkdir -p $(SRAM_OUT) $(dir $(SRAM_LOG)); \
	$(call sram_margin,$(SRAM_SOURCE),$(foreach mode,$(SRAM_MODES),$(mode)=$(SRAM_SDC_$(mode))),$(SRAM_OUT)) \
	  | tee $(SRAM_LOG)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The functional constraints lose their check derates, so every sampled
# check keeps its library value and must be found short of the margin.
SRAM_SELFTEST_DIR = $(SELFTEST_DIR)/sram-margin
SRAM_SELFTEST_SDC = $(SRAM_SELFTEST_DIR)/luino_fba_func.sdc
SRAM_SELFTEST_LOG = $(SELFTEST_DIR)/sram-margin.log
SRAM_EXPECT       = FAIL func slow setup: ([0-9]+) of \1 checks are 1\.000 to 1\.000 times the reference, not 1\.10

selftest-sram-margin:
	@mkdir -p $(SRAM_SELFTEST_DIR); \
	sed '/^[[:space:]]*set_timing_derate.*-cell_check/d' $(SRAM_SDC_func) > $(SRAM_SELFTEST_SDC); \
	if grep -q -- '-cell_check' $(SRAM_SELFTEST_SDC) || cmp -s $(SRAM_SDC_func) $(SRAM_SELFTEST_SDC); then \
	  echo "FAIL selftest sram-margin: $(SRAM_SELFTEST_SDC) still sets a -cell_check derate"; exit 1; \
	fi; \
	if ( $(call sram_margin,$(SRAM_SOURCE),func=$(SRAM_SELFTEST_SDC),$(SRAM_SELFTEST_DIR)) ) \
	     > $(SRAM_SELFTEST_LOG) 2>&1; then \
	  echo "FAIL selftest sram-margin: the check passed on its bad input ($(SRAM_SELFTEST_LOG))"; exit 1; \
	elif grep -Eq '$(SRAM_EXPECT)' $(SRAM_SELFTEST_LOG); then \
	  echo "PASS selftest sram-margin: $$(grep -Em1 '$(SRAM_EXPECT)' $(SRAM_SELFTEST_LOG))"; \
	else \
	  echo "FAIL selftest sram-margin: failed without '$(SRAM_EXPECT)' ($(SRAM_SELFTEST_LOG))"; \
	  grep -m3 '^FAIL' $(SRAM_SELFTEST_LOG); exit 1; \
	fi
