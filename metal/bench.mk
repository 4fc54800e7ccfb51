# ============================================================================
# bench.mk - mutants of the statistics hold against the patched bench
# ============================================================================

METAL_MUTANTS        := $(METAL_DIR)/patch_mutants
METAL_MUTANT_THREADS ?= 4

# ----------------------------------------------------------------------------
# Mutants of the hold
# ----------------------------------------------------------------------------
# One mutant of the copy's lane for each changed line or operator of
# metal/rtl.patch, each against the bench's hold test.
.PHONY: metal-patch-mutants
metal-patch-mutants: $(METAL_SRC)/done
	$(PYTHON) metal/patch_mutants.py $(METAL_SRC) $(METAL_MUTANTS) --threads $(METAL_MUTANT_THREADS)
