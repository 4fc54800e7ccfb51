# ============================================================================
# compact.mk - levels, checks and hand-off of the compact derivative
# ============================================================================

COMPACT_SLICE_DIR := $(BUILD_ROOT)/ctn_slice_compact
COMPACT_TOP_DIR   := $(BUILD_ROOT)/tobago_ctn_compact

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Both levels build release 1.0's modules from the late change's patched
# sources, with the stages of the release's flow, in folders of their own.
$(ECO_RTL_FILES): $(ECO_SRC)/done ;

ctn_slice_compact_TOP                := ctn_slice
ctn_slice_compact_RTL_FILES          := $(ECO_RTL_FILES)
ctn_slice_compact_MACRO_LEFS         := $(ctn_slice_MACRO_LEFS)
ctn_slice_compact_MACRO_LIBS_SLOW    := $(ctn_slice_MACRO_LIBS_SLOW)
ctn_slice_compact_MACRO_LIBS_FAST    := $(ctn_slice_MACRO_LIBS_FAST)
ctn_slice_compact_MACRO_LIBS_TYPICAL := $(ctn_slice_MACRO_LIBS_TYPICAL)
ctn_slice_compact_SYNTH_LIBS         := $(ctn_slice_SYNTH_LIBS)
ctn_slice_compact_SYNTH_LEFS         := $(ctn_slice_SYNTH_LEFS)
ctn_slice_compact_CLOCK_PORTS        := $(ctn_slice_CLOCK_PORTS)
ctn_slice_compact_GDS_CELLS          := $(ctn_slice_GDS_CELLS)

# The top names the compact slice's views by path, never the release's.
COMPACT_SLICE_VIEWS := $(COMPACT_SLICE_DIR)/views/ctn_slice.lef $(COMPACT_SLICE_DIR)/views/ctn_slice_slow.lib \
  $(COMPACT_SLICE_DIR)/views/ctn_slice_typical.lib $(COMPACT_SLICE_DIR)/views/ctn_slice_fast.lib

tobago_ctn_compact_TOP                := tobago_ctn
tobago_ctn_compact_RTL_FILES          := $(ECO_RTL_FILES)
tobago_ctn_compact_MACRO_LEFS         := $(KIT)/lef/fakeram7_256x256.lef $(COMPACT_SLICE_DIR)/views/ctn_slice.lef
tobago_ctn_compact_MACRO_LIBS_SLOW    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(COMPACT_SLICE_DIR)/views/ctn_slice_slow.lib
tobago_ctn_compact_MACRO_LIBS_FAST    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(COMPACT_SLICE_DIR)/views/ctn_slice_fast.lib
tobago_ctn_compact_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(COMPACT_SLICE_DIR)/views/ctn_slice_typical.lib
tobago_ctn_compact_SYNTH_LIBS         := $(tobago_ctn_SYNTH_LIBS)
tobago_ctn_compact_SYNTH_LEFS         := $(tobago_ctn_SYNTH_LEFS)
tobago_ctn_compact_BLACK_BOXES        := ctn_slice
tobago_ctn_compact_LAYOUT_VIEWS       := $(COMPACT_SLICE_VIEWS)
tobago_ctn_compact_LAYOUT_DEPS        := $(COMPACT_SLICE_DIR)/views/done
tobago_ctn_compact_CLOCK_PORTS        := $(tobago_ctn_CLOCK_PORTS)
tobago_ctn_compact_GDS_CELLS          := $(KIT_GDS) $(COMPACT_SLICE_DIR)/final.gds

# Inputs that every stage of a level stamps, as COMMON gives them
COMMON_OF = flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/$(1).tcl $(call level_sdc,$(1)) \
  $($(1)_LAYOUT_VIEWS) $(ESTIMATES)

# A recipe outside the stage patterns takes its level from its folder.
$(COMPACT_SLICE_DIR)/%: private STAGE_ENV = $(call level_env,ctn_slice_compact)
$(COMPACT_TOP_DIR)/%:   private STAGE_ENV = $(call level_env,tobago_ctn_compact)

# ----------------------------------------------------------------------------
# Views of the slice
# ----------------------------------------------------------------------------
# The release's views, with the slivers that the pin windows leave beside a
# pin taken out: at the top, sign-off marked one beside st_wdata[50] of
# every slice as an end-of-line keep-out.
$(COMPACT_SLICE_DIR)/views.sha: $(COMPACT_SLICE_DIR)/final.def FORCE
	@$(STAMP) $@ $< $(@D)/final.spef flow/views.tcl flow/abstract.py compact/abstract_trim.py tools/flow.mk \
	  $(call COMMON_OF,ctn_slice_compact)

