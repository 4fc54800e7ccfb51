# ============================================================================
# checks.mk - scan, reset, flat timing, Vt, floorplan and feed checks
# ============================================================================

BUILD_ROOT ?= build
PYTHON     ?= python3

include tools/checks.mk

CHECKS_DIR := $(BUILD_ROOT)/checks

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
SLVT_SHARE_MAX := 0.32
CHANNEL_MAX_UM := 10.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each check takes a level's routed netlist and layout once they exist, and
# its placed ones before that.
latest = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/final.$(2)) $(BUILD_ROOT)/$(1)/8_detail_place.$(2))

SLICE_NETLIST ?= $(call latest,ctn_slice,v)
TOP_NETLIST   ?= $(call latest,tobago_ctn,v)
SLICE_DEF     ?= $(call latest,ctn_slice,def)
TOP_DEF       ?= $(call latest,tobago_ctn,def)
SLICE_CHAINS  ?= $(BUILD_ROOT)/ctn_slice/6_scan_stitch.chains
TOP_CHAINS    ?= $(BUILD_ROOT)/tobago_ctn/6_scan_stitch.chains
SLICE_LEF     ?= $(BUILD_ROOT)/ctn_slice/views/ctn_slice.lef
SLICE_LEVEL   ?= ctn_slice

# Levels whose settings give the scan ports and chains of the full-scan check
SCAN_SLICE_LEVEL ?= $(SLICE_LEVEL)
SCAN_TOP_LEVEL   ?= tobago_ctn

# Views of the macros for the full-scan check of the routed layouts
SCAN_LEFS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef))

# Feed points of the drop analyses: committed in signoff/, written again by
# make final from the routed top.
SOURCES_DIR   ?= signoff
SOURCE_LEVELS ?= ctn_slice tobago_ctn

# Flat timing reads the routed views alone. Its estimate starts from the
# placed layouts, before the top's clock tree.
FLAT_ARGS ?= --top-netlist $(BUILD_ROOT)/tobago_ctn/final.v --slice-netlist $(BUILD_ROOT)/ctn_slice/final.v \
  --top-spef $(BUILD_ROOT)/tobago_ctn/final.spef --slice-spef $(BUILD_ROOT)/ctn_slice/final.spef
FLAT_ESTIMATE_ARGS ?= --clocks ideal --top-def $(BUILD_ROOT)/tobago_ctn/8_detail_place.def \
  --slice-def $(BUILD_ROOT)/ctn_slice/8_detail_place.def --slice-lef $(SLICE_LEF)

FOUR_STATE_RTL  ?= rtl
FOUR_STATE_SEED ?= 1
SCAN_SEED       ?= 1

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# $(call scan_check,OUT_DIR,PREPARE_ARGUMENTS)
define scan_check
	@$(PYTHON) scripts/scan_shift.py prepare $(2) --seed $(SCAN_SEED) --out $(1)
	$(call check_sim,$(1)/files.f,scan_tb,$(SCAN_SEED),$(1)/sim.log)
	@$(PYTHON) scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log > $(1)/report.txt; \
	  status=$$?; cat $(1)/report.txt; exit $$status
endef

# $(call four_state_check,OUT_DIR,PREPARE_ARGUMENTS)
define four_state_check
	@scripts/four_state.sh prepare $(2) $(1)
	$(call check_sim,$(1)/files.f,four_state_tb,$(FOUR_STATE_SEED),$(1)/sim.log)
	@scripts/four_state.sh judge $(1)/sim.log > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: checks check-scan check-full-scan check-four-state check-flat check-vt check-channels check-sources
.PHONY: check-scan-slice check-scan-top check-four-state-rtl check-four-state-netlist check-flat-estimate

checks: check-scan check-full-scan check-four-state check-flat check-vt check-channels check-sources

check-scan: check-scan-slice check-scan-top

check-scan-slice:
	$(call scan_check,$(CHECKS_DIR)/scan/ctn_slice,--top ctn_slice --netlist $(SLICE_NETLIST) \
	  --chains $(SLICE_CHAINS))

check-scan-top:
	$(call scan_check,$(CHECKS_DIR)/scan/tobago_ctn,--top tobago_ctn --netlist $(TOP_NETLIST) \
	  --chains $(TOP_CHAINS) --slice-netlist $(SLICE_NETLIST) --slice-chains $(SLICE_CHAINS))

# Full scan on the routed layouts: every flop that carries logic, but the
# clock gates and reset synchronizers, is a scan flop on a chain.
check-full-scan:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --scan-only --level $(SCAN_SLICE_LEVEL) --def $(SLICE_DEF) \
	  $(addprefix --lef ,$(SCAN_LEFS)) > $(CHECKS_DIR)/full_scan_slice.txt 2>&1 || status=1; \
	$(PYTHON) scripts/check_floorplan.py --scan-only --level $(SCAN_TOP_LEVEL) --def $(TOP_DEF) \
	  $(addprefix --lef ,$(SCAN_LEFS) $(SLICE_LEF)) > $(CHECKS_DIR)/full_scan_top.txt 2>&1 || status=1; \
	cat $(CHECKS_DIR)/full_scan_slice.txt $(CHECKS_DIR)/full_scan_top.txt; exit $$status

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(call four_state_check,$(CHECKS_DIR)/four_state/rtl,--rtl-dir $(FOUR_STATE_RTL))

