# ============================================================================
# verify.mk - testbench, sign-off and CI targets
# ============================================================================

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: test model-check ci-bench ci-early signoff-early

# ----------------------------------------------------------------------------
# Testbench and model
# ----------------------------------------------------------------------------
test:
	tb/run.sh

model-check:
	$(PYTHON) model/ctn_model.py --selftest
	$(PYTHON) model/ctn_model.py --tracking

# ----------------------------------------------------------------------------
# Sign-off groups of every landing
# ----------------------------------------------------------------------------
# The bench, mutants and coverage of both levels, each run in a folder of
# its own.
ci-bench:
	$(SIGNOFF) run signoff/ctn_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice
	$(SIGNOFF) run signoff/tobago_ctn.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn

# Constraints and taps of both levels before routing: the slice on its
# placed DEF, the top on its synthesized netlist.
ci-early: $(BUILD_ROOT)/ctn_slice/8_detail_place.def $(BUILD_ROOT)/tobago_ctn/synth.v
	$(SIGNOFF) run signoff/ctn_slice.toml --early $(BUILD_ROOT)/ctn_slice/8_detail_place.def -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tobago_ctn.toml --early $(BUILD_ROOT)/tobago_ctn/synth.v -j $(SIGNOFF_JOBS)

CI_TARGETS += model-check ci-bench ci-early

# ----------------------------------------------------------------------------
# Hand-off views and sign-off of every level
# ----------------------------------------------------------------------------
.DEFAULT_GOAL := handoff

HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_LEVELS := ctn_slice tobago_ctn

.PHONY: handoff signoff

# GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level
handoff: final $(foreach level,$(HANDOFF_LEVELS),$(BUILD_ROOT)/$(level)/views/done)
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(BUILD_ROOT)/$$level/final.gds $(BUILD_ROOT)/$$level/final.v $(BUILD_ROOT)/$$level/final.spef \
	    $(BUILD_ROOT)/$$level/views/$$level.lef $(BUILD_ROOT)/$$level/views/$${level}_*.lib \
	    constraints/$$level.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@echo "hand-off views in $(HANDOFF_DIR)"

# Every level from its sources to GDS, the sign-off command at each level,
# then the own checks. Each verdict is printed, and any failure fails.
signoff: handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
