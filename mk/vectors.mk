# ============================================================================
# vectors.mk : reference model checks and testbench vectors
# ============================================================================

PYTHON          ?= python3
MODEL_DIR       := model
CASES_DIR       := tests/cases
VECTORS_SCRATCH := build/vectors

.PHONY: vectors vectors-check model-check

# Regenerate every test case
vectors:
	$(PYTHON) -B $(MODEL_DIR)/gen_vectors.py --out $(CASES_DIR)

# Committed vectors match the model
vectors-check:
	rm -rf $(VECTORS_SCRATCH)
	mkdir -p $(VECTORS_SCRATCH)
	$(PYTHON) -B $(MODEL_DIR)/gen_vectors.py --out $(VECTORS_SCRATCH)
	diff -r -x selftest $(CASES_DIR) $(VECTORS_SCRATCH)

# The later runs feed a wrong FI step, a ring margin of one and release
# 1.2's PN420 taps; each must make a check fail, so the checks are seen to
# reject bad rules.
model-check:
	$(PYTHON) -B $(MODEL_DIR)/check_model.py
	$(PYTHON) -B $(MODEL_DIR)/check_model.py --fi-step 1302 --expect-fail
	$(PYTHON) -B $(MODEL_DIR)/check_model.py --ring-margin 1 --expect-fail
	$(PYTHON) -B $(MODEL_DIR)/check_model.py --pn420-taps 0,2,3,4 --expect-fail
