# ============================================================================
# census.mk : hold buffers of a database by path and clock tree
# ============================================================================

.PHONY: hold-census

# The final database against the tree before repair; CENSUS_BEFORE names an
# earlier stage to count only the buffers added since. A metal-only change
# keeps the clock tree of the variant it changes.
CENSUS_DB      ?= $(FLOW_RESULTS)/6_final.odb
CENSUS_TREE_DB ?= $(START_RESULTS)/4_1_tree.odb
CENSUS_BEFORE  ?=
CENSUS_EDIT    ?=
CENSUS_OUT     ?= $(CHECKS_OUT)/hold_census.txt

hold-census:
	@slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	if [ -z "$$slow" ]; then echo "FAIL the flow names no slow Liberty files"; exit 1; fi; \
	mkdir -p $(dir $(CENSUS_OUT)); \
	CENSUS_DB=$(CENSUS_DB) CENSUS_BEFORE=$(CENSUS_BEFORE) CENSUS_TREE_DB=$(CENSUS_TREE_DB) CENSUS_EDIT=$(CENSUS_EDIT) \
	CENSUS_LIBS="$$slow" CENSUS_RC=$(PLATFORM_DIR)/setRC.tcl CENSUS_REPORT=$(CENSUS_OUT) \
	  timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/hold_census.tcl \
	  > $(CENSUS_OUT:.txt=.log) 2>&1; \
	status=$$?; \
	cat $(CENSUS_OUT) 2>/dev/null || tail -5 $(CENSUS_OUT:.txt=.log); \
	grep -q '^HOLD_CENSUS PASS' $(CENSUS_OUT) 2>/dev/null && [ $$status -eq 0 ]