$(COMPACT_SLICE_DIR)/views/done: $(COMPACT_SLICE_DIR)/views.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/ctn_slice_abstract.lef $(@D)/ctn_slice_windows.lef
	@$(PYTHON) compact/abstract_trim.py $(KIT)/lef/asap7_tech_1x_201209.lef $(@D)/ctn_slice_windows.lef \
	  $(@D)/ctn_slice.lef > $(@D)/abstract_trim.txt
	@tail -1 $(@D)/abstract_trim.txt
	touch $@

# ----------------------------------------------------------------------------
# Derived floorplan of the top
# ----------------------------------------------------------------------------
# The top's settings are written from a template by the derivation script,
# and committed. The check writes them again and compares.
COMPACT_DERIVE := $(PYTHON) compact/derive_top.py --template compact/tobago_ctn_compact.tcl.in \
  --slice-level ctn_slice_compact --top-limits signoff/tobago_ctn_compact.limits.toml

.PHONY: compact-derive compact-derive-check
compact-derive:
	$(COMPACT_DERIVE) --out flow/levels/tobago_ctn_compact.tcl

COMPACT_DERIVED ?= flow/levels/tobago_ctn_compact.tcl

compact-derive-check:
	@mkdir -p $(COMPACT_TOP_DIR)
	@$(COMPACT_DERIVE) --out $(COMPACT_TOP_DIR)/derived_level.tcl > $(COMPACT_TOP_DIR)/derived_level.txt
	@cmp -s $(COMPACT_TOP_DIR)/derived_level.tcl $(COMPACT_DERIVED) \
	  && echo "PASS $(COMPACT_DERIVED) is the derivation's output" \
	  || { echo "FAIL $(COMPACT_DERIVED) differs from the derivation (make compact-derive)"; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree of the top
# ----------------------------------------------------------------------------
include tools/compact.mk

$(COMPACT_TOP_DIR)/9_clock_tree.sha: $(COMPACT_TOP_DIR)/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/clock_tree.tcl tools/flow.mk tools/compact.mk $(call COMMON_OF,tobago_ctn_compact)

$(COMPACT_TOP_DIR)/9_clock_tree.def: $(COMPACT_TOP_DIR)/9_clock_tree.sha
	$(call layout_run,flow/clock_tree.tcl,$(@D)/8_detail_place.odb,$(@D)/9_clock_tree,TREE_ARGS="$(COMPACT_TOP_TREE_ARGS)")

# ----------------------------------------------------------------------------
# Route repair of the top
# ----------------------------------------------------------------------------
# The nets that the router left markers on after fill are routed again, and
# the final views are written from that database.
$(COMPACT_TOP_DIR)/13_1_repair.sha: $(COMPACT_TOP_DIR)/13_fill.def FORCE
	@$(STAMP) $@ $< compact/route_repair.tcl $(call COMMON_OF,tobago_ctn_compact)

$(COMPACT_TOP_DIR)/13_1_repair.def: $(COMPACT_TOP_DIR)/13_1_repair.sha
	$(call layout_run,compact/route_repair.tcl,$(@D)/13_fill.odb,$(@D)/13_1_repair,CORNERS="slow fast")

$(COMPACT_TOP_DIR)/final.sha: $(COMPACT_TOP_DIR)/13_1_repair.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(call COMMON_OF,tobago_ctn_compact)

$(COMPACT_TOP_DIR)/final.def: $(COMPACT_TOP_DIR)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/13_1_repair.odb,$(@D)/final)

# ----------------------------------------------------------------------------
# Feed points of the drop analyses
# ----------------------------------------------------------------------------
COMPACT_SUPPLY_POINTS := $(COMPACT_TOP_DIR)/supply_sources.toml $(COMPACT_SLICE_DIR)/supply_sources.toml

$(COMPACT_TOP_DIR)/supply_sources.toml: $(COMPACT_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_compact.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_compact) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $@ \
	  > $(COMPACT_TOP_DIR)/logs/supply_bumps.log 2>&1 || { tail -20 $(COMPACT_TOP_DIR)/logs/supply_bumps.log; exit 1; }

$(COMPACT_SLICE_DIR)/supply_sources.toml: $(COMPACT_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_compact.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_compact) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py crossings $@ \
	  > $(COMPACT_TOP_DIR)/logs/supply_crossings.log 2>&1 || { tail -20 $(COMPACT_TOP_DIR)/logs/supply_crossings.log; exit 1; }