check-four-state-netlist:
	$(call four_state_check,$(CHECKS_DIR)/four_state/netlist,--netlist $(TOP_NETLIST) $(SLICE_NETLIST))

check-flat:
	@FLAT_TIMER="$(CHECK_TIMER)" scripts/flat_timing.sh $(FLAT_ARGS) $(CHECKS_DIR)/flat

check-flat-estimate:
	@FLAT_TIMER="$(CHECK_TIMER)" scripts/flat_timing.sh --estimate $(FLAT_ESTIMATE_ARGS) $(CHECKS_DIR)/flat_estimate

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/vt_share.py --max $(SLVT_SHARE_MAX) ctn_slice=$(SLICE_DEF) tobago_ctn=$(TOP_DEF) \
	  > $(CHECKS_DIR)/vt_share.txt; status=$$?; cat $(CHECKS_DIR)/vt_share.txt; exit $$status

check-channels:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/floorplan_figures.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) --slice-lef $(SLICE_LEF) \
	  --slice-level $(SLICE_LEVEL) --max-channel $(CHANNEL_MAX_UM) > $(CHECKS_DIR)/floorplan.txt; status=$$?; cat $(CHECKS_DIR)/floorplan.txt; \
	  exit $$status

# The committed feed points must be those of the routed grid.
check-sources:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(SOURCE_LEVELS); do \
	  if cmp -s $(BUILD_ROOT)/$$level/supply_sources.toml $(SOURCES_DIR)/$$level.sources.toml; then \
	    echo "PASS $$level feed points match the routed grid"; \
	  else \
	    echo "FAIL $$level feed points differ from the routed grid, or a file is missing"; \
	  fi; \
	done > $(CHECKS_DIR)/sources.txt; cat $(CHECKS_DIR)/sources.txt; ! grep -q '^FAIL' $(CHECKS_DIR)/sources.txt

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# Each check must fail on a copy of its input with one fault from
# tests/cases, and for that fault's reason.
FAULTS_DIR := $(CHECKS_DIR)/faults
CHECK_MAKE := $(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) CHECKS_DIR=$(FAULTS_DIR)

.PHONY: checks-faults
checks-faults:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) tests/cases/scan_broken_chain.py $(SLICE_NETLIST) $(SLICE_CHAINS) $(FAULTS_DIR)/scan_broken.v
	! $(CHECK_MAKE) check-scan-slice SLICE_NETLIST=$(FAULTS_DIR)/scan_broken.v
	grep -Eq '^ +0 .* FAIL$$' $(FAULTS_DIR)/scan/ctn_slice/report.txt
	grep -Eq '^ +1 .* FAIL$$' $(FAULTS_DIR)/scan/ctn_slice/report.txt
	$(PYTHON) tests/cases/full_scan_plain_flop.py $(SLICE_DEF) $(FAULTS_DIR)/plain_flop.def
	! $(CHECK_MAKE) check-full-scan SLICE_DEF=$(FAULTS_DIR)/plain_flop.def
	grep -q 'spare_flop_fault is a plain flop that carries logic' $(FAULTS_DIR)/full_scan_slice.txt
	grep -q '^PASS scan chains' $(FAULTS_DIR)/full_scan_top.txt
	$(PYTHON) tests/cases/four_state_lost_reset.py rtl $(FAULTS_DIR)/rtl
	! $(CHECK_MAKE) check-four-state-rtl FOUR_STATE_RTL=$(FAULTS_DIR)/rtl
	grep -q '^FAIL det_ready unknown' $(FAULTS_DIR)/four_state/rtl/report.txt
	-FLAT_TIMER="$(CHECK_TIMER)" scripts/flat_timing.sh --estimate --modes func --corners slow \
	  $(FLAT_ESTIMATE_ARGS) $(FAULTS_DIR)/flat_base > /dev/null
	$(PYTHON) tests/cases/flat_cut_spef.py $(FAULTS_DIR)/flat_base/ctn_slice_estimate.spef $(FAULTS_DIR)/cut.spef
	! FLAT_TIMER="$(CHECK_TIMER)" scripts/flat_timing.sh --clocks ideal --modes func --corners slow \
	  --top-netlist $(FAULTS_DIR)/flat_base/tobago_ctn_estimate.v \
	  --slice-netlist $(FAULTS_DIR)/flat_base/ctn_slice_estimate.v \
	  --top-spef $(FAULTS_DIR)/flat_base/tobago_ctn_estimate.spef --slice-spef $(FAULTS_DIR)/cut.spef \
	  $(FAULTS_DIR)/flat
	grep -q 'timed drivers without parasitics' $(FAULTS_DIR)/flat/reports/figures.txt
	$(PYTHON) tests/cases/vt_all_slvt.py $(SLICE_DEF) $(FAULTS_DIR)/slvt.def
	! $(CHECK_MAKE) check-vt SLICE_DEF=$(FAULTS_DIR)/slvt.def
	grep -Eq '^ctn_slice .* FAIL$$' $(FAULTS_DIR)/vt_share.txt
	$(PYTHON) tests/cases/channels_wide.py $(TOP_DEF) $(FAULTS_DIR)/channels_wide.def
	! $(CHECK_MAKE) check-channels TOP_DEF=$(FAULTS_DIR)/channels_wide.def
	test $$(grep -c '^FAIL channel' $(FAULTS_DIR)/floorplan.txt) -eq 2
	mkdir -p $(FAULTS_DIR)/sources
	cp $(SOURCES_DIR)/ctn_slice.sources.toml $(FAULTS_DIR)/sources/
	sed '0,/"M9", [0-9]/s/"M9", \([0-9]\)/"M9", 1\1/' $(SOURCES_DIR)/tobago_ctn.sources.toml > $(FAULTS_DIR)/sources/tobago_ctn.sources.toml
	! $(CHECK_MAKE) check-sources SOURCES_DIR=$(FAULTS_DIR)/sources
	grep -q '^FAIL tobago_ctn' $(FAULTS_DIR)/sources.txt
	grep -q '^PASS ctn_slice' $(FAULTS_DIR)/sources.txt
	@echo "every check failed on its faulty input"

