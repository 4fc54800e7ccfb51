# ============================================================================
# bench.mk - macro clock watch on the release's RTL and netlists
# ============================================================================

LP_WATCH_DIR    := $(LP_DIR)/clock_watch
LP_WATCH_FILE   := tb/macro_clock_watch.sv
LP_WATCH_MACROS := 40
LP_WATCH_TESTS  := workload stats resets framing gaps
LP_WATCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LP_WATCH_ARGS    = '+define+CASES_DIR="$(LP_SRC)/tests/cases"' +seed=1 +period_ns=$(LP_WATCH_PERIOD) \
  +clock_watch_macros=$(LP_WATCH_MACROS) +clock_watch_summary

LP_WATCH_TOP_NETLIST   ?= $(LP_TOP_DIR)/final.v
LP_WATCH_SLICE_NETLIST ?= $(LP_SLICE_DIR)/final.v

# Separates the runs that a foreach expands, one recipe line each
define lp_watch_newline


endef

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
# $(call lp_watch_rtl_list,RTL_DIR,LIST): the release's RTL from RTL_DIR,
# the bench models, the top bench and the watch
define lp_watch_rtl_list
	@{ for file in $(notdir $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')); do \
	     echo $(1)/$$file; done; \
	   echo tb/models/fakeram_256x64.v; echo tb/models/fakeram7_256x256.v; echo tb/models/asap7_cells.v; \
	   echo $(LP_SRC)/tb/tobago_ctn_tb.sv; echo $(LP_WATCH_FILE); } > $(2)
endef

# $(call lp_watch_netlist_list,TOP_NETLIST,SLICE_NETLIST,FOLDER): the
# four-state check's cells and SRAM models with both netlists, then the top
# bench and the watch in place of that check's bench
define lp_watch_netlist_list
	@for netlist in $(1) $(2); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@scripts/four_state.sh prepare --rtl-dir $(LP_SRC)/rtl --netlist $(1) $(2) $(3)
	@{ grep -vx scripts/four_state_tb.sv $(3)/files.f; echo $(LP_SRC)/tb/tobago_ctn_tb.sv; echo $(LP_WATCH_FILE); } \
	  > $(3)/bench.f
endef

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# $(call lp_watch_judge,FOLDER,TESTS,TITLE): a run passes when it exits 0,
# prints no BENCH FAIL, ends the bench's own lines with BENCH PASS and the
# watch found every macro. Each macro must be accessed in some run.
# FOLDER/report.txt takes a line for each run.
define lp_watch_judge
	@{ echo "$(3)"; \
	   for test in $(2); do \
	     log=$(1)/$$test.log; verdict=PASS; \
	     test "$$(cat $$log.status)" = 0 || verdict="FAIL exit $$(cat $$log.status)"; \
	     ! grep -q 'BENCH FAIL' $$log || verdict="FAIL $$(grep -m1 'BENCH FAIL' $$log)"; \
	     test "$$(grep -v '^clock watch: ' $$log | grep -v '^\[' | grep -v '^- ' | tail -n 1)" = "BENCH PASS" \
	       || test "$$verdict" != PASS || verdict="FAIL no BENCH PASS"; \
	     grep -q '^clock watch: found $(LP_WATCH_MACROS) macros and ' $$log || test "$$verdict" != PASS \
	       || verdict="FAIL the watch did not find $(LP_WATCH_MACROS) macros"; \
	     printf '%-4s %-9s %8s s  %s\n' "$${verdict%% *}" $$test "$$(cat $$log.seconds)" \
	       "$$(sed -n 's/^clock watch: \([0-9]* macros\), [0-9]* cycles judged, \([0-9]* accesses\).*/\1, \2/p' $$log)"; \
	     test "$$verdict" = PASS || echo "     $${verdict#FAIL }"; \
	   done; \
	   cat $(foreach test,$(2),$(1)/$(test).log) | awk '/^clock watch: +[0-9]+ accesses / {seen[$$NF] += $$3} \
	     END {count = 0; idle = 0; for (path in seen) {count++; if (seen[path] == 0) {idle++; first = path}} \
	          if (count != $(LP_WATCH_MACROS)) print "FAIL " count " macros in the summaries, expected $(LP_WATCH_MACROS)"; \
	          else if (idle > 0) print "FAIL " idle " macros never accessed, one of them " first; \
	          else print "PASS every one of " count " macros accessed"}'; } > $(1)/report.txt
	@cat $(1)/report.txt
	@! grep -q '^FAIL' $(1)/report.txt
endef

# $(call lp_watch_pass_verdict,FOLDER,NAME,LABEL): a run that must pass
define lp_watch_pass_verdict
	@log=$(1)/$(2).log; \
	  if test "$$(cat $$log.status)" = 0 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  printf '%s %-10s %-8s %6s s  exit %s, %s\n' $$verdict $(2) $(3) "$$(cat $$log.seconds)" "$$(cat $$log.status)" \
	    "$$(grep -m1 -e '^BENCH FAIL' -e '^BENCH PASS' $$log)" >> $(1)/report.txt
endef

# $(call lp_watch_fail_verdict,FOLDER,NAME,LABEL,TEXT): a run that must
# fail, whose first failure must be the watch's message TEXT
define lp_watch_fail_verdict
	@log=$(1)/$(2).log; first="$$(grep -m1 '^BENCH FAIL' $$log)"; \
	  if test "$$(cat $$log.status)" != 0 && echo "$$first" | grep -qE '$(4)'; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  printf '%s %-10s %-8s %6s s  exit %s, %s\n' $$verdict $(2) $(3) "$$(cat $$log.seconds)" \
	    "$$(cat $$log.status)" "$${first:-no BENCH FAIL}" >> $(1)/report.txt
endef

# ----------------------------------------------------------------------------
# Release RTL and final netlists
# ----------------------------------------------------------------------------
.PHONY: lp-clock-watch-rtl lp-clock-watch-netlist

lp-clock-watch-rtl: $(LP_SRC)/done $(LP_WATCH_FILE)
	@rm -rf $(LP_WATCH_DIR)/rtl && mkdir -p $(LP_WATCH_DIR)/rtl
	$(call lp_watch_rtl_list,$(LP_SRC)/rtl,$(LP_WATCH_DIR)/rtl/bench.f)
	$(foreach test,$(LP_WATCH_TESTS),$(call lp_watch_rtl_sim,$(LP_WATCH_DIR)/rtl/bench.f,tobago_ctn_tb,$(LP_WATCH_DIR)/rtl/$(test).log,+test=$(test) $(LP_WATCH_ARGS))$(lp_watch_newline))
	$(call lp_watch_judge,$(LP_WATCH_DIR)/rtl,$(LP_WATCH_TESTS),macro clock watch on $(LP_SRC)/rtl)

lp-clock-watch-netlist: $(LP_SRC)/done $(LP_WATCH_FILE)
	@rm -rf $(LP_WATCH_DIR)/netlist && mkdir -p $(LP_WATCH_DIR)/netlist
	$(call lp_watch_netlist_list,$(LP_WATCH_TOP_NETLIST),$(LP_WATCH_SLICE_NETLIST),$(LP_WATCH_DIR)/netlist)
	$(foreach test,$(LP_WATCH_TESTS),$(call lp_watch_netlist_sim,$(LP_WATCH_DIR)/netlist/bench.f,tobago_ctn_tb,$(LP_WATCH_DIR)/netlist/$(test).log,+test=$(test) $(LP_WATCH_ARGS))$(lp_watch_newline))
	$(call lp_watch_judge,$(LP_WATCH_DIR)/netlist,$(LP_WATCH_TESTS),macro clock watch on $(LP_WATCH_TOP_NETLIST) and $(LP_WATCH_SLICE_NETLIST))

# ----------------------------------------------------------------------------
# Ungated netlists
# ----------------------------------------------------------------------------
# Release 1.4 clocks every macro in every cycle, so the watch must stop its
# netlists at an extra edge.
LP_WATCH_UNGATED_TOP   ?= $(METAL_TOP)/final.v
LP_WATCH_UNGATED_SLICE ?= $(METAL_SLICE)/final.v
LP_WATCH_UNGATED_DIR   := $(LP_WATCH_DIR)/ungated

.PHONY: lp-clock-watch-ungated
lp-clock-watch-ungated: $(LP_SRC)/done $(LP_WATCH_FILE)
	@rm -rf $(LP_WATCH_UNGATED_DIR) && mkdir -p $(LP_WATCH_UNGATED_DIR)
	$(call lp_watch_netlist_list,$(LP_WATCH_UNGATED_TOP),$(LP_WATCH_UNGATED_SLICE),$(LP_WATCH_UNGATED_DIR))
	$(call lp_watch_netlist_sim,$(LP_WATCH_UNGATED_DIR)/bench.f,tobago_ctn_tb,$(LP_WATCH_UNGATED_DIR)/stats.log,+test=stats $(LP_WATCH_ARGS))
	@echo "macro clock watch on $(LP_WATCH_UNGATED_TOP) and $(LP_WATCH_UNGATED_SLICE)" > $(LP_WATCH_UNGATED_DIR)/report.txt
	$(call lp_watch_fail_verdict,$(LP_WATCH_UNGATED_DIR),stats,ungated,clock of [^ ]+ rose with no access)
	@cat $(LP_WATCH_UNGATED_DIR)/report.txt
	@! grep -q '^FAIL' $(LP_WATCH_UNGATED_DIR)/report.txt

# ----------------------------------------------------------------------------
# Faulty gate enables
# ----------------------------------------------------------------------------
# Each fault is a copy of the release's sources with one gate enable stuck,
# which leaves the macro's chip enable as it is. The bank faults act in every
# slice, since the slices share their RTL.
LP_WATCH_FAULT_DIR   := $(LP_WATCH_DIR)/faults
LP_WATCH_FAULT_BANK  := 5
LP_WATCH_FAULT_MACRO := (h == 1 \&\& t == 2)
LP_WATCH_FAULT_NAME  := u_ct_h1_t2
LP_WATCH_FAULTS      := bank_high bank_low macro_high macro_low
LP_WATCH_FAULT_TESTS := stats stream

lp_watch_bank_high_FILE  := stat_banks.sv
lp_watch_bank_high_FROM  := (bank_enable[BANK])
lp_watch_bank_high_TO    := ((BANK == $(LP_WATCH_FAULT_BANK)) ? 1'b1 : bank_enable[BANK])
lp_watch_bank_high_TEST  := stats
lp_watch_bank_high_TEXT  := clock of [^ ]*u_bank$(LP_WATCH_FAULT_BANK)\.u_macro rose with no access

lp_watch_bank_low_FILE   := stat_banks.sv
lp_watch_bank_low_FROM   := (bank_enable[BANK])
lp_watch_bank_low_TO     := ((BANK == $(LP_WATCH_FAULT_BANK)) ? 1'b0 : bank_enable[BANK])
lp_watch_bank_low_TEST   := stats
lp_watch_bank_low_TEXT   := clock of [^ ]*u_bank$(LP_WATCH_FAULT_BANK)\.u_macro did not rise at an access

lp_watch_macro_high_FILE := corner_turn.sv
lp_watch_macro_high_FROM := (macro_enable[h][t])
lp_watch_macro_high_TO   := ($(LP_WATCH_FAULT_MACRO) ? 1'b1 : macro_enable[h][t])
lp_watch_macro_high_TEST := stream
lp_watch_macro_high_TEXT := clock of [^ ]*$(LP_WATCH_FAULT_NAME)\.u_macro rose with no access

lp_watch_macro_low_FILE  := corner_turn.sv
lp_watch_macro_low_FROM  := (macro_enable[h][t])
lp_watch_macro_low_TO    := ($(LP_WATCH_FAULT_MACRO) ? 1'b0 : macro_enable[h][t])
lp_watch_macro_low_TEST  := stream
lp_watch_macro_low_TEXT  := clock of [^ ]*$(LP_WATCH_FAULT_NAME)\.u_macro did not rise at an access

# $(call lp_watch_fault,FAULT): copy, edit and run. The edited line must be
# found in the copy, so that a change of the RTL cannot leave the copy good.
define lp_watch_fault
	@rm -rf $(LP_WATCH_FAULT_DIR)/$(1)_src && cp -r $(LP_SRC) $(LP_WATCH_FAULT_DIR)/$(1)_src
	@sed -i "s/^\( *\.enable *\)$(subst [,\[,$(subst ],\],$(lp_watch_$(1)_FROM))),/\1$(lp_watch_$(1)_TO),/" \
	  $(LP_WATCH_FAULT_DIR)/$(1)_src/rtl/$(lp_watch_$(1)_FILE)
	@grep -qF "$(subst \&,&,$(lp_watch_$(1)_TO))" $(LP_WATCH_FAULT_DIR)/$(1)_src/rtl/$(lp_watch_$(1)_FILE) \
	  || { echo "$(1): the gate enable was not found in $(lp_watch_$(1)_FILE)"; exit 1; }
	$(call lp_watch_rtl_list,$(LP_WATCH_FAULT_DIR)/$(1)_src/rtl,$(LP_WATCH_FAULT_DIR)/$(1).f)
	$(call lp_watch_rtl_sim,$(LP_WATCH_FAULT_DIR)/$(1).f,tobago_ctn_tb,$(LP_WATCH_FAULT_DIR)/$(1).log,+test=$(lp_watch_$(1)_TEST) $(LP_WATCH_ARGS))
endef

.PHONY: lp-clock-watch-faults
lp-clock-watch-faults: $(LP_SRC)/done $(LP_WATCH_FILE)
	@rm -rf $(LP_WATCH_FAULT_DIR) && mkdir -p $(LP_WATCH_FAULT_DIR)
	$(call lp_watch_rtl_list,$(LP_SRC)/rtl,$(LP_WATCH_FAULT_DIR)/good.f)
	$(foreach test,$(LP_WATCH_FAULT_TESTS),$(call lp_watch_rtl_sim,$(LP_WATCH_FAULT_DIR)/good.f,tobago_ctn_tb,$(LP_WATCH_FAULT_DIR)/$(test).log,+test=$(test) $(LP_WATCH_ARGS))$(lp_watch_newline))
	$(foreach fault,$(LP_WATCH_FAULTS),$(call lp_watch_fault,$(fault))$(lp_watch_newline))
	@echo "macro clock watch on faulty gate enables" > $(LP_WATCH_FAULT_DIR)/report.txt
	$(foreach test,$(LP_WATCH_FAULT_TESTS),$(call lp_watch_pass_verdict,$(LP_WATCH_FAULT_DIR),$(test),good)$(lp_watch_newline))
	$(foreach fault,$(LP_WATCH_FAULTS),$(call lp_watch_fail_verdict,$(LP_WATCH_FAULT_DIR),$(fault),$(lp_watch_$(fault)_TEST),$(lp_watch_$(fault)_TEXT))$(lp_watch_newline))
	@cat $(LP_WATCH_FAULT_DIR)/report.txt
	@! grep -q '^FAIL' $(LP_WATCH_FAULT_DIR)/report.txt

# ----------------------------------------------------------------------------
# Faulty clocks of a small design
# ----------------------------------------------------------------------------
# Stand-ins of both levels with one macro each, whose bench breaks a gated
# clock, a chip enable, the macro count or the design clock in turn. Every
# case but pass must stop with its own message.
LP_WATCH_CASE_DIR   := $(LP_WATCH_DIR)/cases
LP_WATCH_CASE_BENCH := tests/cases/macro_clock_watch_cases.sv
LP_WATCH_CASE_TOP   := macro_clock_watch_cases
LP_WATCH_CASES      := extra missing late double unknown blind count stray still none

lp_watch_pass_ARGS    := +case=pass +clock_watch_macros=2
lp_watch_extra_ARGS   := +case=extra +clock_watch_macros=2
lp_watch_extra_TEXT   := clock of $(LP_WATCH_CASE_TOP)\.dut\.u_macro rose with no access
lp_watch_missing_ARGS := +case=missing +clock_watch_macros=2
lp_watch_missing_TEXT := clock of $(LP_WATCH_CASE_TOP)\.dut\.u_slice0\.u_macro did not rise at an access
lp_watch_late_ARGS    := +case=late +clock_watch_macros=2
lp_watch_late_TEXT    := clock of $(LP_WATCH_CASE_TOP)\.dut\.u_slice0\.u_macro rose 2\.500 ns from the edge of the design clock
lp_watch_double_ARGS  := +case=double +clock_watch_macros=2
lp_watch_double_TEXT  := clock of $(LP_WATCH_CASE_TOP)\.dut\.u_macro rose 2 times at one access
lp_watch_unknown_ARGS := +case=unknown +clock_watch_macros=2
lp_watch_unknown_TEXT := clock or chip enable of $(LP_WATCH_CASE_TOP)\.dut\.u_slice0\.u_macro unknown
lp_watch_blind_ARGS   := +case=blind +clock_watch_macros=2
lp_watch_blind_TEXT   := clock watch judged no cycle of $(LP_WATCH_CASE_TOP)\.dut\.u_slice0\.u_macro
lp_watch_count_ARGS   := +case=pass +clock_watch_macros=3
lp_watch_count_TEXT   := clock watch found 2 macros, expected 3
lp_watch_stray_ARGS   := +define+STRAY_MACRO +case=pass +clock_watch_macros=3
lp_watch_stray_TEXT   := clock watch found no design clock around $(LP_WATCH_CASE_TOP)\.u_stray
lp_watch_still_ARGS   := +case=still +clock_watch_macros=2
lp_watch_still_TEXT   := clock watch saw no rising edge of a design clock
lp_watch_none_ARGS    := +define+NO_MACROS +case=pass +clock_watch_macros=0
lp_watch_none_TEXT    := clock watch found no macro

.PHONY: lp-clock-watch-cases
lp-clock-watch-cases: $(LP_WATCH_FILE) $(LP_WATCH_CASE_BENCH)
	@rm -rf $(LP_WATCH_CASE_DIR) && mkdir -p $(LP_WATCH_CASE_DIR)
	@printf '%s\n' tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v $(LP_WATCH_CASE_BENCH) $(LP_WATCH_FILE) \
	  > $(LP_WATCH_CASE_DIR)/cases.f
	$(foreach case,pass $(LP_WATCH_CASES),$(call lp_watch_rtl_sim,$(LP_WATCH_CASE_DIR)/cases.f,$(LP_WATCH_CASE_TOP),$(LP_WATCH_CASE_DIR)/$(case).log,$(lp_watch_$(case)_ARGS))$(lp_watch_newline))
	@echo "macro clock watch on faulty clocks of a small design" > $(LP_WATCH_CASE_DIR)/report.txt
	$(call lp_watch_pass_verdict,$(LP_WATCH_CASE_DIR),pass,case)
	$(foreach case,$(LP_WATCH_CASES),$(call lp_watch_fail_verdict,$(LP_WATCH_CASE_DIR),$(case),case,$(lp_watch_$(case)_TEXT))$(lp_watch_newline))
	@cat $(LP_WATCH_CASE_DIR)/report.txt
	@! grep -q '^FAIL' $(LP_WATCH_CASE_DIR)/report.txt

# ----------------------------------------------------------------------------
# Failure reports of the simulator
# ----------------------------------------------------------------------------
# The release's bench runs, the watch's runs and the mutants' bench script
# must fail on a failed assertion, also where the simulator ends with 0.
# Each takes the assertion of tests/cases/sim_report_fire.sv as a second
# top, with the simulator's exit code dropped.
LP_REPORT_DIR  := $(LP_DIR)/faults/sim_report
LP_REPORT_ARGS  = FOUR_STATE_SIM='$(FOUR_STATE_SIM_ZERO)' CHECK_SIM_ARGS='$(SIM_FIRE_ARGS)'
LP_REPORT_TEST := $(firstword $(LP_WATCH_TESTS))

.PHONY: lp-sim-report-faults
lp-sim-report-faults: $(LP_SRC)/done $(LP_WATCH_FILE) tests/cases/sim_report_fire.sv
	@rm -rf $(LP_REPORT_DIR) && mkdir -p $(LP_REPORT_DIR)/hook
	! $(MAKE) --no-print-directory lp-bench LP_BENCH_DIR=$(LP_REPORT_DIR)/bench $(LP_REPORT_ARGS)
	test "$$(cat $(LP_REPORT_DIR)/bench/top_workload.log.status)" = 1
	$(SIM_ERRORS) $(LP_REPORT_DIR)/bench/top_workload.log | grep -F must_fire
	! $(MAKE) --no-print-directory lp-clock-watch-rtl LP_WATCH_DIR=$(LP_REPORT_DIR)/watch $(LP_REPORT_ARGS)
	grep -Eq '^FAIL +$(LP_REPORT_TEST) ' $(LP_REPORT_DIR)/watch/rtl/report.txt
	$(SIM_ERRORS) $(LP_REPORT_DIR)/watch/rtl/$(LP_REPORT_TEST).log | grep -F must_fire
	FOUR_STATE_SIM='$(FOUR_STATE_SIM_ZERO)' $(LP_MUTANT_HOOK) $(LP_REPORT_DIR)/bench/top.f tobago_ctn_tb \
	  $(LP_REPORT_DIR)/hook 1 '-DCASES_DIR="$(LP_SRC)/tests/cases"' $(SIM_FIRE_ARGS)
	$(LP_REPORT_DIR)/hook/obj/bench +test=$(LP_REPORT_TEST) +seed=1 +period_ns=$(LP_WATCH_PERIOD) \
	  > $(LP_REPORT_DIR)/hook/$(LP_REPORT_TEST).log 2>&1; echo $$? > $(LP_REPORT_DIR)/hook/$(LP_REPORT_TEST).log.status
	test "$$(cat $(LP_REPORT_DIR)/hook/$(LP_REPORT_TEST).log.status)" = 1
	$(SIM_ERRORS) $(LP_REPORT_DIR)/hook/$(LP_REPORT_TEST).log | grep -F must_fire
	@echo "the release's bench, watch and mutant bench runs failed on a failed assertion without the simulator's exit code"
