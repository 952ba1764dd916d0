# ============================================================================
# metal1.mk : metal revision 1, a metal-only ECO on release 1.2
# ============================================================================

BASE_RESULTS   = $(FLOW_WORK)/results/asap7/luino_fba/base
METAL1_RESULTS = $(FLOW_WORK)/results/asap7/luino_fba/metal1
METAL1_REPORTS = $(FLOW_WORK)/reports/asap7/luino_fba/metal1
METAL1_WORK    = $(METAL1_DIR)/eco
METAL1_RTL     = $(addprefix $(METAL1_SRC)/,$(RTL_FILES))
METAL1_INPUTS  = eco/metal1.eco eco/metal1_apply.py eco/metal1_route.py eco/metal1_splice.py \
                 eco/metal1_final.py eco/base_6_final_def.digest mk/metal1.mk

# The router's result depends on its thread count, so the ECO's routing runs
# at a fixed one, whatever NUM_CORES says.
METAL1_THREADS = 4

# LEFs in the platform's order, for the scratch sessions that read a DEF
METAL1_LEFS = $(shell $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')

.PHONY: metal1 metal1-build metal1-layout metal1-synth metal1-paths base-digest

# Release 1.2's database, then the ECO on it
metal1:
	@$(MAKE) --no-print-directory eco FLOW_VARIANT=base
	@$(MAKE) --no-print-directory metal1-build

metal1-build:
	@$(MAKE) --no-print-directory base-digest
	@$(MAKE) --no-print-directory metal1-sources
	@$(MAKE) --no-print-directory metal1-layout metal1-synth metal1-paths FLOW_VARIANT=metal1

# The ECO is applied only to release 1.2's layers: the base's final DEF must
# be Full 07's, which it is only when built at BASE_THREADS.
base-digest:
	@want=$$(grep -v '^#' eco/base_6_final_def.digest); \
	got=$$(scripts/def_digest $(BASE_RESULTS)/6_final.def) || exit 1; \
	if [ "$$want" != "$$got" ]; then \
	  echo "FAIL base-digest: the base's final DEF is not release 1.2's ($$got, want $$want)"; exit 1; \
	fi; \
	echo "base-digest: the base's final DEF is release 1.2's ($$got)"

# Netlist change, routing of the changed nets alone, splice, final views
metal1-layout:
	@hash=$$( { cat $(METAL1_INPUTS) $(BASE_RESULTS)/stamps/eco; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(METAL1_RESULTS)/stamps/layout 2>/dev/null)" = "$$hash" ] && [ -e $(METAL1_RESULTS)/6_final.gds ]; then \
	  echo "metal1-layout: current"; exit 0; \
	fi; \
	rm -rf $(METAL1_WORK) $(METAL1_RESULTS)/6_* $(METAL1_RESULTS)/stamps/layout; \
	mkdir -p $(METAL1_WORK) $(METAL1_RESULTS)/stamps $(METAL1_REPORTS); \
	lefs="$(METAL1_LEFS)"; \
	openroad -python -no_splash -exit eco/metal1_apply.py $(BASE_RESULTS)/6_final.odb eco/metal1.eco \
	  $(METAL1_WORK) 2>&1 | tee $(METAL1_WORK)/apply.log | grep -v '^\[INFO ODB' ; \
	grep -q '^metal1_apply:' $(METAL1_WORK)/apply.log || exit 1; \
	for round in 1 2 3 4; do \
	  openroad -python -no_splash -exit eco/metal1_route.py $(METAL1_WORK) $(METAL1_THREADS) $$lefs \
	    > $(METAL1_WORK)/route_$$round.log 2>&1; \
	  grep -E '^(metal1_route|FAIL)' $(METAL1_WORK)/route_$$round.log; \
	  grep -q '^metal1_route: .* [1-9][0-9]* corner spacing misses' $(METAL1_WORK)/route_$$round.log || break; \
	done; \
	grep -q '^metal1_route: .* 0 corner spacing misses' $(METAL1_WORK)/route_$$round.log && [ -s $(METAL1_WORK)/eco_routed.def ] \
	  || { echo "FAIL metal1-layout: the changed nets are not routed clean after $$round rounds"; exit 1; }; \
	$(PYTHON) eco/metal1_splice.py --patched $(METAL1_WORK)/eco_patched.def --routed $(METAL1_WORK)/eco_routed.def \
	  --nets $(METAL1_WORK)/eco_nets.txt --out $(METAL1_WORK)/eco_spliced.def || exit 1; \
	openroad -python -no_splash -exit eco/metal1_final.py $(METAL1_WORK) $(METAL1_RESULTS)/6_1_fill.odb $$lefs \
	  2>&1 | tee $(METAL1_WORK)/final.log | grep -v '^\[INFO ODB'; \
	grep -q '^metal1_final:' $(METAL1_WORK)/final.log || exit 1; \
	cmp $(METAL1_WORK)/eco_final.def $(METAL1_WORK)/eco_spliced.def \
	  || { echo "FAIL metal1-layout: the final database is not the patched DEF with the routed nets spliced in"; exit 1; }; \
	cp $(BASE_RESULTS)/6_final.sdc $(METAL1_RESULTS)/6_1_fill.sdc; \
	cp $(BASE_RESULTS)/6_final.sdc $(METAL1_RESULTS)/6_final.sdc; \
	cp $(METAL1_WORK)/eco_changes.rpt $(METAL1_REPORTS)/eco_changes.rpt; \
	$(ORFS) do-6_report && $(ORFS) do-gds || exit 1; \
	echo "$$hash" > $(METAL1_RESULTS)/stamps/layout

# The patched RTL synthesised afresh, for the equivalence proof
metal1-synth: metal1-sources
	@hash=$$( { cat $(METAL1_RTL) $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(METAL1_RESULTS)/stamps/synth 2>/dev/null)" = "$$hash" ] && [ -e $(METAL1_RESULTS)/1_2_yosys.v ]; then \
	  echo "metal1-synth: current"; exit 0; \
	fi; \
	mkdir -p $(METAL1_RESULTS)/stamps; \
	rm -f $(METAL1_RESULTS)/1_* $(METAL1_RESULTS)/stamps/synth; \
	$(ORFS) LUINO_RTL_FILES="$(METAL1_RTL)" synth || exit 1; \
	echo "$$hash" > $(METAL1_RESULTS)/stamps/synth

# The ECO's paths and the busy flags' other paths, each mode in its own
# session; on the base variant it gives the figures before the change.
metal1-paths:
	@for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=eco/metal1_paths.tcl RUN_LOG_NAME_STEM=7_paths_$$mode \
	    PATHS_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) PATHS_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	    PATHS_SDC=flow/constraints/luino_fba_$$mode.sdc PATHS_MODE=$$mode \
	    PATHS_REPORT=$(abspath $(FLOW_REPORTS))/paths_$$mode.rpt || exit 1; \
	done
