# ============================================================================
# backend.mk : global route, hand-off views, layout picture
# ============================================================================

HANDOFF_DIR ?= build/handoff$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
DESIGN      := luino_fba

VIEW_RUN = $(ORFS) run RUN_SCRIPT=flow/views.tcl HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds \
                $(HANDOFF_DIR)/$(DESIGN).lef \
                $(HANDOFF_DIR)/$(DESIGN).v \
                $(HANDOFF_DIR)/$(DESIGN)_pins.tcl \
                $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
                $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
                $(HANDOFF_DIR)/$(DESIGN)_model_func.sdc \
                $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
                $(HANDOFF_DIR)/$(DESIGN)_fast.lib \
                $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
                $(HANDOFF_DIR)/$(DESIGN)_fast.spef \
                $(HANDOFF_DIR)/$(DESIGN)_spares.txt

FINAL_DB = $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Global route alone, to judge congestion and timing before detailed routing
.PHONY: grt
grt: cts
	$(ORFS) grt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# The final database is the routed one after the scripted ECO (mk/eco.mk)
$(FINAL_DB):
	$(MAKE) --no-print-directory eco

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DB)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_model_func.sdc \
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pins.tcl &: \
    $(FINAL_DB) flow/constraints/$(DESIGN)_func.sdc flow/views.tcl
	$(VIEW_RUN) VIEW_KIND=mode VIEW_MODE=func RUN_LOG_NAME_STEM=7_views_func

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(FINAL_DB) flow/constraints/$(DESIGN)_shift.sdc flow/views.tcl
	$(VIEW_RUN) VIEW_KIND=mode VIEW_MODE=shift RUN_LOG_NAME_STEM=7_views_shift

# One corner a session, so that each model carries only its own corner
define corner_views
$(HANDOFF_DIR)/$(DESIGN)_$(1).lib $(HANDOFF_DIR)/$(DESIGN)_$(1).spef &: \
    $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN)_func.sdc flow/views.tcl
	$$(VIEW_RUN) VIEW_KIND=corner VIEW_CORNER=$(1) CORNERS=$(1) RUN_LOG_NAME_STEM=7_views_$(1)
endef
$(foreach corner,slow fast,$(eval $(call corner_views,$(corner))))

# Spare cells: instance, master, location and what each input is tied to
$(HANDOFF_DIR)/$(DESIGN)_spares.txt: $(FINAL_DB) scripts/spare_check flow/spares.tcl
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/spare_check --odb $(FINAL_DB) --list-only --list $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
.PHONY: layout-image
layout-image: $(FINAL_DB)
	klayout -zz -r flow/finish_image.py \
	  -rd gds=$(FLOW_RESULTS)/6_final.gds -rd out=runs/$(DESIGN)_routed.png
