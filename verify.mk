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
# Port masks of the resets
# ----------------------------------------------------------------------------
# The bench's resets run, in the four-state simulator, passes on the RTL and
# fails on a copy whose readies and tile_valid lack their masks, for each of
# the three outputs' reasons.
RESET_MASK_DIR    := $(BUILD_ROOT)/reset_mask
RESET_MASK_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RESET_MASK_RUN     = $(CURDIR)/tools/four_state_sim.sh tb/tobago_ctn_tb.f tobago_ctn_tb 1 1 +test=resets +seed=1 \
  +period_ns=$(RESET_MASK_PERIOD)

.PHONY: reset-mask-fault
reset-mask-fault:
	@rm -rf $(RESET_MASK_DIR) && mkdir -p $(RESET_MASK_DIR)/unmended
	@cp -r rtl tb tests $(RESET_MASK_DIR)/unmended/
	patch -s -p1 -d $(RESET_MASK_DIR)/unmended < tests/cases/reset_mask_unmended.patch
	$(RESET_MASK_RUN) > $(RESET_MASK_DIR)/mended.log 2>&1
	test "$$(grep -v '^- ' $(RESET_MASK_DIR)/mended.log | grep -v '^\[' | tail -n 1)" = "BENCH PASS"
	! grep -q 'BENCH FAIL' $(RESET_MASK_DIR)/mended.log
	! (cd $(RESET_MASK_DIR)/unmended && $(RESET_MASK_RUN)) > $(RESET_MASK_DIR)/unmended.log 2>&1
	grep -q 'tile_valid is not low while the core is in reset' $(RESET_MASK_DIR)/unmended.log
	grep -q 'det_ready is not low while the core is in reset' $(RESET_MASK_DIR)/unmended.log
	grep -q 'an AXI ready is not low while a domain is in reset' $(RESET_MASK_DIR)/unmended.log
	@echo "the resets run passed on the RTL and failed on it without the port masks, for each of the three"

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

CI_TARGETS += model-check reset-mask-fault ci-bench ci-early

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

# $(call signoff_release,SLICE,TOP,CHECKS): one release's slice, then its
# top, whose level check reads the slice's report, then its own checks
define signoff_release
	@status=0; \
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/$(2).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k $(3) || status=1; \
	exit $$status
endef

.PHONY: signoff-run-closed signoff-run-eco signoff-run-compact signoff-run-1250 signoff-run-rf signoff-run-metal \
  signoff-run-lp
signoff-run-closed:
	$(call signoff_release,ctn_slice,tobago_ctn,checks checks-faults sim-report-faults)
signoff-run-eco:
	$(call signoff_release,ctn_slice_eco,tobago_ctn_eco,eco-checks)
signoff-run-compact:
	$(call signoff_release,ctn_slice_compact,tobago_ctn_compact,compact-checks)
signoff-run-1250:
	$(call signoff_release,ctn_slice_1250,tobago_ctn_1250,speed-checks)
signoff-run-rf:
	$(call signoff_release,ctn_slice_rf,tobago_ctn_rf,rf-checks)
signoff-run-metal:
	$(call signoff_release,ctn_slice_metal,tobago_ctn_metal,metal-checks)
signoff-run-lp: signoff-lp-runs

# Release 1.0 and the late change, the compact derivative, the speed grade,
# the register-file derivative, the statistics hold and the power recovery.
# Every layout and hand-off set is built first, one at a time; the releases
# are then signed off side by side, SIGNOFF_GROUPS at a time with
# SIGNOFF_GROUP_JOBS each.
SIGNOFF_GROUPS     ?= 7
SIGNOFF_GROUP_JOBS ?= 2

signoff: handoff compact-handoff speed-handoff rf-handoff metal-handoff lp-handoff
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_GROUPS) SIGNOFF_JOBS=$(SIGNOFF_GROUP_JOBS) \
	  signoff-run-closed signoff-run-eco signoff-run-compact signoff-run-1250 signoff-run-rf signoff-run-metal \
	  signoff-run-lp
