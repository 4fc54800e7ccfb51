# ============================================================================
# Makefile - build targets of both levels
# ============================================================================

BUILD_ROOT ?= build

include tools/flow.mk
include verify.mk
include checks.mk

KIT        := $(FLOW_HOME)/platforms/asap7
STAMP      := $(PYTHON) flow/stamp.py

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PACKAGES  := rtl/ctn_pkg.sv $(filter-out rtl/ctn_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
SLICE_DIR := $(BUILD_ROOT)/ctn_slice
SLICE_VIEWS := $(SLICE_DIR)/views/ctn_slice.lef $(SLICE_DIR)/views/ctn_slice_slow.lib \
  $(SLICE_DIR)/views/ctn_slice_typical.lib $(SLICE_DIR)/views/ctn_slice_fast.lib

ctn_slice_MACRO_LEFS      := $(KIT)/lef/fakeram_256x64.lef
ctn_slice_MACRO_LIBS_SLOW := $(KIT)/lib/NLDM/fakeram_256x64.lib
ctn_slice_MACRO_LIBS_FAST := $(KIT)/lib/NLDM/fakeram_256x64.lib
ctn_slice_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram_256x64.lib
ctn_slice_SYNTH_LIBS      := $(KIT)/lib/NLDM/fakeram_256x64.lib
ctn_slice_SYNTH_LEFS      := $(KIT)/lef/fakeram_256x64.lef
ctn_slice_BLACK_BOXES     :=
ctn_slice_LAYOUT_VIEWS    :=
ctn_slice_CLOCK_PORTS     := clk

# The top is synthesized with the slice as a black box and laid out with
# the slice's placed views.
tobago_ctn_MACRO_LEFS      := $(KIT)/lef/fakeram7_256x256.lef $(SLICE_DIR)/views/ctn_slice.lef
tobago_ctn_MACRO_LIBS_SLOW := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SLICE_DIR)/views/ctn_slice_slow.lib
tobago_ctn_MACRO_LIBS_FAST := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SLICE_DIR)/views/ctn_slice_fast.lib
tobago_ctn_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SLICE_DIR)/views/ctn_slice_typical.lib
tobago_ctn_SYNTH_LIBS      := $(KIT)/lib/NLDM/fakeram7_256x256.lib
tobago_ctn_SYNTH_LEFS      := $(KIT)/lef/fakeram7_256x256.lef
tobago_ctn_BLACK_BOXES     := ctn_slice
tobago_ctn_LAYOUT_VIEWS    := $(SLICE_VIEWS)
tobago_ctn_LAYOUT_DEPS     := $(SLICE_DIR)/views/done
tobago_ctn_CLOCK_PORTS     := clk axi_aclk

# Environment of every step of a level
level_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) TOP=$(1) SDC=constraints/$(1).sdc \
  RTL_FILES="$(RTL_FILES)" BLACK_BOXES="$($(1)_BLACK_BOXES)" \
  SYNTH_LIBS="$($(1)_SYNTH_LIBS)" SYNTH_LEFS="$($(1)_SYNTH_LEFS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" \
  MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)" \
  CLOCK_PORTS="$($(1)_CLOCK_PORTS)" PYTHONPATH=flow
STAGE_ENV = $(call level_env,$*)

COMMON = flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/$*.tcl constraints/$*.sdc
PYTHON_COMMON = flow/layout_db.py flow/settings.py flow/import.tcl $(COMMON)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage is redone when the stamp of its inputs' content changes.
$(BUILD_ROOT)/%/synth.sha: $$(RTL_FILES) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ tools/synth.tcl constraints/$*.sdc flow/levels/$*.tcl $(RTL_FILES)

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.sha
	$(call synth_run,$(@D))

$(BUILD_ROOT)/%/2_floorplan.sha: $(BUILD_ROOT)/%/synth.v $$($$*_LAYOUT_DEPS) FORCE
	@$(STAMP) $@ $< $($*_LAYOUT_VIEWS) flow/floorplan.tcl flow/place_macros.py flow/place_pins.py flow/taps.tcl $(PYTHON_COMMON)

$(BUILD_ROOT)/%/2_floorplan.def: $(BUILD_ROOT)/%/2_floorplan.sha
	$(call layout_run,flow/floorplan.tcl,$(@D)/synth.v,$(@D)/2_1_outline)
	$(call python_run,flow/place_macros.py,$(@D)/2_1_outline.def,$(@D)/2_2_macros)
	$(call python_run,flow/place_pins.py,$(@D)/2_2_macros.def,$(@D)/2_3_pins)
	$(call layout_run,flow/taps.tcl,$(@D)/2_3_pins.def,$(@D)/2_floorplan)

