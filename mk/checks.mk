# ============================================================================
# checks.mk : project checks beside sign-off, and their self-tests
# ============================================================================

CHECKS_DIR   = build/checks
SELFTEST_DIR = $(CHECKS_DIR)/selftest
SELFTEST_IN  = tests/cases/selftest
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: check-reset-sim check-scan check-clocks check-power check-slvt check-util check-spares checks-selftest

# ----------------------------------------------------------------------------
# Flow variants
# ----------------------------------------------------------------------------
# A metal-only change has a final database but no stages of its own: its
# floorplan, placement, clock tree and scan report are those of the variant
# it names in CHANGED_FROM_<variant>. The block's RTL and bench are the
# patched copies.
SOURCES_base = $(BLOCK_SRC)

CHANGED_FROM  = $(CHANGED_FROM_$(FLOW_VARIANT))
START_RESULTS = $(FLOW_WORK)/results/asap7/luino_fba/$(or $(CHANGED_FROM),$(FLOW_VARIANT))
START_REPORTS = $(FLOW_WORK)/reports/asap7/luino_fba/$(or $(CHANGED_FROM),$(FLOW_VARIANT))
SOURCE_DIR    = $(or $(SOURCES_$(FLOW_VARIANT)),.)

# The base's results stay where release 1.2 put them
CHECKS_OUT = $(CHECKS_DIR)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))

# ----------------------------------------------------------------------------
# Reset, scan, SLVT share and utilization
# ----------------------------------------------------------------------------
# The synthesised netlist of a metal-only change is never placed, so its
# final netlist is simulated.
RESET_NETLIST ?= $(FLOW_RESULTS)/$(if $(CHANGED_FROM),6_final.v,1_2_yosys.v)

check-reset-sim: sources
	$(PYTHON) scripts/reset_sim --netlist $(RESET_NETLIST) --rtl-dir $(SOURCE_DIR)/rtl --tb-dir $(SOURCE_DIR)/tb \
	  --out $(CHECKS_OUT)/reset_sim

SCAN_SOURCE ?= $(if $(CHANGED_FROM),--odb $(FLOW_RESULTS)/6_final.odb --report $(START_REPORTS)/scan_chains.txt)

check-scan:
	$(PYTHON) scripts/scan_flush --results $(FLOW_RESULTS) $(SCAN_SOURCE) --out $(CHECKS_OUT)/scan

# The newest database or netlist is judged, so that a stage left from an
# earlier run is not taken for the current one.
stages = $(wildcard $(addprefix $(FLOW_RESULTS)/,$(1)))
newest = $(if $(call stages,$(1)),$(shell ls -t $(call stages,$(1)) | head -n 1))

# A metal-only change also holds the patched RTL synthesised afresh, which
# is never placed, so its final database is judged.
SLVT_SOURCE ?= $(if $(CHANGED_FROM),$(FLOW_RESULTS)/6_final.odb,$(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_2_yosys.v))

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(if $(filter %.odb,$(SLVT_SOURCE)),--odb,--netlist) $(SLVT_SOURCE)

# The target is the starting utilization, so the floorplan is judged; a
# later stage's database given as UTIL_DB is reported beside it, by default
# the final one of a metal-only change.
UTIL_START ?= $(START_RESULTS)/2_floorplan.odb
UTIL_DB    ?= $(if $(CHANGED_FROM),$(FLOW_RESULTS)/6_final.odb)

check-util:
	$(PYTHON) scripts/utilization --odb $(UTIL_START)
	$(if $(UTIL_DB),$(PYTHON) scripts/utilization --report-only --odb $(UTIL_DB))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The final database, against the legalized placement: every spare present,
# tied, unresized, unmoved, and every flop within 25 um of each kind. After
# a metal-only change, the spares that its change file takes into use are
# judged by that file instead of their ties.
SPARE_DB        ?= $(FLOW_RESULTS)/6_final.odb
SPARE_REFERENCE ?= $(START_RESULTS)/3_place.odb
SPARE_CHANGES   ?= $(CHANGES_$(FLOW_VARIANT))

