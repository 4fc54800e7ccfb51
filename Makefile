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
# the slice's routed views.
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

# Layouts of the cells for the GDS merge. The SRAMs have none in the kit and
# stay empty cells, which sign-off takes as black boxes.
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
ctn_slice_GDS_CELLS        := $(KIT_GDS)
tobago_ctn_GDS_CELLS       := $(KIT_GDS) $(SLICE_DIR)/final.gds

# A level builds the module of its own name unless LEVEL_TOP names another,
# as a derivative's levels do, with that module's constraints and the
# sources that LEVEL_RTL_FILES names, if any.
level_top = $(or $($(1)_TOP),$(1))
level_sdc = constraints/$(call level_top,$(1)).sdc
level_rtl = $(or $($(1)_RTL_FILES),$(RTL_FILES))

# A level's settings can give its constraints variables (sdc_variables, as
# name and value pairs), which every step gets in its environment.
level_sdc_vars = $(shell awk '/^set sdc_variables/ {gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) printf "%s=%s ", $$i, $$(i + 1)}' \
  flow/levels/$(1).tcl)

# Environment of every step of a level
level_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) TOP=$(call level_top,$(1)) SDC=$(call level_sdc,$(1)) \
  $(call level_sdc_vars,$(1)) \
  RTL_FILES="$(call level_rtl,$(1))" BLACK_BOXES="$($(1)_BLACK_BOXES)" \
  SYNTH_LIBS="$($(1)_SYNTH_LIBS)" SYNTH_LEFS="$($(1)_SYNTH_LEFS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" \
  MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)" \
  CLOCK_PORTS="$($(1)_CLOCK_PORTS)" PYTHONPATH=flow
STAGE_ENV = $(call level_env,$*)

# Every stage reads the block views of the level below through its database,
# so each stamp takes them in.
COMMON = flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/$*.tcl $(call level_sdc,$*) $($*_LAYOUT_VIEWS) \
  $(ESTIMATES)
PYTHON_COMMON = flow/layout_db.py flow/settings.py flow/import.tcl $(COMMON)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage is redone when the stamp of its inputs' content changes.
$(BUILD_ROOT)/%/synth.sha: $$(call level_rtl,$$*) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ tools/synth.tcl $(call level_sdc,$*) flow/levels/$*.tcl $(call level_rtl,$*)

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.sha
	$(call synth_run,$(@D))

$(BUILD_ROOT)/%/2_floorplan.sha: $(BUILD_ROOT)/%/synth.v $$($$*_LAYOUT_DEPS) FORCE
	@$(STAMP) $@ $< $($*_LAYOUT_VIEWS) flow/floorplan.tcl flow/place_macros.py flow/taps.tcl $(PYTHON_COMMON)

$(BUILD_ROOT)/%/2_floorplan.def: $(BUILD_ROOT)/%/2_floorplan.sha
	$(call layout_run,flow/floorplan.tcl,$(@D)/synth.v,$(@D)/2_1_outline)
	$(call python_run,flow/place_macros.py,$(@D)/2_1_outline.def,$(@D)/2_2_macros)
	$(call layout_run,flow/taps.tcl,$(@D)/2_2_macros.def,$(@D)/2_floorplan)

# Pins follow the grid, so that none sits under a strap of its own layer.
$(BUILD_ROOT)/%/3_pdn.sha: $(BUILD_ROOT)/%/2_floorplan.def FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/place_pins.py $(PYTHON_COMMON)

$(BUILD_ROOT)/%/3_pdn.def: $(BUILD_ROOT)/%/3_pdn.sha
	$(call layout_run,flow/pdn.tcl,$(@D)/2_floorplan.odb,$(@D)/3_1_grid)
	$(call python_run,flow/place_pins.py,$(@D)/3_1_grid.def,$(@D)/3_pdn)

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
	@$(STAMP) $@ $< flow/detail_place.tcl flow/port_buffers.tcl $(COMMON)

$(BUILD_ROOT)/%/8_detail_place.def: $(BUILD_ROOT)/%/8_detail_place.sha
	$(call layout_run,flow/detail_place.tcl,$(@D)/7_spares.odb,$(@D)/8_detail_place)

