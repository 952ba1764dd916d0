# ============================================================================
# views.mk : read-back of the hand-off views, and its self-test
# ============================================================================

VIEWS_OUT       ?= $(CHECKS_OUT)/views
VIEWS_ROUTED_DB ?= $(FINAL_DB)
VIEWS_ONLY      ?= gds,lef,liberty,sdc,spef,spares
VIEWS_ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_JOBS      ?= 4
VIEWS_TIMEOUT   ?= 1800

VIEWS_KIT = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
            ADDITIONAL_LIBS PLACE_SITE MAKE_TRACKS GDS_ALLOW_EMPTY

# $(1) hand-off folder, $(2) output folder, $(3) sub-checks, $(4) time-out in s
define views_check
mkdir -p $(2) && \
$(ORFS) $(addprefix print-,$(VIEWS_KIT)) > $(2)/platform.txt && \
$(PYTHON) scripts/check_views/check_views.py --handoff $(1) --routed-db $(VIEWS_ROUTED_DB) \
  --routed-def $(VIEWS_ROUTED_DEF) \
  --platform $(2)/platform.txt --out $(2) --only $(3) --jobs $(VIEWS_JOBS) --timeout $(4)
endef

.PHONY: check-views views-selftest

# The views are not rebuilt here: a missing view fails the check. Another
# variant's views must not be read back against the base's folder.
check-views:
	@if [ "$(FLOW_VARIANT)" != base ] && [ "$(abspath $(HANDOFF_DIR))" = "$(abspath build/handoff)" ]; then \
	  echo "FAIL check-views: FLOW_VARIANT=$(FLOW_VARIANT) reads the base's hand-off folder $(HANDOFF_DIR)"; exit 1; \
	fi
	@$(call views_check,$(HANDOFF_DIR),$(VIEWS_OUT),$(VIEWS_ONLY),$(VIEWS_TIMEOUT))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case copies the hand-off folder as links, replaces one view by a
# damaged copy, and runs one sub-check, which must fail with the given text.
# The time-out case damages no view and gives its session 2 s.
VIEWS_SELFTEST_DIR = build/checks/selftest/views
VIEWS_DAMAGE       = tests/cases/selftest/views
VIEWS_SUFFIXES     = .gds .lef .v _pins.tcl _func.sdc _shift.sdc _model_func.sdc _slow.lib _fast.lib \
                     _slow.spef _fast.spef _spares.txt

VIEWS_CASES = lef-missing-pin lef-size pins-unknown-port pins-size liberty-construct \
              model-sdc-inner-pin sdc-unknown-port spef-missing-net spares-moved view-missing sdc-timeout

VIEWS_VIEW_lef-missing-pin   = .lef
VIEWS_EDIT_lef-missing-pin   = sed -f $(VIEWS_DAMAGE)/lef_missing_pin.sed $$clean > $$bad
VIEWS_ONLY_lef-missing-pin   = lef
VIEWS_EXPECT_lef-missing-pin = FAIL lef: ports without a LEF pin: 1 of [0-9]+, such as scan_in\[3\]

VIEWS_VIEW_lef-size   = .lef
VIEWS_EDIT_lef-size   = sed -f $(VIEWS_DAMAGE)/lef_size.sed $$clean > $$bad
VIEWS_ONLY_lef-size   = lef
VIEWS_EXPECT_lef-size = FAIL lef: macro size 159.408 x 222.75 um differs from the routed die

VIEWS_VIEW_pins-unknown-port   = _pins.tcl
VIEWS_EDIT_pins-unknown-port   = cat $$clean $(VIEWS_DAMAGE)/pins_unknown_port.tcl > $$bad
VIEWS_ONLY_pins-unknown-port   = lef
VIEWS_EXPECT_pins-unknown-port = FAIL lef: source luino_fba_pins.tcl: [0-9]+ tool messages? on missing or unknown objects .*port 'scan_in\[16\]' not found

VIEWS_VIEW_pins-size   = _pins.tcl
VIEWS_EDIT_pins-size   = sed -f $(VIEWS_DAMAGE)/pins_size.sed $$clean > $$bad
VIEWS_ONLY_pins-size   = lef
VIEWS_EXPECT_pins-size = FAIL lef: signal pins placed by the pin file in another shape than their LEF pin: 697

VIEWS_VIEW_liberty-construct   = _slow.lib
VIEWS_EDIT_liberty-construct   = sed -f $(VIEWS_DAMAGE)/liberty_construct.sed $$clean > $$bad
VIEWS_ONLY_liberty-construct   = liberty
VIEWS_EXPECT_liberty-construct = FAIL model_slow_func: read_liberty view: 1 tool message on missing or unknown objects, first: .*unknown timing_type setup_sideways