$(BUILD_ROOT)/%/3_pdn.sha: $(BUILD_ROOT)/%/2_floorplan.def FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON)

$(BUILD_ROOT)/%/3_pdn.def: $(BUILD_ROOT)/%/3_pdn.sha
	$(call layout_run,flow/pdn.tcl,$(@D)/2_floorplan.odb,$(@D)/3_pdn)

$(BUILD_ROOT)/%/4_scan_swap.sha: $(BUILD_ROOT)/%/3_pdn.def FORCE
	@$(STAMP) $@ $< flow/scan_swap.py $(PYTHON_COMMON)

$(BUILD_ROOT)/%/4_scan_swap.def: $(BUILD_ROOT)/%/4_scan_swap.sha
	$(call python_run,flow/scan_swap.py,$(@D)/3_pdn.def,$(@D)/4_scan_swap)

$(BUILD_ROOT)/%/5_global_place.sha: $(BUILD_ROOT)/%/4_scan_swap.def FORCE
	@$(STAMP) $@ $< flow/global_place.tcl $(COMMON)

$(BUILD_ROOT)/%/5_global_place.def: $(BUILD_ROOT)/%/5_global_place.sha
	$(call layout_run,flow/global_place.tcl,$(@D)/4_scan_swap.odb,$(@D)/5_global_place)

$(BUILD_ROOT)/%/6_scan_stitch.sha: $(BUILD_ROOT)/%/5_global_place.def FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py $(PYTHON_COMMON)

$(BUILD_ROOT)/%/6_scan_stitch.def: $(BUILD_ROOT)/%/6_scan_stitch.sha
	$(call python_run,flow/scan_stitch.py,$(@D)/5_global_place.def,$(@D)/6_scan_stitch)

$(BUILD_ROOT)/%/7_spares.sha: $(BUILD_ROOT)/%/6_scan_stitch.def FORCE
	@$(STAMP) $@ $< flow/spares.py $(PYTHON_COMMON)

$(BUILD_ROOT)/%/7_spares.def: $(BUILD_ROOT)/%/7_spares.sha
	$(call python_run,flow/spares.py,$(@D)/6_scan_stitch.def,$(@D)/7_spares)

$(BUILD_ROOT)/%/8_detail_place.sha: $(BUILD_ROOT)/%/7_spares.def FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl $(COMMON)

$(BUILD_ROOT)/%/8_detail_place.def: $(BUILD_ROOT)/%/8_detail_place.sha
	$(call layout_run,flow/detail_place.tcl,$(@D)/7_spares.odb,$(@D)/8_detail_place)

# ----------------------------------------------------------------------------
# Reports and views of a placed level
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/place_timing.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/report_timing.tcl $(COMMON)

$(BUILD_ROOT)/%/reports/place_figures.txt: $(BUILD_ROOT)/%/place_timing.sha
	$(call layout_run,flow/report_timing.tcl,$(@D)/../8_detail_place.odb,$(@D)/../place_timing,CORNERS="slow fast")

$(BUILD_ROOT)/%/views.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/views.tcl $(COMMON)