# ----------------------------------------------------------------------------
# Stages behind placement
# ----------------------------------------------------------------------------
# Repairs from the tree on time setup at the slow corner and hold at the
# fast one in one session.
$(BUILD_ROOT)/%/9_clock_tree.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/clock_tree.tcl tools/flow.mk $(COMMON)

$(BUILD_ROOT)/%/9_clock_tree.def: $(BUILD_ROOT)/%/9_clock_tree.sha
	$(call layout_run,flow/clock_tree.tcl,$(@D)/8_detail_place.odb,$(@D)/9_clock_tree,TREE_ARGS="$(TREE_ARGS)")

# Each repair in the functional mode is followed by hold repair in the
# shift mode, in a session of its own, as the constraints can't be read twice
# once the port delays name a register behind the tree.
$(BUILD_ROOT)/%/10_tree_repair.sha: $(BUILD_ROOT)/%/9_clock_tree.def FORCE
	@$(STAMP) $@ $< flow/tree_repair.tcl flow/shift_hold.tcl flow/congestion.tcl flow/port_buffers.tcl tools/flow.mk $(COMMON)

$(BUILD_ROOT)/%/10_tree_repair.def: $(BUILD_ROOT)/%/10_tree_repair.sha
	$(call layout_run,flow/tree_repair.tcl,$(@D)/9_clock_tree.odb,$(@D)/10_1_func,CORNERS="slow fast")
	$(call layout_run,flow/shift_hold.tcl,$(@D)/10_1_func.odb,$(@D)/10_tree_repair,CORNERS="slow fast" MODE=shift ESTIMATE=placement)

$(BUILD_ROOT)/%/11_global_route.sha: $(BUILD_ROOT)/%/10_tree_repair.def FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/shift_hold.tcl flow/congestion.tcl flow/port_buffers.tcl tools/flow.mk $(COMMON)

$(BUILD_ROOT)/%/11_global_route.def: $(BUILD_ROOT)/%/11_global_route.sha
	$(call layout_run,flow/global_route.tcl,$(@D)/10_tree_repair.odb,$(@D)/11_1_func,CORNERS="slow fast")
	$(call layout_run,flow/shift_hold.tcl,$(@D)/11_1_func.odb,$(@D)/11_global_route,CORNERS="slow fast" MODE=shift ESTIMATE=global_routing)

$(BUILD_ROOT)/%/12_detail_route.sha: $(BUILD_ROOT)/%/11_global_route.def FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl $(COMMON)

$(BUILD_ROOT)/%/12_detail_route.def: $(BUILD_ROOT)/%/12_detail_route.sha
	$(call layout_run,flow/detail_route.tcl,$(@D)/11_global_route.odb,$(@D)/12_detail_route,CORNERS="slow fast")

$(BUILD_ROOT)/%/13_fill.sha: $(BUILD_ROOT)/%/12_detail_route.def FORCE
	@$(STAMP) $@ $< flow/fill.tcl $(COMMON)

$(BUILD_ROOT)/%/13_fill.def: $(BUILD_ROOT)/%/13_fill.sha
	$(call layout_run,flow/fill.tcl,$(@D)/12_detail_route.odb,$(@D)/13_fill)

# ----------------------------------------------------------------------------
# Final views of a routed level
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/final.sha: $(BUILD_ROOT)/%/13_fill.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(COMMON)

$(BUILD_ROOT)/%/final.def: $(BUILD_ROOT)/%/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/13_fill.odb,$(@D)/final)

$(BUILD_ROOT)/%/gds.sha: $(BUILD_ROOT)/%/final.def $$($$*_GDS_CELLS) FORCE
	@$(STAMP) $@ $< $($*_GDS_CELLS) tools/gds.tcl tools/flow.mk $(COMMON)

$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/gds.sha
	$(call layout_run,tools/gds.tcl,$(@D)/final.odb,$(@D)/final,GDS_CELLS="$($*_GDS_CELLS)" GDS_ARGS="$(GDS_ARGS)")

$(BUILD_ROOT)/%/final_timing.sha: $(BUILD_ROOT)/%/final.def FORCE
	@$(STAMP) $@ $< flow/report_final.tcl $(COMMON)