VIEWS_VIEW_model-sdc-inner-pin   = _model_func.sdc
VIEWS_EDIT_model-sdc-inner-pin   = cat $$clean $(VIEWS_DAMAGE)/model_sdc_inner_pin.sdc > $$bad
VIEWS_ONLY_model-sdc-inner-pin   = liberty
VIEWS_EXPECT_model-sdc-inner-pin = FAIL model_slow_func: read_sdc luino_fba_model_func.sdc: [0-9]+ tool messages? on missing or unknown objects .*pin 'u_tint/u_read/u_bank_port/head_data.11.*' not found

VIEWS_VIEW_sdc-unknown-port   = _func.sdc
VIEWS_EDIT_sdc-unknown-port   = cat $$clean $(VIEWS_DAMAGE)/sdc_unknown_port.sdc > $$bad
VIEWS_ONLY_sdc-unknown-port   = sdc
VIEWS_EXPECT_sdc-unknown-port = FAIL sdc_func: read_sdc luino_fba_func.sdc: 1 tool message on missing or unknown objects .*port 'sfn_tick\[8\]' not found

VIEWS_VIEW_spef-missing-net   = _slow.spef
VIEWS_EDIT_spef-missing-net   = awk -f $(VIEWS_DAMAGE)/spef_missing_net.awk $$clean > $$bad
VIEWS_ONLY_spef-missing-net   = spef
VIEWS_EXPECT_spef-missing-net = FAIL spef_slow: 1 net with loads but without parasitics, driven by u_sched

VIEWS_VIEW_spares-moved   = _spares.txt
VIEWS_EDIT_spares-moved   = awk -f $(VIEWS_DAMAGE)/spares_moved.awk $$clean > $$bad
VIEWS_ONLY_spares-moved   = spares
VIEWS_EXPECT_spares-moved = FAIL spares: spare_c00_[a-z0-9]+_[0-9] is at .* in the routed DEF, the list gives

VIEWS_VIEW_view-missing   = _fast.lib
VIEWS_EDIT_view-missing   = true
VIEWS_ONLY_view-missing   = liberty
VIEWS_EXPECT_view-missing = FAIL view missing or empty: .*luino_fba_fast\.lib

VIEWS_ONLY_sdc-timeout    = sdc
VIEWS_TIMEOUT_sdc-timeout = 2
VIEWS_EXPECT_sdc-timeout  = FAIL sdc_func: timed out after 2 s

.PHONY: $(addprefix views-selftest-,$(VIEWS_CASES))

$(addprefix views-selftest-,$(VIEWS_CASES)): views-selftest-%:
	@work=$(VIEWS_SELFTEST_DIR)/$*; \
	rm -rf $$work; mkdir -p $$work/handoff; \
	for suffix in $(VIEWS_SUFFIXES); do \
	  ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN)$$suffix $$work/handoff/$(DESIGN)$$suffix; \
	done; \
	if [ -n "$(VIEWS_VIEW_$*)" ]; then \
	  clean=$(abspath $(HANDOFF_DIR))/$(DESIGN)$(VIEWS_VIEW_$*); \
	  bad=$$work/handoff/$(DESIGN)$(VIEWS_VIEW_$*); \
	  rm -f $$bad; \
	  $(or $(VIEWS_EDIT_$*),true) || { echo "FAIL views-selftest $*: the damage could not be made"; exit 1; }; \
	  if cmp -s $$clean $$bad; then echo "FAIL views-selftest $*: the damage changed nothing"; exit 1; fi; \
	fi; \
	log=$$work/check.log; \
	if ( $(call views_check,$$work/handoff,$$work/out,$(VIEWS_ONLY_$*),$(or $(VIEWS_TIMEOUT_$*),$(VIEWS_TIMEOUT))) ) \
	     > $$log 2>&1; then \
	  echo "FAIL views-selftest $*: the check passed on its damaged view ($$log)"; exit 1; \
	elif grep -Eq "$(VIEWS_EXPECT_$*)" $$log; then \
	  echo "PASS views-selftest $*: $$(grep -Em1 "$(VIEWS_EXPECT_$*)" $$log | cut -c1-220)"; \
	else \
	  echo "FAIL views-selftest $*: failed without '$(VIEWS_EXPECT_$*)' ($$log)"; \
	  grep -m3 '^FAIL' $$log; exit 1; \
	fi

views-selftest:
	@failed=0; \
	for case in $(VIEWS_CASES); do \
	  $(MAKE) --no-print-directory views-selftest-$$case || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(VIEWS_CASES)) view self-tests not failing as expected"; \
	test $$failed -eq 0