check-spares:
	@if [ ! -f "$(SPARE_REFERENCE)" ]; then echo "FAIL no legalized placement $(SPARE_REFERENCE) to compare the spares with"; exit 1; fi
	$(PYTHON) scripts/spare_check --odb $(SPARE_DB) --reference $(SPARE_REFERENCE) $(if $(SPARE_CHANGES),--eco $(SPARE_CHANGES))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One openroad session for each mode and corner, all four at once. Unrouted
# clock wires are estimated on M5, where the trunk and the upper tree are
# routed; a routed database is extracted instead.
CLOCK_DB         ?= $(if $(CHANGED_FROM),$(FLOW_RESULTS)/6_final.odb,$(call newest,6_final.odb 5_route.odb 4_cts.odb))
CLOCK_SPEF       ?= $(if $(filter %6_final.odb,$(CLOCK_DB)),$(wildcard $(FLOW_RESULTS)/6_final.spef))
CLOCK_OUT        ?= $(CHECKS_OUT)/clocks
CLOCK_WIRE_LAYER ?= M5
CLOCK_SDC_func    = flow/constraints/luino_fba_func.sdc
CLOCK_SDC_shift   = flow/constraints/luino_fba_shift.sdc

check-clocks:
	@if [ -z "$(CLOCK_DB)" ] || [ ! -f "$(CLOCK_DB)" ]; then \
	  echo "FAIL no database after the clock tree in $(FLOW_RESULTS) (CLOCK_DB='$(CLOCK_DB)')"; \
	  exit 1; \
	fi; \
	mkdir -p $(CLOCK_OUT); \
	slow=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	fast=$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'); \
	if [ -z "$$slow" ] || [ -z "$$fast" ]; then \
	  echo "FAIL the flow names no slow or fast Liberty files"; \
	  exit 1; \
	fi; \
	sessions=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libs=$$slow; [ $$corner = fast ] && libs=$$fast; \
	    sdc=$(CLOCK_SDC_func); [ $$mode = shift ] && sdc=$(CLOCK_SDC_shift); \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_MODE=$$mode \
	    CLOCK_SDC=$$sdc CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	    CLOCK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_EXTRA_SDC="$(CLOCK_EXTRA_SDC)" \
	    CLOCK_EDIT="$(CLOCK_EDIT)" CLOCK_WIRE_LAYER="$(CLOCK_WIRE_LAYER)" CLOCK_REPORT=$(CLOCK_OUT)/$${mode}_$$corner.txt \
	      timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl \
	      > $(CLOCK_OUT)/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "== $$mode $$corner"; \
	    if [ -s $(CLOCK_OUT)/$${mode}_$$corner.txt ]; then \
	      cat $(CLOCK_OUT)/$${mode}_$$corner.txt; \
	    else \
	      echo "FAIL no report from $$mode $$corner"; tail -5 $(CLOCK_OUT)/$${mode}_$$corner.log; failed=1; \
	    fi; \
	    grep -q '^CLOCK_REPORT PASS' $(CLOCK_OUT)/$${mode}_$$corner.txt 2>/dev/null || failed=1; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------
# The SRAM allowance of the limits file is added as sign-off adds it, so the
# total is compared with the sign-off report beside the power folder.
POWER_DIR    ?= build/signoff/$(FLOW_VARIANT)/power
POWER_LIMITS ?= signoff/luino_fba.limits.toml
POWER_REPORT ?= $(dir $(patsubst %/,%,$(POWER_DIR)))report.json
POWER_OUT    ?= $(CHECKS_OUT)/power.txt

check-power:
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) scripts/power_split.py --power $(POWER_DIR) --limits $(POWER_LIMITS) \
	  $(if $(POWER_REPORT),--report $(POWER_REPORT)) | tee $(POWER_OUT)

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------
# Each case runs a check on a bad input and must end in failure, with the
# given text in its output.
SELFTESTS = reset-no-reset reset-stuck-sync scan-broken scan-short \
            clocks-slow-gate clocks-slew clocks-tree-slew power-damaged \
            census-unclassed slvt-heavy util-small spares-removed spares-wired spares-moved \
            spares-eco-unnamed spares-eco-moved spares-eco-unparsed