# Each corner is timed in a session of its own, as at sign-off.
$(BUILD_ROOT)/%/reports/final_figures.txt: $(BUILD_ROOT)/%/final_timing.sha
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_slow,CORNERS=slow)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_typical,CORNERS=typical)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_fast,CORNERS=fast)
	@cat $(@D)/final_figures_slow.txt $(@D)/final_figures_typical.txt $(@D)/final_figures_fast.txt > $@

# ----------------------------------------------------------------------------
# Feed points of the drop analyses
# ----------------------------------------------------------------------------
# Both come from the top's routed grid: its bumps over the M9 straps, and the
# crossings of its M7 straps with a slice's M6 pins.
TOP_DIR := $(BUILD_ROOT)/tobago_ctn
SUPPLY_POINTS := $(TOP_DIR)/supply_sources.toml $(SLICE_DIR)/supply_sources.toml

$(TOP_DIR)/supply_sources.toml: $(TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $@ \
	  > $(TOP_DIR)/logs/supply_bumps.log 2>&1 || { tail -20 $(TOP_DIR)/logs/supply_bumps.log; exit 1; }

$(SLICE_DIR)/supply_sources.toml: $(TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py crossings $@ \
	  > $(TOP_DIR)/logs/supply_crossings.log 2>&1 || { tail -20 $(TOP_DIR)/logs/supply_crossings.log; exit 1; }

# Macro-only drop of the top's grid before placement, to compare grids in
# seconds. Each macro draws its budget. The figures are estimates.
$(BUILD_ROOT)/%/drop_estimate.txt: $(BUILD_ROOT)/%/3_pdn.def flow/drop_estimate.tcl flow/supply_points.py
	@echo "estimate    $@"
	@$(STAGE_ENV) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $(@D)/3_pdn_sources.toml \
	  > $(@D)/logs/drop_estimate_points.log 2>&1 || { tail -20 $(@D)/logs/drop_estimate_points.log; exit 1; }
	$(call layout_run,flow/drop_estimate.tcl,$(@D)/3_pdn.odb,$(@D)/drop_estimate_VDD,SOURCES=$(@D)/3_pdn_sources.toml RAIL=VDD)
	$(call layout_run,flow/drop_estimate.tcl,$(@D)/3_pdn.odb,$(@D)/drop_estimate_VSS,SOURCES=$(@D)/3_pdn_sources.toml RAIL=VSS)
	@grep -H "Percentage drop" $(@D)/logs/drop_estimate_VDD.log $(@D)/logs/drop_estimate_VSS.log > $@
	@cat $@

# ----------------------------------------------------------------------------
# Drop maps of the whole sign-off runs
# ----------------------------------------------------------------------------
drop_limit = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(1).limits.toml)

runs/ctn_slice_drop.png: $(BUILD_ROOT)/signoff/ctn_slice/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,ctn_slice) --bin 1.5 --zoom 2

runs/tobago_ctn_drop.png: $(BUILD_ROOT)/signoff/tobago_ctn/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,tobago_ctn) --bin 1.5 --zoom 1

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
PICTURE := $(PYTHON) scripts/layout_picture.py

runs/ctn_slice_layout.png: $(SLICE_DIR)/final.def scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram_256x64.lef

