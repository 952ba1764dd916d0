# ============================================================================
# tests_owed.mk : RTL-only bench runs with bound checkers
# ============================================================================

OWED_DIR      = build/tests_owed
OWED_JOBS     = 4
OWED_TIMEOUT  = 300
OWED_FLAGS    = $(SIM_FLAGS) --assert
OWED_REPORT   = $(PYTHON) tb/rtl_only/owed_report.py
OWED_BINDS    = tb/rtl_only/luino_fba_binds.sv
OWED_CHECKS   = tb/rtl_only/gate_access_check.sv tb/rtl_only/fi_latency_check.sv
OWED_SOURCES  = $(SIM_MODELS) $(SIM_TB_FILES) $(OWED_CHECKS) tb/rtl_only/sync_2ff_skew.sv

# The synchronizer model takes the place of rtl/sync_2ff.sv in every
# RTL-only build; it acts only under +sync_skew. The RTL files are those of
# the patched copy.
owed_rtl = $(filter-out $(addprefix $(SIM_SOURCES)rtl/,sync_2ff.sv $(notdir $(1))),$(SIM_RTL_FILES)) \
           tb/rtl_only/sync_2ff_skew.sv $(1)

# $(1) build, $(2) RTL files that replace their namesakes in rtl/, $(3) bind
# file if not the usual one
define owed_build
@mkdir -p $(OWED_DIR)/$(1)
$(VERILATOR) --binary --timing -j $(OWED_JOBS) $(OWED_FLAGS) \
  --top-module $(SIM_TOP) -Mdir $(OWED_DIR)/$(1)/obj \
  $(call owed_rtl,$(2)) $(SIM_MODELS) $(SIM_TB_FILES) $(OWED_CHECKS) $(or $(3),$(OWED_BINDS)) \
  > $(OWED_DIR)/$(1)/build.log 2>&1 || { tail -40 $(OWED_DIR)/$(1)/build.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
OWED_BINARY = $(OWED_DIR)/rtl/obj/V$(SIM_TOP)

$(OWED_BINARY): $(SIM_RTL_FILES) $(OWED_SOURCES) $(OWED_BINDS)
	$(call owed_build,rtl,)

# Bad inputs, each a copy of one file with a single edit
OWED_BAD_GATE = $(OWED_DIR)/bad_gate/sched_busy.sv
OWED_BAD_MAP  = $(OWED_DIR)/bad_map/luino_fba_binds.sv
OWED_BAD_FI   = $(OWED_DIR)/bad_fi/frame_mapper.sv
OWED_BAD_GRAY = $(OWED_DIR)/bad_gray/async_fifo.sv

# The write-side flag counts from ing_done instead of the open, so that
# u_ingress fills the write transposer with gclk_memwr closed
$(OWED_BAD_GATE): rtl/sched_busy.sv
	@mkdir -p $(@D)
	sed 's/memwr_count + COUNT_W'"'"'(open_commit)/memwr_count + COUNT_W'"'"'(ing_done)/' $< > $@
	@grep -q "memwr_count + COUNT_W'(ing_done)" $@ || { echo "FAIL the flag edit did not apply"; exit 1; }

# The gate checker is given a read-transposer clock for a write-transposer
# macro
$(OWED_BAD_MAP): $(OWED_BINDS)
	@mkdir -p $(@D)
	sed 's/u_tint\.u_write\.u_bank0\.clk})/u_tint.u_read.u_bank0_lo.clk})/' $< > $@
	@grep -q 'u_bank0_lo.clk})' $@ || { echo "FAIL the bind edit did not apply"; exit 1; }

# One more register between the mapper and the symbol port
$(OWED_BAD_FI): rtl/frame_mapper.sv
	@mkdir -p $(@D)
	sed -e 's/^  assign map_valid = level_valid;/  always_ff @(posedge clk) map_valid <= rst ? 1'"'"'b0 : level_valid;/' \
	    -e 's/^  assign map_data  = \(.*\);$$/  always_ff @(posedge clk) map_data <= \1;/' \
	    -e 's/^  assign map_\([a-z]*\) *= level_\([a-z]*\);/  always_ff @(posedge clk) map_\1 <= level_\2;/' $< > $@
	@test $$(grep -c 'always_ff @(posedge clk) map_' $@) -eq 5 || { echo "FAIL the mapper edit did not apply"; exit 1; }

# FIFO pointers cross in binary instead of Gray code
$(OWED_BAD_GRAY): rtl/async_fifo.sv
	@mkdir -p $(@D)
	sed -e 's/return binary ^ (binary >> 1);/return binary;/' \
	    -e 's/binary\[i\] = binary\[i+1\] ^ gray\[i\];/binary[i] = gray[i];/' $< > $@
	@grep -q 'return binary;' $@ && grep -q 'binary\[i\] = gray\[i\];' $@ || { echo "FAIL the FIFO edit did not apply"; exit 1; }

$(OWED_DIR)/bad_gate/obj/V$(SIM_TOP): $(OWED_BAD_GATE) $(SIM_RTL_FILES) $(OWED_SOURCES) $(OWED_BINDS)
	$(call owed_build,bad_gate,$(OWED_BAD_GATE))

$(OWED_DIR)/bad_map/obj/V$(SIM_TOP): $(OWED_BAD_MAP) $(SIM_RTL_FILES) $(OWED_SOURCES)
	$(call owed_build,bad_map,,$(OWED_BAD_MAP))

$(OWED_DIR)/bad_fi/obj/V$(SIM_TOP): $(OWED_BAD_FI) $(SIM_RTL_FILES) $(OWED_SOURCES) $(OWED_BINDS)
	$(call owed_build,bad_fi,$(OWED_BAD_FI))

$(OWED_DIR)/bad_gray/obj/V$(SIM_TOP): $(OWED_BAD_GRAY) $(SIM_RTL_FILES) $(OWED_SOURCES) $(OWED_BINDS)
	$(call owed_build,bad_gray,$(OWED_BAD_GRAY))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every bench run with the gate and latency checkers bound in, then the
# reset runs again with the synchronizer's capture skew on.
OWED_SKEW_PCT   = 50
OWED_SKEW_SEEDS = 1 2 3
OWED_SKEW_RUNS  = reset reset_core reset_noc reset_min

# A job is "log name|plusargs", with ~ in place of the spaces between
# plusargs.
owed_empty :=
owed_space := $(owed_empty) $(owed_empty)
owed_job     = $(1)|$(subst $(owed_space),~,$(strip $(2)))

OWED_CHECK_JOBS = $(foreach run,$(SIM_RUNS),$(call owed_job,$(run),$(SIM_ARGS_$(run))))
OWED_SKEW_JOBS  = $(foreach seed,$(OWED_SKEW_SEEDS),$(foreach run,$(OWED_SKEW_RUNS),\
                    $(call owed_job,skew_$(run)_s$(seed),\
                      $(SIM_ARGS_$(run)) +sync_skew=$(OWED_SKEW_PCT) +sync_seed=$(seed))))

.PHONY: tests-owed tests-owed-checks tests-owed-skew tests-owed-selftest

# Runs go four at a time
define owed_batch
printf '%s\n' $(foreach job,$(2),'$(job)') | \
  xargs -P $(OWED_JOBS) -I{} bash -c 'job="{}"; name=$${job%%|*}; args=$${job#*|}; args=$${args//\~/ }; \
    timeout $(OWED_TIMEOUT) $(OWED_DIR)/$(1)/obj/V$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD_NS) \
      > $(OWED_DIR)/$(1)/$$name.log 2>&1; echo "ran $$name: exit $$?"'
endef

tests-owed-checks: $(OWED_BINARY)
	@$(call owed_batch,rtl,$(OWED_CHECK_JOBS))
	$(OWED_REPORT) $(foreach job,$(OWED_CHECK_JOBS),$(OWED_DIR)/rtl/$(firstword $(subst |, ,$(job))).log)

tests-owed-skew: $(OWED_BINARY)
	@$(call owed_batch,rtl,$(OWED_SKEW_JOBS))
	$(OWED_REPORT) --skew $(foreach job,$(OWED_SKEW_JOBS),$(OWED_DIR)/rtl/$(firstword $(subst |, ,$(job))).log)

tests-owed: $(OWED_BINARY)
	@failed=0; \
	$(MAKE) --no-print-directory tests-owed-checks || failed=1; \
	$(MAKE) --no-print-directory tests-owed-skew || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad input must make its check fail with the expected message. The
# binary FIFO pointers pass with the plain synchronizer and fail with skew.
OWED_SELFTEST_GATE = $(call owed_job,idle,$(SIM_ARGS_idle))
OWED_SELFTEST_MAP  = $(call owed_job,reset,$(SIM_ARGS_reset))
OWED_SELFTEST_FI   = $(call owed_job,workload,$(SIM_ARGS_workload))
OWED_SELFTEST_GRAY = $(call owed_job,reset_core,$(SIM_ARGS_reset_core) +sync_skew=$(OWED_SKEW_PCT) +sync_seed=1) \
                     $(call owed_job,reset_core_plain,$(SIM_ARGS_reset_core))

tests-owed-selftest: $(foreach bad,gate map fi gray,$(OWED_DIR)/bad_$(bad)/obj/V$(SIM_TOP))
	@$(call owed_batch,bad_gate,$(OWED_SELFTEST_GATE))
	@$(call owed_batch,bad_map,$(OWED_SELFTEST_MAP))
	@$(call owed_batch,bad_fi,$(OWED_SELFTEST_FI))
	@$(call owed_batch,bad_gray,$(OWED_SELFTEST_GRAY))
	@failed=0; \
	$(OWED_REPORT) --expect-fail 'gate check .*u_write/u_bank[01] written with gclk_memwr closed' \
	  $(OWED_DIR)/bad_gate/idle.log || failed=$$((failed + 1)); \
	$(OWED_REPORT) --expect-fail 'gate check: u_tint/u_write/u_bank0 clock has' \
	  $(OWED_DIR)/bad_map/reset.log || failed=$$((failed + 1)); \
	$(OWED_REPORT) --expect-fail 'FI latency check .*5 cycles after its bank read' \
	  $(OWED_DIR)/bad_fi/workload.log || failed=$$((failed + 1)); \
	$(OWED_REPORT) --expect-fail 'BENCH FAIL|%Error' $(OWED_DIR)/bad_gray/reset_core.log \
	  || failed=$$((failed + 1)); \
	if $(OWED_REPORT) $(OWED_DIR)/bad_gray/reset_core_plain.log > $(OWED_DIR)/bad_gray/plain_report.txt; then \
	  echo "PASS reset_core_plain: binary pointers pass without skew, as zero-delay simulation hides them"; \
	else \
	  echo "FAIL reset_core_plain: binary pointers fail even without skew, so the skew shows nothing"; \
	  failed=$$((failed + 1)); \
	fi; \
	echo "$$failed of 5 self-tests not failing as expected"; \
	test $$failed -eq 0