# ----------------------------------------------------------------------------
# Trial of the slice's height
# ----------------------------------------------------------------------------
# Band density of each lane, congestion of the first global route and the
# statistics loop's placed paths at the slow corner.
COMPACT_TRIAL_DIR := $(COMPACT_SLICE_DIR)/trial

# Each lane's half of the band, placed, at the density that the plan gives
# the shortened band
BAND_DENSITY_MAX := 0.55

$(COMPACT_TRIAL_DIR)/band_density.txt: $(COMPACT_SLICE_DIR)/8_detail_place.def scripts/band_density.py compact/compact.mk
	@mkdir -p $(@D)
	$(STAGE_ENV) $(PYTHON) scripts/band_density.py --level ctn_slice_compact --def $< --max $(BAND_DENSITY_MAX) --out $@

$(COMPACT_TRIAL_DIR)/slice.guide: $(COMPACT_SLICE_DIR)/11_global_route.def
	@mkdir -p $(@D)/logs
	$(call layout_run,compact/write_guides.tcl,$(COMPACT_SLICE_DIR)/11_global_route.odb,$(@D)/slice)

$(COMPACT_TRIAL_DIR)/congestion.txt: $(COMPACT_TRIAL_DIR)/slice.guide scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --guide $< --def $(COMPACT_SLICE_DIR)/11_global_route.def \
	  $(@D)/congestion.png --summary $@

$(COMPACT_TRIAL_DIR)/loop_timing.txt: $(COMPACT_SLICE_DIR)/8_detail_place.def compact/loop_timing.tcl
	@mkdir -p $(@D)/logs
	$(call layout_run,compact/loop_timing.tcl,$(COMPACT_SLICE_DIR)/8_detail_place.odb,$(@D)/loop_timing)

# Wide paths of the top at global route: between slices and corner-turn
# SRAMs, out to the tiles, and the tile path of the drain region
$(COMPACT_TOP_DIR)/trial/top_paths.txt: $(COMPACT_TOP_DIR)/11_global_route.def compact/top_paths.tcl
	@mkdir -p $(@D)/logs
	$(call layout_run,compact/top_paths.tcl,$(COMPACT_TOP_DIR)/11_global_route.odb,$(@D)/top_paths,CORNERS=slow)

# Clock arrival of the top's port registers against their mean, as
# sign-off's port skew judges it
$(COMPACT_TOP_DIR)/port_skew.txt: $(COMPACT_TOP_DIR)/final.def compact/port_skew.tcl
	$(call layout_run,compact/port_skew.tcl,$(COMPACT_TOP_DIR)/final.odb,$(COMPACT_TOP_DIR)/port_skew,CORNERS=slow)

.PHONY: compact-trial
compact-trial: $(COMPACT_SLICE_DIR)/reports/place_figures.txt $(COMPACT_SLICE_DIR)/reports/check_floorplan.txt \
  $(COMPACT_TRIAL_DIR)/band_density.txt $(COMPACT_TRIAL_DIR)/congestion.txt $(COMPACT_TRIAL_DIR)/loop_timing.txt \
  $(COMPACT_TOP_DIR)/trial/top_paths.txt $(COMPACT_TOP_DIR)/port_skew.txt

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
COMPACT_LEVELS := ctn_slice_compact tobago_ctn_compact