$(BUILD_ROOT)/%/views/done: $(BUILD_ROOT)/%/views.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../8_detail_place.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow)
	$(call layout_run,flow/views.tcl,$(@D)/../8_detail_place.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../8_detail_place.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	touch $@

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/check_place.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/check_place.tcl $(COMMON)

$(BUILD_ROOT)/%/reports/check_place.txt: $(BUILD_ROOT)/%/check_place.sha
	$(call layout_run,flow/check_place.tcl,$(@D)/../8_detail_place.odb,$(@D)/../check_place)

$(BUILD_ROOT)/%/check_floorplan.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< scripts/check_floorplan.py flow/settings.py signoff/$*.limits.toml flow/levels/$*.tcl

$(BUILD_ROOT)/%/reports/check_floorplan.txt: $(BUILD_ROOT)/%/check_floorplan.sha
	@echo "floorplan   $(@D)/../8_detail_place.def"
	@$(STAGE_ENV) $(PYTHON) scripts/check_floorplan.py --level $* --def $(@D)/../8_detail_place.def \
	  > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

$(BUILD_ROOT)/%/equivalence.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $(@D)/8_detail_place.v $(@D)/synth.v tools/equivalence.py $(RTL_FILES)

$(BUILD_ROOT)/%/reports/equivalence.txt: $(BUILD_ROOT)/%/equivalence.sha
	$(call equivalence_run,$(@D)/../8_detail_place.v,$(@D)/../equivalence)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth place timing views ci ci-place clean-flow $(foreach step,synth place timing,$(addprefix $(step)-,ctn_slice tobago_ctn))

synth: $(SLICE_DIR)/synth.v $(BUILD_ROOT)/tobago_ctn/synth.v
place: $(SLICE_DIR)/8_detail_place.def $(BUILD_ROOT)/tobago_ctn/8_detail_place.def
timing: $(SLICE_DIR)/reports/place_figures.txt $(BUILD_ROOT)/tobago_ctn/reports/place_figures.txt
views: $(SLICE_DIR)/views/done

LEVELS := ctn_slice tobago_ctn
$(addprefix synth-,$(LEVELS)):  synth-%:  $(BUILD_ROOT)/%/synth.v
$(addprefix place-,$(LEVELS)):  place-%:  $(BUILD_ROOT)/%/8_detail_place.def
$(addprefix timing-,$(LEVELS)): timing-%: $(BUILD_ROOT)/%/reports/place_figures.txt

# The slice flow through placement, its checks and its equivalence proof.
ci-place: $(SLICE_DIR)/reports/check_place.txt $(SLICE_DIR)/reports/check_floorplan.txt \
  $(SLICE_DIR)/reports/equivalence.txt

CI_TARGETS += ci-place
ci: $(CI_TARGETS)

clean-flow:
	rm -rf $(SLICE_DIR) $(BUILD_ROOT)/tobago_ctn

# ----------------------------------------------------------------------------
# Tests of the flow's own checks
# ----------------------------------------------------------------------------
# Each check must fail on the faulty inputs of tests/cases, made from the
# placed slice.
SELFTEST_DIR := $(SLICE_DIR)/selftest
SELFTEST_ENV := $(call level_env,ctn_slice) BUILD_DIR=$(SELFTEST_DIR)

.PHONY: check-selftest
check-selftest: $(SLICE_DIR)/8_detail_place.def
	@mkdir -p $(SELFTEST_DIR)/logs $(SELFTEST_DIR)/reports
	$(SELFTEST_ENV) STAGE_IN=$(SLICE_DIR)/8_detail_place.odb STAGE_OUT=$(SELFTEST_DIR)/faulty \
	  $(LAYOUT_TOOL) tests/cases/check_place_faults.tcl > $(SELFTEST_DIR)/logs/faults.log 2>&1
	! $(SELFTEST_ENV) SDC_FILE=tests/cases/check_place_faults.sdc \
	  STAGE_IN=$(SELFTEST_DIR)/faulty.odb STAGE_OUT=$(SELFTEST_DIR)/check \
	  $(LAYOUT_TOOL) flow/check_place.tcl > $(SELFTEST_DIR)/logs/check_place.log 2>&1
	grep -E '^(PASS|FAIL)' $(SELFTEST_DIR)/reports/check_place.txt.new
	test $$(grep -c '^FAIL' $(SELFTEST_DIR)/reports/check_place.txt.new) -eq 6
	$(PYTHON) tests/cases/check_floorplan_flipped.py $(SLICE_DIR)/8_detail_place.def $(SELFTEST_DIR)/flipped.def
	! $(SELFTEST_ENV) $(PYTHON) scripts/check_floorplan.py --level ctn_slice \
	  --def $(SELFTEST_DIR)/flipped.def > $(SELFTEST_DIR)/reports/check_floorplan.txt
	grep -E '^(PASS|FAIL)' $(SELFTEST_DIR)/reports/check_floorplan.txt
	grep -q '^FAIL macro orientations and pairs' $(SELFTEST_DIR)/reports/check_floorplan.txt
	$(PYTHON) tests/cases/equivalence_mutant.py $(SLICE_DIR)/8_detail_place.v $(SELFTEST_DIR)/mutant.v
	cp -r $(SLICE_DIR)/synth_stages $(SELFTEST_DIR)/
	! $(SELFTEST_ENV) THREADS=$(THREADS) $(EQUIV_TOOL) $(SELFTEST_DIR)/mutant.v $(SELFTEST_DIR)/equivalence
