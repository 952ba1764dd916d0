# ============================================================================
# sim.mk : top-level testbench build and runs with Verilator
# ============================================================================

VERILATOR      ?= verilator
SIM_DIR        ?= build/bench$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
SIM_TOP        := luino_fba_tb
SIM_BINARY     := $(SIM_DIR)/obj/V$(SIM_TOP)
SIM_JOBS       ?= 8
SIM_PERIOD_NS  ?= 0.941

# The bench runs on the patched copies of the sources that make sources
# writes.
SIM_SOURCES    := $(if $(SOURCES_$(FLOW_VARIANT)),$(SOURCES_$(FLOW_VARIANT))/)
SIM_TB_FILES   := $(addprefix $(SIM_SOURCES),tb/tb_pkg.sv \
                  $(filter-out tb/tb_pkg.sv,$(sort $(wildcard tb/tb_*.sv))) \
                  tb/luino_fba_tb.sv)
SIM_MODELS     ?= $(addprefix $(SIM_SOURCES),$(sort $(wildcard tb/models/*.v tb/models/*.sv)))
SIM_RTL_FILES  ?= $(addprefix $(SIM_SOURCES),rtl/luino_pkg.sv \
                  $(filter-out rtl/luino_pkg.sv,$(filter %_pkg.sv,$(RTL_FILES))) \
                  $(filter-out %_pkg.sv,$(RTL_FILES)))
SIM_FLAGS      ?= -O3 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY

# ----------------------------------------------------------------------------
# Runs and their plusargs
# ----------------------------------------------------------------------------
SIM_RUNS := workload modes idle reset stress registers ordering m_change \
            reset_core reset_cfg reset_noc reset_min

SIM_ARGS_workload   := +test=workload
SIM_ARGS_modes      := +test=modes
SIM_ARGS_idle       := +test=idle
SIM_ARGS_reset      := +test=reset
SIM_ARGS_stress     := +test=stress
SIM_ARGS_registers  := +test=registers +case=stream
SIM_ARGS_ordering   := +test=ordering
SIM_ARGS_m_change   := +test=m_change
SIM_ARGS_reset_core := +test=reset_core +case=live
SIM_ARGS_reset_cfg  := +test=reset_cfg +case=live
SIM_ARGS_reset_noc  := +test=reset_noc +case=live
SIM_ARGS_reset_min  := +test=reset_min +case=reset +seed=3 +verilator+rand+reset+2

.PHONY: sim sim-build $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BINARY)

ifneq ($(SIM_SOURCES),)
$(SIM_TB_FILES) $(SIM_RTL_FILES) $(SIM_MODELS): $(BLOCK_DESIGN) ;
endif

$(SIM_BINARY): $(SIM_TB_FILES) $(SIM_RTL_FILES) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_JOBS) $(SIM_FLAGS) \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj \
	  $(SIM_RTL_FILES) $(SIM_MODELS) $(SIM_TB_FILES) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# One run: the bench's last line before the simulator's report is its verdict
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BINARY)
	@start=$$(date +%s.%N); \
	$(SIM_BINARY) $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -1); \
	printf "%-11s %6.1f s  %s\n" $* $$(awk "BEGIN { print $$end - $$start }") "$${verdict:-no verdict}"; \
	[ "$$verdict" = "BENCH PASS" ]

sim: $(SIM_BINARY)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=1; \
	done; \
	exit $$failed
