# ============================================================================
# ci.mk : landing checks, as .ci/run calls them
# ============================================================================

CI_OUT      = build/signoff/ci
CI_LOGS     = build/ci
CI_PLACED   = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_FUNCTION = lock,design,bench,mutants,coverage
CI_FAULTS   = faults
CI_STEPS    = ci-lock ci-model ci-tests ci-function ci-faults ci-flow ci-early ci-selftest

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# Sized for the 15-core CI machine. The function checks run beside the flow,
# and the lock, model and RTL-only checks take what is left, one core over
# while their simulations build. The broken copies follow the function
# checks on their cores. Once the flow has placed, the early run
# and the self-tests share the flow's eight cores and the spare one.
CI_FUNCTION_CORES = 6
CI_FAULTS_CORES   = $(CI_FUNCTION_CORES)
CI_FLOW_CORES     = 8
CI_EARLY_CORES    = 4
CI_SELFTEST_JOBS  = 5
CI_TESTS_JOBS     = 2

.PHONY: ci ci-lock ci-model ci-tests ci-function ci-faults ci-early ci-selftest

# ----------------------------------------------------------------------------
# Landing run
# ----------------------------------------------------------------------------
# Each step writes its own log and exit status under build/ci. The logs are
# printed in step order once every step has ended, each closed by one PASS or
# FAIL line, and the summary line counts them. The early run and the
# self-tests start even when the flow fails, so that each gets its verdict.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	begin=$$(date +%s); \
	step() { \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory "$$@" > $(CI_LOGS)/$$1.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$1.status; \
	  echo "ended $$1 after $$(( $$(date +%s) - start )) s"; \
	}; \
	{ step ci-lock; step ci-model; step ci-tests; } & \
	{ step ci-function; step ci-faults; } & \
	{ step ci-flow NUM_CORES=$(CI_FLOW_CORES); step ci-early & step ci-selftest & wait; } & \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  echo "== $$name"; \
	  cat $(CI_LOGS)/$$name.log; \
	  code=1; seconds=0; \
	  [ -s $(CI_LOGS)/$$name.status ] && read code seconds < $(CI_LOGS)/$$name.status; \
	  if [ "$$code" = 0 ]; then \
	    printf 'PASS %-12s %5d s\n' $$name $$seconds; passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL %-12s %5d s\n' $$name $$seconds; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "wall time $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
ci-lock:
	signoff lock

ci-model:
	$(MAKE) --no-print-directory model-check vectors-check

# RTL-only checks with bound checkers, and each failing on its bad input
ci-tests:
	$(MAKE) --no-print-directory tests-owed tests-owed-selftest OWED_JOBS=$(CI_TESTS_JOBS)

ci-function:
	$(MAKE) --no-print-directory sources
	signoff run signoff/luino_fba.toml -D variant=$(FLOW_VARIANT) --only $(CI_FUNCTION) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/function

# The bench on each broken copy of the RTL that the configuration plants
ci-faults:
	$(MAKE) --no-print-directory sources
	signoff run signoff/luino_fba.toml -D variant=$(FLOW_VARIANT) --only $(CI_FAULTS) -j $(CI_FAULTS_CORES) --out $(CI_OUT)/faults

ci-early:
	$(MAKE) --no-print-directory sources
	signoff run signoff/luino_fba.toml -D variant=$(FLOW_VARIANT) --early $(CI_PLACED) -j $(CI_EARLY_CORES) --out $(CI_OUT)/early

# ----------------------------------------------------------------------------
# Self-tests of the project's own checks
# ----------------------------------------------------------------------------
# Each damaged input must make its check fail with the expected message.
FLOW_SELFTEST = build/checks/selftest/flow
FLOW_DAMAGE   = tests/cases/selftest/flow

.PHONY: flow-selftest

flow-selftest:
	@mkdir -p $(FLOW_SELFTEST)
	SELFTEST_SOURCE=$(CI_PLACED) SELFTEST_OUT=$(FLOW_SELFTEST)/bad_floorplan.odb \
	  openroad -no_splash -no_init -exit $(FLOW_DAMAGE)/damage_floorplan.tcl > $(FLOW_SELFTEST)/damage_floorplan.log 2>&1
	SELFTEST_SOURCE=$(CI_PLACED) SELFTEST_OUT=$(FLOW_SELFTEST)/bad_design.odb \
	  openroad -no_splash -no_init -exit $(FLOW_DAMAGE)/damage_design.tcl > $(FLOW_SELFTEST)/damage_design.log 2>&1
	sed 's/get_ports scan_out\*/get_ports scan_outs*/' flow/constraints/luino_fba_func.sdc > $(FLOW_SELFTEST)/bad_func.sdc
	@grep -q 'scan_outs' $(FLOW_SELFTEST)/bad_func.sdc || { echo "FAIL the constraint damage did not apply"; exit 1; }
	@if openroad -python -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.py \
	      --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_SELFTEST)/bad_floorplan.odb \
	      --config flow/config.mk --global-placement > $(FLOW_SELFTEST)/check_floorplan.log 2>&1; then \
	  echo "FAIL check_floorplan passed a mirrored macro and swapped pins"; exit 1; \
	fi
	@grep -q "u_frame/u_fi_bank0 unrotated" $(FLOW_SELFTEST)/check_floorplan.log || { echo "FAIL check_floorplan missed the mirrored macro"; exit 1; }
	@grep -q "west-edge order" $(FLOW_SELFTEST)/check_floorplan.log || { echo "FAIL check_floorplan missed the pin order"; exit 1; }
	@if $(PYTHON) flow/check_design.py --odb $(FLOW_SELFTEST)/bad_design.odb \
	      --sdc $(FLOW_SELFTEST)/bad_func.sdc:func --work $(FLOW_SELFTEST)/design > $(FLOW_SELFTEST)/check_design.log 2>&1; then \
	  echo "FAIL check_design passed overlapping macros, an open supply, an unclocked flop and a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "overlaps" $(FLOW_SELFTEST)/check_design.log || { echo "FAIL check_design missed the macro overlap"; exit 1; }
	@grep -q "is not on a POWER net" $(FLOW_SELFTEST)/check_design.log || { echo "FAIL check_design missed the open supply"; exit 1; }
	@grep -q "scan_outs" $(FLOW_SELFTEST)/check_design.log || { echo "FAIL check_design missed the constraint that matches nothing"; exit 1; }
	@grep "check_setup: .*/CLK" $(FLOW_SELFTEST)/check_design.log | grep -qv "check_setup: spare_c" \
	  || { echo "FAIL check_design took an unclocked functional flop for a spare"; exit 1; }
	@echo "flow-selftest: both checks failed on their damaged inputs as expected"

# Every case runs, on one thread each, even after one has failed. The scan
# flushes are the longest, so they start first.
CI_SELFTESTS = $(addprefix selftest-,$(filter scan-%,$(SELFTESTS))) flow-selftest \
               selftest-sram-margin $(addprefix selftest-,$(filter-out scan-%,$(SELFTESTS)))

ci-selftest:
	$(MAKE) --no-print-directory -k -j $(CI_SELFTEST_JOBS) --output-sync=target NUM_CORES=1 $(CI_SELFTESTS)
