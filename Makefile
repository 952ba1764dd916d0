# ============================================================================
# Makefile : luino_fba implementation flow and its checks
# ============================================================================

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES    ?= 8
# The flow repeats byte for byte only at a fixed thread count, so the base
# variant is always built at 12 threads, whatever NUM_CORES says. NUM_CORES
# sets the threads of the checks and of other variants.
BASE_THREADS  = 12
FLOW_THREADS  = $(if $(filter base,$(FLOW_VARIANT)),$(BASE_THREADS),$(NUM_CORES))
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
PYTHON       ?= python3

RTL_FILES ?= rtl/luino_pkg.sv $(filter-out rtl/luino_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The block's sources with the bench changes applied (mk/sources.mk)
BLOCK_SRC    ?= build/src
BLOCK_DESIGN  = $(BLOCK_SRC)/design.json

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/luino_fba/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/luino_fba/$(FLOW_VARIANT)

# The platform sets its own list after the design's, so the list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin, and every register is
# a rising-edge flop without asynchronous reset.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* \
           DFFASRHQN* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_THREADS) \
         LUINO_RTL_FILES="$(RTL_FILES)" \
         DONT_USE_CELLS="$(DONT_USE)"

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates,
# so that a fresh checkout of unchanged files reuses a kept build folder.
# Each stage's stamp holds a hash of its scripts and of the stamp before it.
# With the stamp unchanged, the stage's files are given one common time, so
# that ORFS's own date rules find them current; with it changed, the stage
# is cleaned and ORFS redoes it and every later one.
SYNTH_INPUTS     = $(RTL_FILES) flow/config.mk flow/synth.tcl flow/synth_count.tcl \
                   flow/constraints/luino_fba_flow.sdc flow/constraints/luino_fba_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl flow/spares.tcl flow/supplies.tcl
CTS_INPUTS       = $(wildcard flow/cts_*.tcl) flow/constraints/luino_fba_merged.sdc
ROUTE_INPUTS     = flow/route_report.tcl flow/supplies.tcl
FINISH_INPUTS    = flow/finish_report.tcl flow/cts_netlist.tcl

FLOW_LOGS = $(FLOW_WORK)/logs/asap7/luino_fba/$(FLOW_VARIANT)
STAMPS    = $(FLOW_RESULTS)/stamps

# $(1) stage, $(2) stage before it, $(3) its inputs, $(4) file prefix,
# $(5) a result that shows the stage ran, $(6) ORFS clean target
define stage_check
@mkdir -p $(STAMPS); \
hash=$$( { cat $(3); $(if $(2),cat $(STAMPS)/$(2);) } | sha256sum | cut -d' ' -f1 ); \
echo "$$hash" > $(STAMPS)/$(1).want; \
if [ -e $(FLOW_RESULTS)/$(5) ]; then \
  if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
    now=$$(date +%s); \
    touch -d @$$now $(FLOW_RESULTS)/$(4)* $(wildcard $(FLOW_LOGS)/$(4)*) $(wildcard $(FLOW_REPORTS)/$(4)*) \
      $(if $(filter synth,$(1)),$(wildcard $(FLOW_RESULTS)/clock_period.txt)); \
  else \
    echo "Inputs of $(1) changed: the stage and every later one are redone."; \
    rm -f $(STAMPS)/$(1); \
    $(ORFS) $(6); \
  fi; \
fi
endef

stage_done = @mv $(STAMPS)/$(1).want $(STAMPS)/$(1)

.PHONY: synth floorplan global-place place cts route finish

synth:
	$(call stage_check,synth,,$(SYNTH_INPUTS),1_,1_synth.odb,clean_synth)
	$(ORFS) synth
	$(call stage_done,synth)
	cp $(FLOW_REPORTS)/synth_cells.txt runs/synth_cells.txt

floorplan: synth
	$(call stage_check,floorplan,synth,$(FLOORPLAN_INPUTS),2_,2_floorplan.odb,clean_floorplan)
	$(ORFS) floorplan
	$(call stage_done,floorplan)

global-place: floorplan
	$(call stage_check,place,floorplan,$(PLACE_INPUTS),3_,3_3_place_gp.odb,clean_place)
	$(ORFS) 3_3_place_gp
	$(call stage_done,place)

place: floorplan
	$(call stage_check,place,floorplan,$(PLACE_INPUTS),3_,3_place.odb,clean_place)
	$(ORFS) place
	$(call stage_done,place)

cts: place
	$(call stage_check,cts,place,$(CTS_INPUTS),4_,4_cts.odb,clean_cts)
	$(ORFS) cts
	$(call stage_done,cts)

route: cts
	$(call stage_check,route,cts,$(ROUTE_INPUTS),5_,5_route.odb,clean_route)
	$(ORFS) route
	$(call stage_done,route)

finish: route
	$(call stage_check,finish,route,$(FINISH_INPUTS),6_,6_final.odb,clean_finish)
	$(ORFS) finish
	$(call stage_done,finish)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-design check-floorplan check-place ci-flow early report-place images

REPORT_STAGE ?= 3_place

report-place:
	REPORT_STAGE=$(REPORT_STAGE) $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_timing

images:
	openroad -python -exit -no_splash flow/placement_map.py $(FLOW_RESULTS)/$(REPORT_STAGE).odb \
	  $(FLOW_REPORTS)/$(REPORT_STAGE)_units.png

# GLOBAL_PLACEMENT=1 for a database that is not legalized yet: the cells'
# rails and keep-outs are then left to legalization.
PLACED_DB        ?= $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACEMENT ?=

check-design:
	$(PYTHON) flow/check_design.py --odb $(PLACED_DB) $(if $(GLOBAL_PLACEMENT),--grid-only) \
	  --sdc flow/constraints/luino_fba_func.sdc:func \
	  --sdc flow/constraints/luino_fba_shift.sdc:shift \
	  --work $(FLOW_WORK)/checks/$(FLOW_VARIANT)

check-floorplan:
	openroad -python -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(PLACED_DB) \
	  --config flow/config.mk $(if $(GLOBAL_PLACEMENT),--global-placement)

check-place: place
	$(MAKE) --no-print-directory check-design check-floorplan

early:
	signoff run signoff/luino_fba.toml --early $(PLACED_DB)

# The landing check stops at global placement to stay inside CI's time.
ci-flow: global-place
	$(MAKE) --no-print-directory check-design check-floorplan \
	  PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb GLOBAL_PLACEMENT=1

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: clean-flow

clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/luino_fba/$(FLOW_VARIANT)

-include mk/*.mk
