# ============================================================================
# eco.mk : scripted ECO on the routed block, ahead of the final views
# ============================================================================

ECO_INPUTS = flow/eco.tcl flow/cts_netlist.tcl mk/eco.mk \
             flow/constraints/luino_fba_merged.sdc flow/constraints/luino_fba_flow.sdc

# Hold slack (ps) that the ECO keeps at every endpoint, on the routed
# parasitics at the fast corner: 10 ps for the release target and 5 ps over
# the router's run-to-run spread, which moved the worst hold by 1.4 ps
# between two routes of release 1.1.
ECO_HOLD_TARGET ?= 15

# The routed database as the finish stage left it; the ECO always starts
# from this copy, so that a change to the ECO is applied afresh.
ECO_SOURCE_DB   = $(FLOW_RESULTS)/6_routed.odb
ECO_SOURCE_SPEF = $(FLOW_RESULTS)/6_routed.spef
ECO_SOURCE_SDC  = $(FLOW_RESULTS)/6_routed.sdc

# Pins whose nets the ECO routes afresh, named by its earlier attempts
ECO_REROUTE_PINS = $(FLOW_REPORTS)/eco_reroute_pins.txt

.PHONY: eco eco-run

eco: finish
	@$(MAKE) --no-print-directory eco-run

# Redone when the ECO's inputs or the finish stage change. With a repair,
# eco.rpt ends with the final report's figures on the extracted parasitics.
eco-run:
	@hash=$$( { cat $(ECO_INPUTS) $(STAMPS)/finish; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(STAMPS)/eco 2>/dev/null)" = "$$hash" ] && [ -e $(FLOW_RESULTS)/6_final.odb ]; then \
	  echo "eco: current"; exit 0; \
	fi; \
	if [ "$$(cat $(STAMPS)/eco.source 2>/dev/null)" != "$$(cat $(STAMPS)/finish)" ]; then \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_SOURCE_DB); \
	  cp $(FLOW_RESULTS)/6_final.spef $(ECO_SOURCE_SPEF); \
	  cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_routed.gds; \
	  cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_SOURCE_SDC); \
	  cp $(STAMPS)/finish $(STAMPS)/eco.source; \
	fi; \
	rm -f $(STAMPS)/eco; \
	rm -f $(FLOW_REPORTS)/eco_changed; \
	rm -f $(ECO_REROUTE_PINS); \
	for attempt in 1 2 3 4; do \
	  $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_SOURCE_DB=$(abspath $(ECO_SOURCE_DB)) ECO_SOURCE_SPEF=$(abspath $(ECO_SOURCE_SPEF)) \
	    ECO_REROUTE_PINS=$(abspath $(ECO_REROUTE_PINS)) && break; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(FLOW_LOGS)/6_eco.log | head -1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then echo "FAIL eco: the ECO stopped (attempt $$attempt)"; exit 1; fi; \
	  printf '%s\n' "$$pin" >> $(ECO_REROUTE_PINS); \
	  echo "eco: no access point at $$pin on its routed wire; the ECO starts again with its net rerouted"; \
	done; \
	case "$$(cat $(FLOW_REPORTS)/eco_changed 2>/dev/null)" in \
	  0) echo "eco: nothing to repair, the routed database stands"; \
	     cp $(ECO_SOURCE_DB) $(FLOW_RESULTS)/6_final.odb; \
	     cp $(ECO_SOURCE_SPEF) $(FLOW_RESULTS)/6_final.spef; \
	     cp $(FLOW_RESULTS)/6_routed.gds $(FLOW_RESULTS)/6_final.gds; \
	     cp $(ECO_SOURCE_SDC) $(FLOW_RESULTS)/6_final.sdc ;; \
	  1) cp $(ECO_SOURCE_SDC) $(FLOW_RESULTS)/6_1_fill.sdc && \
	     rm -f $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_1_merged.gds && \
	     cp $(ECO_SOURCE_SDC) $(FLOW_RESULTS)/6_final.sdc && \
	     $(ORFS) do-6_report && $(ORFS) do-gds || exit 1; \
	     awk '$$1 == "slow" || $$1 == "fast" { printf "after    %s corner, extracted: hold WNS %8.1f ps, setup WNS %8.1f ps\n", $$1, $$4, $$2; n++ } \
	          END { exit n != 2 }' $(FLOW_REPORTS)/6_final_timing.rpt >> $(FLOW_REPORTS)/eco.rpt \
	       || { echo "FAIL eco: no extracted figure of both corners in 6_final_timing.rpt"; exit 1; } ;; \
	  *) echo "FAIL eco: the ECO wrote no verdict in $(FLOW_REPORTS)/eco_changed"; exit 1 ;; \
	esac; \
	echo "$$hash" > $(STAMPS)/eco