.PHONY: compact compact-place compact-route
compact-place: $(foreach level,$(COMPACT_LEVELS),$(BUILD_ROOT)/$(level)/8_detail_place.def)
compact-route: $(foreach level,$(COMPACT_LEVELS),$(BUILD_ROOT)/$(level)/12_detail_route.def)
compact: $(foreach level,$(COMPACT_LEVELS),$(BUILD_ROOT)/$(level)/final.def $(BUILD_ROOT)/$(level)/final.gds \
  $(BUILD_ROOT)/$(level)/reports/final_figures.txt) $(COMPACT_SLICE_DIR)/views/done $(COMPACT_TOP_DIR)/views/done \
  $(COMPACT_SUPPLY_POINTS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/ctn_slice_compact_layout.png: $(COMPACT_SLICE_DIR)/final.def scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram_256x64.lef

runs/tobago_ctn_compact_layout.png: $(COMPACT_TOP_DIR)/final.def $(COMPACT_SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(COMPACT_SLICE_DIR)/views/ctn_slice.lef

runs/tobago_ctn_compact_grid.png: $(COMPACT_TOP_DIR)/final.def $(COMPACT_SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --grid --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(COMPACT_SLICE_DIR)/views/ctn_slice.lef

runs/ctn_slice_compact_congestion.png: $(COMPACT_TRIAL_DIR)/congestion.txt
	cp $(COMPACT_TRIAL_DIR)/congestion.png $@

runs/ctn_slice_compact_drop.png: $(BUILD_ROOT)/signoff/ctn_slice_compact/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,ctn_slice_compact) --bin 1.5 --zoom 2

runs/tobago_ctn_compact_drop.png: $(BUILD_ROOT)/signoff/tobago_ctn_compact/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,tobago_ctn_compact) --bin 1.5 --zoom 1

.PHONY: compact-pictures compact-drop-maps
compact-pictures: runs/ctn_slice_compact_layout.png runs/tobago_ctn_compact_layout.png runs/tobago_ctn_compact_grid.png \
  runs/ctn_slice_compact_congestion.png
compact-drop-maps: runs/ctn_slice_compact_drop.png runs/tobago_ctn_compact_drop.png

# ----------------------------------------------------------------------------
# Own checks of the derivative's layouts
# ----------------------------------------------------------------------------
# The routed slice netlist is proved against the patched RTL in a folder of
# its own, beside the proof of the placed one.
$(COMPACT_SLICE_DIR)/routed/reports/equivalence.txt: $(COMPACT_SLICE_DIR)/final.def $(ECO_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	$(call equivalence_run,$(COMPACT_SLICE_DIR)/final.v,$(COMPACT_SLICE_DIR)/routed/equivalence)

# Each slice footprint in the top's DEF against the view that the top's
# configuration names, and the slice DEF that the slice's names.
COMPACT_CHECKS_DIR := $(BUILD_ROOT)/checks_compact

.PHONY: compact-checks compact-footprints compact-floorplans
compact-footprints: $(COMPACT_TOP_DIR)/final.def $(COMPACT_SLICE_DIR)/views/done
	@mkdir -p $(COMPACT_CHECKS_DIR)
	@$(PYTHON) scripts/check_footprints.py --config signoff/tobago_ctn_compact.toml \
	  --slice-config signoff/ctn_slice_compact.toml --def $< > $(COMPACT_CHECKS_DIR)/footprints.txt; \
	  status=$$?; cat $(COMPACT_CHECKS_DIR)/footprints.txt; exit $$status

compact-floorplans: $(COMPACT_SLICE_DIR)/reports/check_floorplan.txt $(COMPACT_TOP_DIR)/reports/check_floorplan.txt
	@cat $^

compact-checks: compact $(COMPACT_SLICE_DIR)/routed/reports/equivalence.txt compact-floorplans compact-footprints
	$(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
	  SLICE_NETLIST=$(COMPACT_SLICE_DIR)/final.v TOP_NETLIST=$(COMPACT_TOP_DIR)/final.v \
	  SLICE_DEF=$(COMPACT_SLICE_DIR)/final.def TOP_DEF=$(COMPACT_TOP_DIR)/final.def \
	  SLICE_CHAINS=$(COMPACT_SLICE_DIR)/6_scan_stitch.chains TOP_CHAINS=$(COMPACT_TOP_DIR)/6_scan_stitch.chains \
	  SLICE_LEF=$(COMPACT_SLICE_DIR)/views/ctn_slice.lef SLICE_LEVEL=ctn_slice_compact SCAN_TOP_LEVEL=tobago_ctn_compact FOUR_STATE_RTL=$(ECO_SRC)/rtl \
	  SOURCE_LEVELS="ctn_slice_compact tobago_ctn_compact" \
	  FLAT_ARGS="--top-netlist $(COMPACT_TOP_DIR)/final.v --slice-netlist $(COMPACT_SLICE_DIR)/final.v \
	    --top-spef $(COMPACT_TOP_DIR)/final.spef --slice-spef $(COMPACT_SLICE_DIR)/final.spef" \
	  checks

# ----------------------------------------------------------------------------
# Faulty inputs of the derivative's own checks
# ----------------------------------------------------------------------------
# Each check must fail on a copy of its input with one fault: a crowded
# lane, a top configuration that names release 1.0's slice view, and
# settings that differ from the derivation.
COMPACT_FAULTS_DIR := $(COMPACT_CHECKS_DIR)/faults

.PHONY: compact-faults
compact-faults: $(COMPACT_SLICE_DIR)/8_detail_place.def $(COMPACT_TOP_DIR)/final.def $(SLICE_DIR)/views/done
	@mkdir -p $(COMPACT_FAULTS_DIR)
	$(PYTHON) tests/cases/band_crowded.py $(COMPACT_SLICE_DIR)/8_detail_place.def $(COMPACT_FAULTS_DIR)/crowded.def
	! $(call level_env,ctn_slice_compact) $(PYTHON) scripts/band_density.py --level ctn_slice_compact \
	  --def $(COMPACT_FAULTS_DIR)/crowded.def --max $(BAND_DENSITY_MAX) --out $(COMPACT_FAULTS_DIR)/crowded.txt
	grep -q '^FAIL lane 0 band density' $(COMPACT_FAULTS_DIR)/crowded.txt
	$(PYTHON) tests/cases/footprint_config.py signoff/tobago_ctn_compact.toml $(COMPACT_FAULTS_DIR)/release_view.toml \
	  $(SLICE_DIR)/views/ctn_slice.lef
	! $(PYTHON) scripts/check_footprints.py --config $(COMPACT_FAULTS_DIR)/release_view.toml \
	  --slice-config signoff/ctn_slice_compact.toml --def $(COMPACT_TOP_DIR)/final.def > $(COMPACT_FAULTS_DIR)/footprints.txt
	cat $(COMPACT_FAULTS_DIR)/footprints.txt
	grep -q '^FAIL (a)' $(COMPACT_FAULTS_DIR)/footprints.txt
	sed 's/^set die_height .*/set die_height           237.06/' flow/levels/tobago_ctn_compact.tcl \
	  > $(COMPACT_FAULTS_DIR)/derived_level.tcl
	! $(MAKE) --no-print-directory compact-derive-check COMPACT_DERIVED=$(COMPACT_FAULTS_DIR)/derived_level.tcl
	@echo "every check of the derivative failed on its faulty input"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff-compact
signoff-compact: compact-handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice_compact.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_compact.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	exit $$status

# The derivative's slice through placement with its floorplan check, its
# constraints and taps before routing, and the lock and design groups of
# both configurations.
.PHONY: ci-compact
ci-compact: compact-derive-check $(COMPACT_SLICE_DIR)/reports/check_floorplan.txt
	@cat $(COMPACT_SLICE_DIR)/reports/check_floorplan.txt
	$(SIGNOFF) run signoff/ctn_slice_compact.toml --early $(COMPACT_SLICE_DIR)/8_detail_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_compact_early
	$(SIGNOFF) run signoff/ctn_slice_compact.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_compact
	$(SIGNOFF) run signoff/tobago_ctn_compact.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn_compact

ci: ci-compact

# ----------------------------------------------------------------------------
# Hand-off set of the derivative
# ----------------------------------------------------------------------------
# Release 1.0's set for the compact outlines, in a folder of its own. The two
# sets share the cell names ctn_slice and tobago_ctn and are never loaded
# together.
COMPACT_HANDOFF_DIR := $(BUILD_ROOT)/handoff_compact

$(COMPACT_SLICE_DIR)/sdc/%.sdc: $(COMPACT_SLICE_DIR)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(COMPACT_SLICE_DIR)/final.odb,$(@D)/$*,MODE=$*)

$(COMPACT_TOP_DIR)/sdc/%.sdc: $(COMPACT_TOP_DIR)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(COMPACT_TOP_DIR)/final.odb,$(@D)/$*,MODE=$*)

doc/slice_pins_compact.rst: $(COMPACT_SLICE_DIR)/final.def signoff/ctn_slice.common.toml scripts/slice_pins.py
	$(PYTHON) scripts/slice_pins.py $< signoff/ctn_slice.common.toml $@ "make compact-handoff"

# $(call compact_handoff_level,LEVEL,DIR)
define compact_handoff_level
	@mkdir -p $(COMPACT_HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(COMPACT_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(COMPACT_HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(COMPACT_HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(COMPACT_HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(COMPACT_HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(COMPACT_HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: compact-handoff
compact-handoff: compact-checks doc/slice_pins_compact.rst \
  $(foreach mode,$(SDC_MODES),$(COMPACT_SLICE_DIR)/sdc/$(mode).sdc $(COMPACT_TOP_DIR)/sdc/$(mode).sdc)
	@rm -rf $(COMPACT_HANDOFF_DIR)
	$(call compact_handoff_level,ctn_slice,$(COMPACT_SLICE_DIR))
	$(call compact_handoff_level,tobago_ctn,$(COMPACT_TOP_DIR))
	cp doc/slice_pins_compact.rst $(COMPACT_HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(COMPACT_HANDOFF_DIR)/flat_timing
	cp $(COMPACT_CHECKS_DIR)/flat/reports/*.txt $(COMPACT_HANDOFF_DIR)/flat_timing/
	@echo "hand-off set of the derivative in $(COMPACT_HANDOFF_DIR)"