runs/tobago_ctn_layout.png: $(TOP_DIR)/final.def $(SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(SLICE_DIR)/views/ctn_slice.lef

runs/tobago_ctn_grid.png: $(TOP_DIR)/final.def $(SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --grid --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(SLICE_DIR)/views/ctn_slice.lef

# ----------------------------------------------------------------------------
# Reports of a placed level and views of a routed one
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/place_timing.sha: $(BUILD_ROOT)/%/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/report_timing.tcl $(COMMON)

$(BUILD_ROOT)/%/reports/place_figures.txt: $(BUILD_ROOT)/%/place_timing.sha
	$(call layout_run,flow/report_timing.tcl,$(@D)/../8_detail_place.odb,$(@D)/../place_timing,CORNERS="slow fast")

# A block's views are written from its routed database and extracted wires,
# one corner a session: with several loaded, the fast view would get the
# slow clock-to-output.
$(BUILD_ROOT)/%/views.sha: $(BUILD_ROOT)/%/final.def FORCE
	@$(STAMP) $@ $< $(@D)/final.spef flow/views.tcl flow/abstract.py tools/flow.mk $(COMMON)

$(BUILD_ROOT)/%/views/done: $(BUILD_ROOT)/%/views.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/$(call level_top,$*)_abstract.lef $(@D)/$(call level_top,$*).lef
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
	@$(STAMP) $@ $(@D)/8_detail_place.v $(@D)/synth.v tools/equivalence.py $(call level_rtl,$*)

$(BUILD_ROOT)/%/reports/equivalence.txt: $(BUILD_ROOT)/%/equivalence.sha
	$(call equivalence_run,$(@D)/../8_detail_place.v,$(@D)/../equivalence)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
LEVELS := ctn_slice tobago_ctn
STEPS  := synth place timing route final gds

.PHONY: $(STEPS) views pictures drop-maps estimate ci ci-place clean-flow $(foreach step,$(STEPS),$(addprefix $(step)-,$(LEVELS)))

# The top is laid out with the slice's routed views, so every step of the
# top past synthesis first takes the slice to its end.
synth:  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/synth.v)
place:  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/8_detail_place.def)
timing: $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/reports/place_figures.txt)
route:  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/12_detail_route.def)
gds:    $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/final.gds)
views:  $(SLICE_DIR)/views/done
pictures: runs/ctn_slice_layout.png runs/tobago_ctn_layout.png runs/tobago_ctn_grid.png
drop-maps: runs/ctn_slice_drop.png runs/tobago_ctn_drop.png
estimate: $(TOP_DIR)/drop_estimate.txt
final:  $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/final.def $(BUILD_ROOT)/$(level)/final.gds \
  $(BUILD_ROOT)/$(level)/reports/final_figures.txt) $(SUPPLY_POINTS)

$(addprefix synth-,$(LEVELS)):  synth-%:  $(BUILD_ROOT)/%/synth.v
$(addprefix place-,$(LEVELS)):  place-%:  $(BUILD_ROOT)/%/8_detail_place.def
$(addprefix timing-,$(LEVELS)): timing-%: $(BUILD_ROOT)/%/reports/place_figures.txt
$(addprefix route-,$(LEVELS)):  route-%:  $(BUILD_ROOT)/%/12_detail_route.def
$(addprefix gds-,$(LEVELS)):    gds-%:    $(BUILD_ROOT)/%/final.gds
$(addprefix final-,$(LEVELS)):  final-%:  $(BUILD_ROOT)/%/final.def $(BUILD_ROOT)/%/final.gds \
  $(BUILD_ROOT)/%/reports/final_figures.txt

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

# The overflow check of global routing must stop a slice with a wall of
# blockages across its lanes, and must read the report that route leaves.
.PHONY: check-selftest-route
check-selftest-route: $(SLICE_DIR)/10_tree_repair.def
	@mkdir -p $(SELFTEST_DIR)/logs $(SELFTEST_DIR)/reports
	$(SELFTEST_ENV) STAGE_IN=$(SLICE_DIR)/10_tree_repair.odb STAGE_OUT=$(SELFTEST_DIR)/blocked \
	  $(LAYOUT_TOOL) tests/cases/global_route_blocked.tcl > $(SELFTEST_DIR)/logs/blocked.log 2>&1
	! $(SELFTEST_ENV) CORNERS="slow fast" STAGE_IN=$(SELFTEST_DIR)/blocked.odb STAGE_OUT=$(SELFTEST_DIR)/route \
	  $(LAYOUT_TOOL) flow/global_route.tcl > $(SELFTEST_DIR)/logs/global_route.log 2>&1
	grep -c "violation type" $(SELFTEST_DIR)/reports/congestion.rpt
	! REPORT=$(SELFTEST_DIR)/reports/congestion.rpt $(LAYOUT_TOOL) tests/cases/check_congestion.tcl \
	  > $(SELFTEST_DIR)/logs/check_congestion.log 2>&1
	grep "global-route edges overflow" $(SELFTEST_DIR)/logs/check_congestion.log

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
include compact/compact.mk

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
include speed/speed.mk

# ----------------------------------------------------------------------------
# Register-file derivative
# ----------------------------------------------------------------------------
include rf/rf.mk

# ----------------------------------------------------------------------------
# Metal-only statistics hold
# ----------------------------------------------------------------------------
include metal/metal.mk

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
include lp/lp.mk
