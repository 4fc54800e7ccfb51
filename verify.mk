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
# Sign-off of every level
# ----------------------------------------------------------------------------
# The hand-off set is that of the design after the late change (eco/eco.mk).
.DEFAULT_GOAL := handoff

.PHONY: signoff signoff-1.0

# Every level of the closed design and of the late change from its sources
# to GDS, the sign-off command at each, then the own checks of both. Each
# verdict is printed, and any failure fails.
signoff-1.0: handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/ctn_slice_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# Release 1.0, the compact derivative, the speed grade and the register-file
# derivative. A slice is signed off before its top, whose level check reads
# the slice's report.
signoff: handoff compact-handoff speed-handoff rf-handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(SIGNOFF) run signoff/ctn_slice_compact.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_compact.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	$(SIGNOFF) run signoff/ctn_slice_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k speed-checks || status=1; \
	$(SIGNOFF) run signoff/ctn_slice_rf.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_rf.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k rf-checks || status=1; \
	exit $$status