SELFTEST_RUN_reset-no-reset   = $(PYTHON) scripts/reset_sim --out $(SELFTEST_DIR)/reset-no-reset \
                                  --netlist $(FLOW_RESULTS)/1_2_yosys.v \
                                  --plusargs "+core_reset_cycles=0 +cfg_reset_cycles=0 +noc_reset_cycles=0"
SELFTEST_EXPECT_reset-no-reset = netlist: RESET_SIM FAIL ([0-9]+) of \1 

SELFTEST_RUN_reset-stuck-sync   = $(PYTHON) scripts/reset_sim --out $(SELFTEST_DIR)/reset-stuck-sync \
                                    --rtl-only --replace $(SELFTEST_IN)/reset_sim/reset_sync.sv
SELFTEST_EXPECT_reset-stuck-sync = FAIL rtl: [0-9]+ control outputs unknown after reset

SELFTEST_RUN_scan-broken   = $(PYTHON) scripts/scan_flush --results $(FLOW_RESULTS) \
                               --out $(SELFTEST_DIR)/scan-broken --edit $(SELFTEST_IN)/scan/break_chain.tcl
SELFTEST_EXPECT_scan-broken = FAIL chain 3 does not pass the pattern

SELFTEST_RUN_scan-short   = $(PYTHON) scripts/scan_flush --results $(FLOW_RESULTS) \
                              --out $(SELFTEST_DIR)/scan-short --edit $(SELFTEST_IN)/scan/skip_flop.tcl
SELFTEST_EXPECT_scan-short = FAIL chain 5 holds [0-9]+ flops in the netlist

SELFTEST_CLOCK_DB ?= $(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)

SELFTEST_RUN_clocks-slow-gate   = $(MAKE) --no-print-directory check-clocks CLOCK_DB=$(SELFTEST_CLOCK_DB) \
                                    CLOCK_OUT=$(SELFTEST_DIR)/clocks-slow-gate \
                                    CLOCK_EDIT=$(SELFTEST_IN)/clocks/slow_gate.tcl
SELFTEST_EXPECT_clocks-slow-gate = FAIL regional gate outputs spread

SELFTEST_RUN_clocks-slew   = $(MAKE) --no-print-directory check-clocks CLOCK_DB=$(SELFTEST_CLOCK_DB) \
                               CLOCK_OUT=$(SELFTEST_DIR)/clocks-slew \
                               CLOCK_EXTRA_SDC=$(SELFTEST_IN)/clocks/tight_clock_slew.sdc
SELFTEST_EXPECT_clocks-slew = FAIL scan_clk clock-path slew at most 5 ps

SELFTEST_RUN_clocks-tree-slew   = $(MAKE) --no-print-directory check-clocks CLOCK_DB=$(SELFTEST_CLOCK_DB) \
                                    CLOCK_OUT=$(SELFTEST_DIR)/clocks-tree-slew \
                                    CLOCK_EDIT=$(SELFTEST_IN)/clocks/weak_clock_buffer.tcl
SELFTEST_EXPECT_clocks-tree-slew = FAIL cfg_clk clock-tree slew at most 100.0 ps

SELFTEST_RUN_power-damaged   = $(PYTHON) scripts/power_split.py --power $(SELFTEST_IN)/power
SELFTEST_EXPECT_power-damaged = FAIL totals do not add up at 1 of 10 instances

# Before the clock step a database has no hold buffer, which fails as well
SELFTEST_CENSUS_DB ?= $(call newest,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)

SELFTEST_RUN_census-unclassed   = $(MAKE) --no-print-directory hold-census CENSUS_DB=$(SELFTEST_CENSUS_DB) \
                                    CENSUS_TREE_DB= CENSUS_OUT=$(SELFTEST_DIR)/census-unclassed.txt \
                                    CENSUS_EDIT=$(SELFTEST_IN)/census/unclassified.tcl
SELFTEST_EXPECT_census-unclassed = FAIL (no hold<N> instance|.*hold[0-9]+ cannot be classified)

