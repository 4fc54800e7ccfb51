# ============================================================================
# faults.mk - late read loads and mutants of the power recovery
# ============================================================================

include tools/lp.mk

LP_FAULT_DIR     ?= $(LP_DIR)/faults
LP_FAULT_THREADS ?= 4
LP_FAULT_PERIOD   = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(LP_SRC)/design.json"))["clocks"][0]["period_ns"])')
LP_FAULT_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LP_FAULT_THREADS)

# ----------------------------------------------------------------------------
# Late loads of read data
# ----------------------------------------------------------------------------
# A gated macro keeps its read data, so a register that takes the data a
# cycle late can still read the right word. One copy of the release's
# sources for each assertion of a read register has that register load
# exactly one cycle late. The top bench's run of each copy must show that
# assertion's own message, and a copy left as it is must pass with no
# assertion message. The message is judged as well as the exit code, since
# a run can fail on data before the assertion fires.
LP_LATE_DIR   := $(LP_FAULT_DIR)/late_load
LP_LATE_LOADS := l2_loads_after_read st_rdata_loads_after_read select_low_after_read \
  select_high_after_read transpose_loads_after_read
LP_LATE_GOOD_TESTS := workload stats

# Edited file, a line of the edit and the run of each copy
l2_loads_after_read_FILE        := rtl/norm_lane.sv
l2_loads_after_read_LINE        := assign stage_enable = {valid[STAGES-2:2], valid[2], valid[0], in_valid};
l2_loads_after_read_TEST        := workload
st_rdata_loads_after_read_FILE  := rtl/stat_banks.sv
st_rdata_loads_after_read_LINE  := st_capture <= st_read_late;
st_rdata_loads_after_read_TEST  := stats
select_low_after_read_FILE      := rtl/tile_reader.sv
select_low_after_read_LINE      := select_low  <= capture_pending && !capture_half;
select_low_after_read_TEST      := workload
select_high_after_read_FILE     := rtl/tile_reader.sv
select_high_after_read_LINE     := select_high <= capture_pending && capture_half;
select_high_after_read_TEST     := workload
transpose_loads_after_read_FILE := rtl/tile_reader.sv
transpose_loads_after_read_LINE := assign transpose_load[b] = pending_late && load_buffer == 1'(b);
transpose_loads_after_read_TEST := workload

LP_LATE_LOGS := $(foreach name,$(LP_LATE_LOADS),$(LP_LATE_DIR)/$(name)/$($(name)_TEST).log) \
  $(foreach test,$(LP_LATE_GOOD_TESTS),$(LP_LATE_DIR)/good/$(test).log)

# Copies, each checked against the release's sources
$(LP_LATE_DIR)/%/src/done: $(LP_SRC)/done tests/cases/lp_late_load.py
	@rm -rf $(@D) && mkdir -p $(dir $(@D))
	@cp -r $(LP_SRC) $(@D) && rm $@
	@sed -i 's|$(LP_SRC)/|$(@D)/|g' $(@D)/design.json $(@D)/designs/ctn_slice.json
	$(if $(filter good,$*),diff -r $(LP_SRC)/rtl $(@D)/rtl,$(PYTHON) tests/cases/lp_late_load.py $(@D) $*)
	$(if $(filter good,$*),,grep -nF "$($*_LINE)" $(@D)/$($*_FILE))
	@touch $@

# Bench of each copy, whose objects (about 240 MB) are removed
$(LP_LATE_DIR)/%/bench: $(LP_LATE_DIR)/%/src/done $(LP_BENCH_HOOK)
	@sed 's|^|$(LP_LATE_DIR)/$*/src/|' $(LP_LATE_DIR)/$*/src/tb/tobago_ctn_tb.f > $(LP_LATE_DIR)/$*/files.f
	$(call lp_bench_build,$(LP_LATE_DIR)/$*/files.f,$(LP_LATE_DIR)/$*,$(LP_LATE_DIR)/$*/src/tests/cases)
	@mv $(@D)/obj/bench $@ && rm -rf $(@D)/obj

$(LP_LATE_DIR)/%.log: $(LP_LATE_DIR)/$$(*D)/bench
	$(call lp_bench_run,$<,$@,+test=$(*F) +seed=1 +period_ns=$(LP_FAULT_PERIOD))

.PHONY: lp-late-load-runs lp-late-load-faults
lp-late-load-runs: $(LP_LATE_LOGS)

lp-late-load-faults: $(LP_SRC)/done
	@rm -rf $(LP_LATE_DIR)
	@start=$$(date +%s); $(LP_FAULT_MAKE) lp-late-load-runs || exit 1; \
	  echo "copies built and run in $$(( $$(date +%s) - start )) s on $(LP_FAULT_THREADS) threads"
	@for test in $(LP_LATE_GOOD_TESTS); do \
	  log=$(LP_LATE_DIR)/good/$$test.log; \
	  $(call lp_bench_passed,$$log) || { echo "FAIL $$log: the copy as it is does not pass"; exit 1; }; \
	  echo "good $$test: BENCH PASS, no assertion message"; \
	done
	@for pair in $(foreach name,$(LP_LATE_LOADS),$(name):$($(name)_TEST)); do \
	  name=$${pair%%:*}; log=$(LP_LATE_DIR)/$$name/$${pair##*:}.log; \
	  line=$$(awk -v text='$(LP_ASSERT_TEXT)' -v name=".$$name" \
	    'held != "" && index($$0, name) { print held " " $$0; exit } { held = "" } \
	     index($$0, text) { if (index($$0, name)) { print; exit } held = $$0 }' $$log); \
	  test -n "$$line" || { echo "FAIL $$log: no message of $$name"; exit 1; }; \
	  echo "$$name, +test=$${pair##*:}: $$line" | tr -s ' '; \
	done
	@echo "every late load fired its own assertion, the copy as it is passed"

# ----------------------------------------------------------------------------
# Mutants of the release
# ----------------------------------------------------------------------------
# One mutant of the release's sources for each changed line or operator of
# its RTL patch, each against the top bench and the bench with the macro
# clock watch and the tile reset check bound in. A macro clocked in every
# cycle behaves as in release 1.4, which only the clock watch can tell, and
# transpose registers left uncleared by a reset show only in the tile data
# between the reset and the next valid word.
LP_MUTANTS      := $(LP_FAULT_DIR)/patch_mutants
LP_MUTANT_RUNS  := +test=stats +test=workload +test=stream +test=resets
LP_MUTANT_BINDS := $(LP_SRC)/tb/macro_clock_watch.sv tests/cases/lp_tile_reset_check.sv

.PHONY: lp-patch-mutants
lp-patch-mutants: $(LP_SRC)/done lp/patch_mutants.py $(LP_BENCH_HOOK) tests/cases/lp_tile_reset_check.sv
	$(PYTHON) lp/patch_mutants.py $(LP_SRC) $(LP_MUTANTS) --patch $(LP_RTL_PATCH) \
	  --assert-text '$(LP_ASSERT_TEXT)' --build-hook $(LP_BENCH_HOOK) $(addprefix --bind ,$(LP_MUTANT_BINDS)) \
	  --threads $(LP_FAULT_THREADS) $(addprefix --run ,$(LP_MUTANT_RUNS))