# ----------------------------------------------------------------------------
# Failure reports of the simulator
# ----------------------------------------------------------------------------
# Every four-state run must fail on an assertion that fires, also where the
# simulator ends with 0. Each kind of run takes the assertion of
# tests/cases/sim_report_fire.sv as a second top and must fail on it, with
# the simulator's exit code dropped. The reset and scan checks are also run
# with the simulator as it is. The bench's two-state build takes about 14
# minutes, so it is built once, for the run without the exit code.
SIM_REPORT_DIR  := $(CHECKS_DIR)/sim_report
SIM_REPORT_TEST := framing
SIM_CHECK_MAKE  := $(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT)

# $(call sim_report_bench,MODE,SIMULATOR): tb/run.sh in four states
define sim_report_bench
	@rm -rf $(SIM_REPORT_DIR)/bench_$(1) && mkdir -p $(SIM_REPORT_DIR)/bench_$(1)
	! TB_OUT=$(SIM_REPORT_DIR)/bench_$(1) FOUR_STATE_SIM='$(2)' FOUR_STATE_SIM_ARGS='$(SIM_FIRE_ARGS)' \
	  tb/run.sh --four-state $(SIM_REPORT_TEST) > $(SIM_REPORT_DIR)/bench_$(1)/runs.txt
	grep -Eq '^$(SIM_REPORT_TEST) +verilator +pass' $(SIM_REPORT_DIR)/bench_$(1)/runs.txt
	grep -Eq '^$(SIM_REPORT_TEST) +four-state +FAIL' $(SIM_REPORT_DIR)/bench_$(1)/runs.txt
	$(SIM_ERRORS) $(SIM_REPORT_DIR)/bench_$(1)/$(SIM_REPORT_TEST).four_state.log | grep -F must_fire
endef

# $(call sim_report_checks,MODE,SIMULATOR): the reset and scan checks
define sim_report_checks
	! $(SIM_CHECK_MAKE) check-four-state-rtl CHECKS_DIR=$(SIM_REPORT_DIR)/$(1) FOUR_STATE_SIM='$(2)' \
	  CHECK_SIM_ARGS='$(SIM_FIRE_ARGS)'
	grep -q '^FAIL four-state: run status 1' $(SIM_REPORT_DIR)/$(1)/four_state/rtl/report.txt
	$(SIM_ERRORS) $(SIM_REPORT_DIR)/$(1)/four_state/rtl/sim.log | grep -F must_fire
	! $(SIM_CHECK_MAKE) check-scan-slice CHECKS_DIR=$(SIM_REPORT_DIR)/$(1) FOUR_STATE_SIM='$(2)' \
	  CHECK_SIM_ARGS='$(SIM_FIRE_ARGS)'
	grep -q '^FAIL simulation status 1' $(SIM_REPORT_DIR)/$(1)/scan/ctn_slice/report.txt
	$(SIM_ERRORS) $(SIM_REPORT_DIR)/$(1)/scan/ctn_slice/sim.log | grep -F must_fire
endef

.PHONY: sim-report-faults sim-report-bench sim-report-checks
sim-report-faults: sim-report-bench sim-report-checks

sim-report-bench:
	$(call sim_report_bench,zero,$(FOUR_STATE_SIM_ZERO))
	@echo "tb/run.sh failed its four-state run on a failed assertion without the simulator's exit code"

sim-report-checks:
	$(call sim_report_checks,exit,$(FOUR_STATE_SIM))
	$(call sim_report_checks,zero,$(FOUR_STATE_SIM_ZERO))
	@echo "the reset and scan checks failed on a failed assertion, with and without the simulator's exit code"
