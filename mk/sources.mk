# ============================================================================
# sources.mk : the block's sources with the bench changes applied
# ============================================================================

# tb/ holds release 1.2's testbench, which is locked. The block's bench is
# that testbench with the changes in tb_changes/ applied in name order, in a
# copy of the RTL, bench and model that the design description points at.
# BLOCK_SRC and BLOCK_DESIGN are set in the Makefile, ahead of every file
# that names them.
BLOCK_PATCHES = $(sort $(wildcard tb_changes/*.patch))

.PHONY: sources

sources: $(BLOCK_DESIGN)

$(BLOCK_DESIGN): $(BLOCK_PATCHES) design.json scripts/source_design $(wildcard rtl/*.sv) \
                 $(shell find tb model -type f -not -name '*.pyc' 2>/dev/null)
	rm -rf $(BLOCK_SRC)
	mkdir -p $(BLOCK_SRC)
	cp -r rtl tb model $(BLOCK_SRC)/
	for patch in $(BLOCK_PATCHES); do \
	  patch -d $(BLOCK_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/source_design --design design.json --source $(BLOCK_SRC) --out $@
