# ============================================================================
# picture.mk : README layout picture from a routed database
# ============================================================================

PICTURE_DB     ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_DIR     = build/picture$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
PICTURE_SHAPES  = $(PICTURE_DIR)/luino_fba_layout.txt
PICTURE_OUT    ?= runs/luino_fba$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))_layout.png

# A metal revision's picture also marks the spares its change file takes
# into use and the nets it names. Both pictures in runs/ are generated here
# and committed.
PICTURE_ECO    ?= $(CHANGES_$(FLOW_VARIANT))

.PHONY: layout-picture

# The database is only read, so a missing one stops here rather than
# starting the flow.
layout-picture:
	@if [ ! -f "$(PICTURE_DB)" ]; then echo "layout-picture: no database $(PICTURE_DB)"; exit 1; fi
	mkdir -p $(PICTURE_DIR)
	openroad -python -exit -no_splash flow/layout_picture.py $(PICTURE_DB) $(PICTURE_SHAPES) $(PICTURE_ECO)
	klayout -zz -r flow/layout_picture.py -rd shapes=$(PICTURE_SHAPES) -rd out=$(PICTURE_OUT)