SELFTEST_RUN_slvt-heavy   = $(PYTHON) scripts/slvt_share.py --netlist $(SELFTEST_IN)/slvt/slvt_heavy.v
SELFTEST_EXPECT_slvt-heavy = FAIL SLVT share 40.0% is over 35%

SELFTEST_RUN_util-small   = $(PYTHON) scripts/utilization --odb $(UTIL_START) \
                              --edit $(SELFTEST_IN)/utilization/remove_tint.py
SELFTEST_EXPECT_util-small = FAIL utilization [0-9.]+% is outside 52%

# After global placement every database holds the spares
SELFTEST_SPARE_DB ?= $(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)

SELFTEST_RUN_spares-removed   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) \
                                  --edit $(SELFTEST_IN)/spares/remove_spare.py
SELFTEST_EXPECT_spares-removed = FAIL cluster 05 holds 0 xor2 spares, the mix gives 1

SELFTEST_RUN_spares-wired   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) \
                                --edit $(SELFTEST_IN)/spares/wire_into_logic.py
SELFTEST_EXPECT_spares-wired = FAIL spare_c10_nand2_0/A is on .*, not on its cluster.s tie zero net

SELFTEST_RUN_spares-moved   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) \
                                --edit $(SELFTEST_IN)/spares/move_cluster.py
SELFTEST_EXPECT_spares-moved = FAIL .* um from the nearest [a-z0-9]+ spare, over 25 um

# A change file takes two spares into use, and the edit makes its changes.
# Each case then holds exactly one fault, so that the spares in use are
# seen accepted as well.
SPARE_USE = --eco $(SELFTEST_IN)/spares/use_spare.eco

SELFTEST_RUN_spares-eco-unnamed   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) $(SPARE_USE) \
                                      --edit $(SELFTEST_IN)/spares/use_unnamed_spare.py
SELFTEST_EXPECT_spares-eco-unnamed = SPARE_CHECK FAIL 1 findings, first: spare_c11_nand2_0/A is on scan_mode, not on its cluster.s tie zero net; .*use_spare.eco does not take spare_c11_nand2_0 into use

SELFTEST_RUN_spares-eco-moved   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) $(SPARE_USE) \
                                    --reference $(SELFTEST_SPARE_DB) --edit $(SELFTEST_IN)/spares/use_moved_spare.py
SELFTEST_EXPECT_spares-eco-moved = SPARE_CHECK FAIL 1 findings, first: spare_c10_nand2_0 moved from

SELFTEST_RUN_spares-eco-unparsed   = $(PYTHON) scripts/spare_check --odb $(SELFTEST_SPARE_DB) \
                                       --eco $(SELFTEST_IN)/spares/bad_line.eco --edit $(SELFTEST_IN)/spares/apply_use_spare.py
SELFTEST_EXPECT_spares-eco-unparsed = SPARE_CHECK FAIL 1 findings, first: .*bad_line.eco:[0-9]+: cannot read .swap

.PHONY: $(addprefix selftest-,$(SELFTESTS))

$(addprefix selftest-,$(SELFTESTS)): selftest-%:
	@mkdir -p $(SELFTEST_DIR); \
	log=$(SELFTEST_DIR)/$*.log; \
	if $(SELFTEST_RUN_$*) > $$log 2>&1; then \
	  echo "FAIL selftest $*: the check passed on its bad input ($$log)"; exit 1; \
	elif grep -Eq '$(SELFTEST_EXPECT_$*)' $$log; then \
	  echo "PASS selftest $*: $$(grep -Em1 '$(SELFTEST_EXPECT_$*)' $$log)"; \
	else \
	  echo "FAIL selftest $*: failed without '$(SELFTEST_EXPECT_$*)' ($$log)"; \
	  grep -m3 '^FAIL' $$log; exit 1; \
	fi

checks-selftest:
	@failed=0; \
	for case in $(SELFTESTS); do \
	  $(MAKE) --no-print-directory selftest-$$case || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SELFTESTS)) self-tests not failing as expected"; \
	test $$failed -eq 0
