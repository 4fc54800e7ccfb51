# ============================================================================
# bench.mk - faulty inputs and netlist run of the bench's clock checks
# ============================================================================

RF_BENCH_TESTS := files back_to_back lanes

# $(call rf_bench_list,RTL_DIR,LIST)
define rf_bench_list
	@{ for file in $(notdir $(filter-out %/ctn_slice.json,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RF_SRC)/designs/ctn_slice.json"))["files"]))'))); do \
	     echo $(1)/$$file; done; \
	   echo tb/models/fakeregfile_128x64.v; echo tb/models/asap7_cells.v; echo scripts/four_state_cells.v; \
	   echo tb/ctn_slice_rf_tb.sv; } > $(2)
endef

# $(call rf_fault_run,DIR,TEST)
define rf_fault_run
	$(call rf_bench_sim,$(1)/good.f,ctn_slice_rf_tb,$(1)/good_$(2).log,+test=$(2) +period_ns=0.8889)
	$(call rf_bench_sim,$(1)/faulty.f,ctn_slice_rf_tb,$(1)/faulty_$(2).log,+test=$(2) +period_ns=0.8889)
endef

# $(call rf_fault_judge,DIR,MESSAGE): every good run passes with no clock
# message, and every faulty run fails with MESSAGE.
define rf_fault_judge
	@for test in $(RF_BENCH_TESTS); do \
	  good=$(1)/good_$$test.log; faulty=$(1)/faulty_$$test.log; \
	  test "$$(cat $$good.status)" = 0 || { echo "$$good: exit $$(cat $$good.status)"; exit 1; }; \
	  test "$$(grep -v '^\[' $$good | tail -1)" = "BENCH PASS" || { echo "$$good: no BENCH PASS"; exit 1; }; \
	  ! grep -q 'clock of file' $$good || { echo "$$good: clock message"; exit 1; }; \
	  test "$$(cat $$faulty.status)" != 0 || { echo "$$faulty: passed"; exit 1; }; \
	  grep -m1 -F '$(2)' $$faulty || { echo "$$faulty: no clock message"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Read enable stuck high
# ----------------------------------------------------------------------------
# The derivative's bench passes on its sources and fails on a copy whose
# file 12 has its read enable stuck at 1, which changes no port. The RTL's
# read-meets-write assertion can fire on the copy too, so the faulty runs
# must show the bench's own read clock message.
RF_READ_FAULT_SRC  := $(RF_DIR)/faults/read_enable_src
RF_READ_FAULT_DIR  := $(RF_DIR)/faults/read_enable
RF_READ_FAULT_FILE := 12
RF_READ_FAULT_TEXT := read clock of file $(RF_READ_FAULT_FILE) rose with no read of the file
RF_READ_FAULT_LINE := assign file_read[FILE]     = (FILE == $(RF_READ_FAULT_FILE)) ? 1'b1 : read_hit;

.PHONY: rf-read-enable-fault
rf-read-enable-fault: $(RF_SRC)/done tb/ctn_slice_rf_tb.sv
	@rm -rf $(RF_READ_FAULT_DIR) $(RF_READ_FAULT_SRC) && mkdir -p $(RF_READ_FAULT_DIR)
	cp -r $(RF_SRC) $(RF_READ_FAULT_SRC)
	sed -i "s/^\( *\)assign file_read\[FILE\] *= read_hit;/\1$(RF_READ_FAULT_LINE)/" $(RF_READ_FAULT_SRC)/rtl/stat_banks.sv
	grep -qF "$(RF_READ_FAULT_LINE)" $(RF_READ_FAULT_SRC)/rtl/stat_banks.sv
	$(call rf_bench_list,$(RF_SRC)/rtl,$(RF_READ_FAULT_DIR)/good.f)
	$(call rf_bench_list,$(RF_READ_FAULT_SRC)/rtl,$(RF_READ_FAULT_DIR)/faulty.f)
	$(call rf_fault_run,$(RF_READ_FAULT_DIR),files)
	$(call rf_fault_run,$(RF_READ_FAULT_DIR),back_to_back)
	$(call rf_fault_run,$(RF_READ_FAULT_DIR),lanes)
	$(call rf_fault_judge,$(RF_READ_FAULT_DIR),$(RF_READ_FAULT_TEXT))
	@echo "the read clock check failed on the stuck read enable of file $(RF_READ_FAULT_FILE) only"

# ----------------------------------------------------------------------------
# Write enable stuck high
# ----------------------------------------------------------------------------
# The same runs on a copy whose file 5 has its write enable, the enable of
# its write clock gate, stuck at 1. The copy also writes file 5 in every
# cycle and spoils its data, so the faulty runs must show the bench's write
# clock message and not only a data error.
RF_WRITE_FAULT_SRC  := $(RF_DIR)/faults/write_enable_src
RF_WRITE_FAULT_DIR  := $(RF_DIR)/faults/write_enable
RF_WRITE_FAULT_FILE := 5
RF_WRITE_FAULT_TEXT := write clock of file $(RF_WRITE_FAULT_FILE) rose with no write of the file
RF_WRITE_FAULT_LINE := assign file_write[FILE]     = (FILE == $(RF_WRITE_FAULT_FILE)) ? 1'b1 : access_hit || write_hit;

.PHONY: rf-write-enable-fault
rf-write-enable-fault: $(RF_SRC)/done tb/ctn_slice_rf_tb.sv
	@rm -rf $(RF_WRITE_FAULT_DIR) $(RF_WRITE_FAULT_SRC) && mkdir -p $(RF_WRITE_FAULT_DIR)
	cp -r $(RF_SRC) $(RF_WRITE_FAULT_SRC)
	sed -i "s/^\( *\)assign file_write\[FILE\] *= access_hit || write_hit;/\1$(RF_WRITE_FAULT_LINE)/" \
	  $(RF_WRITE_FAULT_SRC)/rtl/stat_banks.sv
	grep -qF "$(RF_WRITE_FAULT_LINE)" $(RF_WRITE_FAULT_SRC)/rtl/stat_banks.sv
	$(call rf_bench_list,$(RF_SRC)/rtl,$(RF_WRITE_FAULT_DIR)/good.f)
	$(call rf_bench_list,$(RF_WRITE_FAULT_SRC)/rtl,$(RF_WRITE_FAULT_DIR)/faulty.f)
	$(call rf_fault_run,$(RF_WRITE_FAULT_DIR),files)
	$(call rf_fault_run,$(RF_WRITE_FAULT_DIR),back_to_back)
	$(call rf_fault_run,$(RF_WRITE_FAULT_DIR),lanes)
	$(call rf_fault_judge,$(RF_WRITE_FAULT_DIR),$(RF_WRITE_FAULT_TEXT))
	@echo "the write clock check failed on the stuck write enable of file $(RF_WRITE_FAULT_FILE) only"

# ----------------------------------------------------------------------------
# Clock checks on the routed slice
# ----------------------------------------------------------------------------
# The bench's three runs on the slice's final netlist. The bench's cell
# models hold only the few cells that the RTL names, so the kit's models are
# read instead. They are RVT only, and LVT and SLVT cells share their
# function, so the netlist is copied with every cell named RVT. The flat netlist keeps each
# macro's u_bank<N> in an escaped name, where the watchers read the file
# number. A copy whose file 5 takes the slice clock on its wclk pin must fail
# with the write clock message.
RF_WATCH_DIR        := $(RF_DIR)/clock_watch_netlist
RF_WATCH_NETLIST    := $(RF_SLICE_DIR)/final.v
RF_WATCH_FAULT_FILE := 5
RF_WATCH_FAULT_TEXT := write clock of file $(RF_WATCH_FAULT_FILE) rose with no write of the file
RF_WATCH_CELLS      := $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# $(call rf_watch_list,NETLIST,LIST)
define rf_watch_list
	@{ echo $(RF_SRC)/rtl/ctn_pkg.sv; for file in $(RF_WATCH_CELLS); do echo $$file; done; \
	   echo tb/models/fakeregfile_128x64.v; echo $(1); echo tb/ctn_slice_rf_tb.sv; } > $(2)
endef

.PHONY: rf-clock-watch-netlist
rf-clock-watch-netlist: $(RF_SLICE_DIR)/final.def $(RF_SRC)/done tb/ctn_slice_rf_tb.sv
	@test -f $(RF_WATCH_NETLIST) || { echo "no slice netlist $(RF_WATCH_NETLIST)"; exit 1; }
	@for file in $(RF_WATCH_CELLS); do test -f $$file || { echo "no cell models $$file"; exit 1; }; done
	@rm -rf $(RF_WATCH_DIR) && mkdir -p $(RF_WATCH_DIR)
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $(RF_WATCH_NETLIST) > $(RF_WATCH_DIR)/netlist.v
	sed '/u_bank$(RF_WATCH_FAULT_FILE)\.u_macro /,/;/ s/\.wclk([^)]*)/.wclk(clk)/' $(RF_WATCH_DIR)/netlist.v \
	  > $(RF_WATCH_DIR)/faulty.v
	test "$$(diff $(RF_WATCH_DIR)/netlist.v $(RF_WATCH_DIR)/faulty.v | grep -c '^> *\.wclk(clk)')" = 1
	$(call rf_watch_list,$(RF_WATCH_DIR)/netlist.v,$(RF_WATCH_DIR)/good.f)
	$(call rf_watch_list,$(RF_WATCH_DIR)/faulty.v,$(RF_WATCH_DIR)/faulty.f)
	$(call rf_netlist_sim,$(RF_WATCH_DIR)/good.f,ctn_slice_rf_tb,$(RF_WATCH_DIR)/good_files.log,+test=files +period_ns=0.8889)
	$(call rf_netlist_sim,$(RF_WATCH_DIR)/good.f,ctn_slice_rf_tb,$(RF_WATCH_DIR)/good_back_to_back.log,+test=back_to_back +period_ns=0.8889)
	$(call rf_netlist_sim,$(RF_WATCH_DIR)/good.f,ctn_slice_rf_tb,$(RF_WATCH_DIR)/good_lanes.log,+test=lanes +period_ns=0.8889)
	$(call rf_netlist_sim,$(RF_WATCH_DIR)/faulty.f,ctn_slice_rf_tb,$(RF_WATCH_DIR)/faulty_files.log,+test=files +period_ns=0.8889)
	@for test in $(RF_BENCH_TESTS); do \
	  log=$(RF_WATCH_DIR)/good_$$test.log; \
	  test "$$(cat $$log.status)" = 0 || { echo "FAIL $$log: exit $$(cat $$log.status)"; exit 1; }; \
	  test "$$(grep -v '^\[' $$log | tail -1)" = "BENCH PASS" || { echo "FAIL $$log: no BENCH PASS"; exit 1; }; \
	  grep -qx 'read and write clocks of 16 register files watched' $$log \
	    || { echo "FAIL $$log: not every register file watched"; exit 1; }; \
	  grep -qx "$$test: read and write clocks of 16 of 16 register files rose" $$log \
	    || { echo "FAIL $$log: a register file clock never rose"; exit 1; }; \
	  grep "^$$test: .* clock edges" $$log; \
	done
	@log=$(RF_WATCH_DIR)/faulty_files.log; \
	  test "$$(cat $$log.status)" != 0 || { echo "FAIL $$log: passed"; exit 1; }; \
	  grep -m1 -F '$(RF_WATCH_FAULT_TEXT)' $$log || { echo "FAIL $$log: no write clock message"; exit 1; }
	@echo "PASS the clock checks on $(RF_WATCH_NETLIST), 16 register files watched for both clocks"

# ----------------------------------------------------------------------------
# Benches on the derivative's RTL
# ----------------------------------------------------------------------------
# Every run of the top bench (the runs of the derivative's design.json) and
# of the slice's two extra benches (those of its sign-off configuration) on
# the derivative's sources, in the four-state simulator with the RTL's
# assertions. Each run must pass as tb/run.sh judges a run.
RF_BENCH_DIR    := $(RF_DIR)/bench
RF_BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RF_BENCH_DEPS   := $(RF_SRC)/done rf/bench_set.py signoff/ctn_slice_rf.toml tb/ctn_slice_rf_tb.sv \
  tb/models/fakeregfile_128x64.v tb/models/fakeram7_256x256.v tb/models/asap7_cells.v scripts/four_state_cells.v

# $(call rf_bench_set,SOURCES,OUT): lists and runs of the benches on SOURCES
define rf_bench_set
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) rf/bench_set.py lists $(RF_SRC) $(1) $(2)
	$(call rf_set_runs,$(2),$(RF_BENCH_PERIOD))
endef

.PHONY: rf-bench
rf-bench: $(RF_BENCH_DEPS)
	@test -n "$(RF_BENCH_PERIOD)" || { echo "design.json gives no clock period"; exit 1; }
	$(call rf_bench_set,$(RF_SRC),$(RF_BENCH_DIR)/sources)
	$(PYTHON) rf/bench_set.py judge $(RF_BENCH_DIR)/sources --pass

# ----------------------------------------------------------------------------
# Faults of the statistics write paths
# ----------------------------------------------------------------------------
# Each patch of tests/cases changes one line of stat_banks.sv in a copy of
# the sources. The benches must fail on each copy, and the runs named below
# with a message of the bench's own, so that neither fault rests on an
# assertion of the RTL alone. The top bench's workload run sees each fault
# at the tile port of tobago_ctn; the register-file bench sees it at the
# write clock of a file.
#
# rf_write_select_bits: a lane write-back picks its file by entry bits [2:1]
#   in place of [2:0], so it lands in file e[2:1] of the lane.
# rf_access_load_or: the access write register of a lane loads in every
#   cycle in which st_addr names that lane, with or without a write request.
RF_BENCH_FAULTS := rf_write_select_bits rf_access_load_or
RF_SHOWN_rf_write_select_bits := "top_workload:tile of block" \
  "ctn_slice_rf_tb_lanes:write clock of file 2 rose with no write of the file"
RF_SHOWN_rf_access_load_or    := "top_workload:tile of block" \
  "ctn_slice_rf_tb_files:write clock of file 7 rose with no write of the file"

# $(call rf_bench_fault,FAULT): the benches on a patched copy, judged
define rf_bench_fault
	@rm -rf $(RF_BENCH_DIR)/$(1) && mkdir -p $(RF_BENCH_DIR)/$(1)
	@cp -r $(RF_SRC) $(RF_BENCH_DIR)/$(1)/src
	patch -s -p1 -d $(RF_BENCH_DIR)/$(1)/src < tests/cases/$(1).patch
	@! cmp -s $(RF_SRC)/rtl/stat_banks.sv $(RF_BENCH_DIR)/$(1)/src/rtl/stat_banks.sv \
	  || { echo "tests/cases/$(1).patch changed nothing"; exit 1; }
	$(call rf_bench_set,$(RF_BENCH_DIR)/$(1)/src,$(RF_BENCH_DIR)/$(1)/runs)
	$(PYTHON) rf/bench_set.py judge $(RF_BENCH_DIR)/$(1)/runs --shown $(RF_SHOWN_$(1))
endef

# The judge of the faults is run on the sources' passing runs too, where it
# must fail. The bench runs on a firing assertion with the simulator's exit
# code dropped must fail as well (the first top run is enough).
.PHONY: rf-bench-faults
rf-bench-faults: rf-bench $(addprefix tests/cases/,$(addsuffix .patch,$(RF_BENCH_FAULTS))) tests/cases/sim_report_fire.sv
	$(call rf_bench_fault,rf_write_select_bits)
	$(call rf_bench_fault,rf_access_load_or)
	! $(PYTHON) rf/bench_set.py judge $(RF_BENCH_DIR)/sources --shown $(RF_SHOWN_rf_write_select_bits)
	! $(PYTHON) rf/bench_set.py judge $(RF_BENCH_DIR)/sources --shown $(RF_SHOWN_rf_access_load_or)
	@rm -rf $(RF_BENCH_DIR)/report && mkdir -p $(RF_BENCH_DIR)/report
	@head -n 1 $(RF_BENCH_DIR)/sources/runs.txt > $(RF_BENCH_DIR)/report/runs.txt
	@$(MAKE) --no-print-directory rf-bench-report-run $(RF_REPORT_ARGS)
	test "$$(cat $(RF_BENCH_DIR)/report/$$(cut -d' ' -f1 $(RF_BENCH_DIR)/report/runs.txt).log.status)" = 1
	! $(PYTHON) rf/bench_set.py judge $(RF_BENCH_DIR)/report --pass
	@echo "the benches failed on each write-path fault, with the named runs' messages, and on a firing assertion"

.PHONY: rf-bench-report-run
rf-bench-report-run:
	$(call rf_set_runs,$(RF_BENCH_DIR)/report,$(RF_BENCH_PERIOD))

# ----------------------------------------------------------------------------
# Failure reports of the simulator
# ----------------------------------------------------------------------------
# The slice bench's runs on RTL and on the netlist must fail on a failed
# assertion, also where the simulator ends with 0. Each takes the assertion
# of tests/cases/sim_report_fire.sv as a second top, with the simulator's
# exit code dropped.
RF_REPORT_DIR  := $(RF_DIR)/faults/sim_report
RF_REPORT_ARGS  = FOUR_STATE_SIM='$(FOUR_STATE_SIM_ZERO)' CHECK_SIM_ARGS='$(SIM_FIRE_ARGS)'

.PHONY: rf-sim-report-faults
rf-sim-report-faults: rf $(RF_SRC)/done tests/cases/sim_report_fire.sv
	! $(MAKE) --no-print-directory rf-r1-fault RF_R1_DIR=$(RF_REPORT_DIR)/rtl $(RF_REPORT_ARGS)
	test "$$(cat $(RF_REPORT_DIR)/rtl/good.log.status)" = 1
	$(SIM_ERRORS) $(RF_REPORT_DIR)/rtl/good.log | grep -F must_fire
	! $(MAKE) --no-print-directory rf-clock-watch-netlist RF_WATCH_DIR=$(RF_REPORT_DIR)/netlist $(RF_REPORT_ARGS)
	test "$$(cat $(RF_REPORT_DIR)/netlist/good_files.log.status)" = 1
	$(SIM_ERRORS) $(RF_REPORT_DIR)/netlist/good_files.log | grep -F must_fire
	@echo "the slice bench's RTL and netlist runs failed on a failed assertion without the simulator's exit code"
