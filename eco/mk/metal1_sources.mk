# ============================================================================
# metal1_sources.mk : patched sources of metal revision 1
# ============================================================================

# Release 1.2's RTL, bench and model stay as they are, so that its layers
# rebuild from them. Metal revision 1 changes them by the patches in eco/,
# applied to a copy in the build folder.
METAL1_DIR     = build/metal1
METAL1_SRC     = $(METAL1_DIR)/src
METAL1_PATCHES = $(sort $(wildcard eco/*.patch))
METAL1_DESIGN  = $(METAL1_DIR)/design.json

.PHONY: metal1-sources

metal1-sources: $(METAL1_DESIGN)

$(METAL1_DESIGN): $(METAL1_PATCHES) design.json scripts/source_design $(wildcard rtl/*.sv) \
                  $(shell find tb model -type f -not -name '*.pyc' 2>/dev/null)
	rm -rf $(METAL1_SRC)
	mkdir -p $(METAL1_SRC)
	cp -r rtl tb model $(METAL1_SRC)/
	for patch in $(METAL1_PATCHES); do \
	  patch -d $(METAL1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/source_design --design design.json --source $(METAL1_SRC) --out $@
