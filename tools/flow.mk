# ============================================================================
# flow.mk - tool commands of the synthesis and layout flow
# ============================================================================

THREADS ?= 8
PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr -exit -no_splash -threads $(THREADS)
ODB_PYTHON  := openroad -python -exit -no_splash
EQUIV_TOOL  := $(PYTHON) tools/equivalence.py

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# Each takes the level's environment from STAGE_ENV; a failed step shows the
# end of its log.

# $(call synth_run,OUT_DIR)
define synth_run
	@echo "synthesis   $(1)"
	@$(STAGE_ENV) OUT_DIR=$(1) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl \
	  > $(1)/logs/synth.log 2>&1 || { tail -40 $(1)/logs/synth.log; exit 1; }
endef

# $(call layout_run,SCRIPT,IN,OUT_BASE[,MORE_ENV])
define layout_run
	@echo "layout      $(3)"
	@$(STAGE_ENV) $(4) STAGE_IN=$(2) STAGE_OUT=$(3) $(LAYOUT_TOOL) $(1) \
	  > $(dir $(3))logs/$(notdir $(3)).log 2>&1 || { tail -40 $(dir $(3))logs/$(notdir $(3)).log; exit 1; }
endef

# $(call python_run,SCRIPT,IN,OUT_BASE): the script edits a DEF, which the
# layout tool then takes back into a database.
define python_run
	@echo "layout edit $(3)"
	@$(STAGE_ENV) STAGE_IN=$(2) STAGE_OUT=$(3) $(ODB_PYTHON) $(1) \
	  > $(dir $(3))logs/$(notdir $(3)).py.log 2>&1 || { tail -40 $(dir $(3))logs/$(notdir $(3)).py.log; exit 1; }
	$(call layout_run,flow/import.tcl,$(3).def,$(3))
endef

# $(call equivalence_run,NETLIST,WORK_DIR)
define equivalence_run
	@echo "equivalence $(1)"
	@$(STAGE_ENV) THREADS=$(THREADS) $(EQUIV_TOOL) $(1) $(2)
endef

# ----------------------------------------------------------------------------
# Options of laypnr's own
# ----------------------------------------------------------------------------
# Every layout stage estimates wires from the kit's extraction rules.
export ESTIMATES := tools/estimates.tcl

# The tree builder spends skew on data paths unless a limit bounds it, and
# the port budgets want every register near the mean arrival.
TREE_ARGS := -max_skew 15

# A block's abstract closes each layer but for a band along its edge, in
# which the pins and the wires beside them keep their shapes.
ABSTRACT_ARGS := -bloat_factor 1 -edge_detail 1.0

# The SRAMs have no layout in the kit.
GDS_ARGS  := -allow_empty {fakeram.*}
