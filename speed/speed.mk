# ============================================================================
# speed.mk - sources, levels and checks of the 1.25 GHz speed grade
# ============================================================================

SPEED_DIR       := $(BUILD_ROOT)/speed
SPEED_SRC       := $(SPEED_DIR)/src
SPEED_PATCHES   := $(sort $(wildcard speed/*.patch))
SPEED_SLICE_DIR := $(BUILD_ROOT)/ctn_slice_1250
SPEED_TOP_DIR   := $(BUILD_ROOT)/tobago_ctn_1250

# Periods of the design files, in ns: core, then AXI
SPEED_PERIODS := 0.8 1.6

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The late change's sources, with the speed grade's RTL patch on top, in a
# copy of their own. The design files name the copy and the speed grade's
# periods, so that the bench and the power workload run at 0.8 ns.
$(SPEED_DIR)/src.sha: FORCE
	@mkdir -p $(SPEED_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) $(SPEED_PATCHES) eco/design_files.py speed/design_periods.py \
	  $(shell find $(ECO_COPY) -type f | sort)

$(SPEED_SRC)/done: $(SPEED_DIR)/src.sha
	@echo "speed sources $(SPEED_SRC)"
	@rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC)
	@cp -r $(ECO_COPY) $(SPEED_SRC)/
	@for patch in $(ECO_PATCHES) $(SPEED_PATCHES); do \
	  patch -s -p1 -d $(SPEED_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(SPEED_SRC) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) eco/design_files.py $(SPEED_SRC) design.json designs/ctn_slice.json
	@$(PYTHON) speed/design_periods.py $(SPEED_SRC) $(SPEED_PERIODS) design.json designs/ctn_slice.json
	@touch $@

SPEED_RTL_FILES := $(addprefix $(SPEED_SRC)/,$(RTL_FILES))
$(SPEED_RTL_FILES): $(SPEED_SRC)/done ;

.PHONY: speed-src
speed-src: $(SPEED_SRC)/done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Release 1.0's floorplans and stages, with the speed grade's sources and
# the constraint variables of its level settings.
ctn_slice_1250_TOP                := ctn_slice
ctn_slice_1250_RTL_FILES          := $(SPEED_RTL_FILES)
ctn_slice_1250_MACRO_LEFS         := $(ctn_slice_MACRO_LEFS)
ctn_slice_1250_MACRO_LIBS_SLOW    := $(ctn_slice_MACRO_LIBS_SLOW)
ctn_slice_1250_MACRO_LIBS_FAST    := $(ctn_slice_MACRO_LIBS_FAST)
ctn_slice_1250_MACRO_LIBS_TYPICAL := $(ctn_slice_MACRO_LIBS_TYPICAL)
ctn_slice_1250_SYNTH_LIBS         := $(ctn_slice_SYNTH_LIBS)
ctn_slice_1250_SYNTH_LEFS         := $(ctn_slice_SYNTH_LEFS)
ctn_slice_1250_CLOCK_PORTS        := $(ctn_slice_CLOCK_PORTS)
ctn_slice_1250_GDS_CELLS          := $(ctn_slice_GDS_CELLS)

SPEED_SLICE_VIEWS := $(SPEED_SLICE_DIR)/views/ctn_slice.lef $(SPEED_SLICE_DIR)/views/ctn_slice_slow.lib \
  $(SPEED_SLICE_DIR)/views/ctn_slice_typical.lib $(SPEED_SLICE_DIR)/views/ctn_slice_fast.lib

tobago_ctn_1250_TOP                := tobago_ctn
tobago_ctn_1250_RTL_FILES          := $(SPEED_RTL_FILES)
tobago_ctn_1250_MACRO_LEFS         := $(KIT)/lef/fakeram7_256x256.lef $(SPEED_SLICE_DIR)/views/ctn_slice.lef
tobago_ctn_1250_MACRO_LIBS_SLOW    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SPEED_SLICE_DIR)/views/ctn_slice_slow.lib
tobago_ctn_1250_MACRO_LIBS_FAST    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SPEED_SLICE_DIR)/views/ctn_slice_fast.lib
tobago_ctn_1250_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(SPEED_SLICE_DIR)/views/ctn_slice_typical.lib
tobago_ctn_1250_SYNTH_LIBS         := $(tobago_ctn_SYNTH_LIBS)
tobago_ctn_1250_SYNTH_LEFS         := $(tobago_ctn_SYNTH_LEFS)
tobago_ctn_1250_BLACK_BOXES        := ctn_slice
tobago_ctn_1250_LAYOUT_VIEWS       := $(SPEED_SLICE_VIEWS)
tobago_ctn_1250_LAYOUT_DEPS        := $(SPEED_SLICE_DIR)/views/done
tobago_ctn_1250_CLOCK_PORTS        := $(tobago_ctn_CLOCK_PORTS)
tobago_ctn_1250_GDS_CELLS          := $(KIT_GDS) $(SPEED_SLICE_DIR)/final.gds

$(SPEED_SLICE_DIR)/%: private STAGE_ENV = $(call level_env,ctn_slice_1250)
$(SPEED_TOP_DIR)/%:   private STAGE_ENV = $(call level_env,tobago_ctn_1250)

SPEED_LEVELS := ctn_slice_1250 tobago_ctn_1250

# ----------------------------------------------------------------------------
# Views of the slice
# ----------------------------------------------------------------------------
# As the derivative's, the views drop the slivers that the pin windows leave
# beside a pin: at the top, sign-off marked twelve beside the north slices'
# pins as end-of-line keep-outs on M5.
$(SPEED_SLICE_DIR)/views.sha: $(SPEED_SLICE_DIR)/final.def FORCE
	@$(STAMP) $@ $< $(@D)/final.spef flow/views.tcl flow/abstract.py compact/abstract_trim.py tools/flow.mk \
	  $(call COMMON_OF,ctn_slice_1250)

$(SPEED_SLICE_DIR)/views/done: $(SPEED_SLICE_DIR)/views.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/ctn_slice_abstract.lef $(@D)/ctn_slice_windows.lef
	@$(PYTHON) compact/abstract_trim.py $(KIT)/lef/asap7_tech_1x_201209.lef $(@D)/ctn_slice_windows.lef \
	  $(@D)/ctn_slice.lef > $(@D)/abstract_trim.txt
	@tail -1 $(@D)/abstract_trim.txt
	touch $@

.PHONY: speed speed-place speed-route
speed-place: $(foreach level,$(SPEED_LEVELS),$(BUILD_ROOT)/$(level)/8_detail_place.def)
speed-route: $(foreach level,$(SPEED_LEVELS),$(BUILD_ROOT)/$(level)/12_detail_route.def)
speed: $(foreach level,$(SPEED_LEVELS),$(BUILD_ROOT)/$(level)/final.def $(BUILD_ROOT)/$(level)/final.gds \
  $(BUILD_ROOT)/$(level)/reports/final_figures.txt) $(SPEED_SLICE_DIR)/views/done $(SPEED_TOP_DIR)/views/done

# ----------------------------------------------------------------------------
# Released layouts at the speed grade's periods
# ----------------------------------------------------------------------------
# The layouts of the late change, timed at 0.8 and 1.6 ns by analysis alone:
# each level with its own wires, and flat. Every endpoint below zero is
# listed and grouped by register.
SPEED_RELEASED_DIR := $(SPEED_DIR)/released
SPEED_RELEASED_VARS := CORE_PERIOD=800 AXI_PERIOD=1600 SLICE_PORT_DELAY=400

$(SPEED_RELEASED_DIR)/slice_groups.txt: $(ECO_SLICE)/final.def speed/level_endpoints.tcl speed/endpoint_groups.py
	@mkdir -p $(@D)/logs
	@echo "layout      $(@D)/slice_endpoints"
	@$(call level_env,ctn_slice) $(SPEED_RELEASED_VARS) CORNERS=slow STAGE_IN=$(ECO_SLICE)/final.odb \
	  STAGE_OUT=$(@D)/slice SPEF=$(ECO_SLICE)/final.spef ENDPOINTS=$(@D)/slice_endpoints.txt \
	  $(LAYOUT_TOOL) speed/level_endpoints.tcl > $(@D)/logs/slice.log 2>&1 || { tail -20 $(@D)/logs/slice.log; exit 1; }
	$(PYTHON) speed/endpoint_groups.py $(@D)/slice_endpoints.txt --title "ctn_slice after the late change" > $@

$(SPEED_RELEASED_DIR)/top_groups.txt: $(ECO_TOP)/final.def speed/level_endpoints.tcl speed/endpoint_groups.py
	@mkdir -p $(@D)/logs
	@echo "layout      $(@D)/top_endpoints"
	@$(call level_env,tobago_ctn) $(SPEED_RELEASED_VARS) CORNERS=slow BUILD_DIR=$(ECO_TOP) \
	  MACRO_LEFS="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LEFS))" \
	  MACRO_LIBS_SLOW="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LIBS_SLOW))" \
	  STAGE_IN=$(ECO_TOP)/final.odb STAGE_OUT=$(@D)/top SPEF=$(ECO_TOP)/final.spef \
	  ENDPOINTS=$(@D)/top_endpoints.txt \
	  $(LAYOUT_TOOL) speed/level_endpoints.tcl > $(@D)/logs/top.log 2>&1 || { tail -20 $(@D)/logs/top.log; exit 1; }
	$(PYTHON) speed/endpoint_groups.py $(@D)/top_endpoints.txt --title "tobago_ctn after the late change" > $@

# Flat timing fails by design here, so its table is kept and the groups are
# read from its endpoint report.
$(SPEED_RELEASED_DIR)/flat_groups.txt: $(ECO_TOP)/final.def $(ECO_SLICE)/final.def scripts/flat_timing.sh \
  scripts/flat_timing.tcl speed/endpoint_groups.py
	@mkdir -p $(@D)
	-@$(SPEED_RELEASED_VARS) FLAT_ENDPOINTS=1 FLAT_TIMER="$(CHECK_TIMER)" scripts/flat_timing.sh --modes func \
	  --corners "slow fast" --top-netlist $(ECO_TOP)/final.v --slice-netlist $(ECO_SLICE)/final.v \
	  --top-spef $(ECO_TOP)/final.spef --slice-spef $(ECO_SLICE)/final.spef $(@D)/flat > $(@D)/flat.txt
	@grep -q '^verdict' $(@D)/flat/reports/figures.txt
	$(PYTHON) speed/endpoint_groups.py $(@D)/flat/reports/endpoints_func_slow.txt \
	  --title "flat after the late change, slow corner" > $@

.PHONY: speed-released
speed-released: $(SPEED_RELEASED_DIR)/slice_groups.txt $(SPEED_RELEASED_DIR)/top_groups.txt \
  $(SPEED_RELEASED_DIR)/flat_groups.txt
	@cat $^ $(SPEED_RELEASED_DIR)/flat/reports/figures.txt

# ----------------------------------------------------------------------------
# Feed points of the drop analyses
# ----------------------------------------------------------------------------
SPEED_SUPPLY_POINTS := $(SPEED_TOP_DIR)/supply_sources.toml $(SPEED_SLICE_DIR)/supply_sources.toml

$(SPEED_TOP_DIR)/supply_sources.toml: $(SPEED_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_1250.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_1250) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $@ \
	  > $(SPEED_TOP_DIR)/logs/supply_bumps.log 2>&1 || { tail -20 $(SPEED_TOP_DIR)/logs/supply_bumps.log; exit 1; }

$(SPEED_SLICE_DIR)/supply_sources.toml: $(SPEED_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_1250.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_1250) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py crossings $@ \
	  > $(SPEED_TOP_DIR)/logs/supply_crossings.log 2>&1 || { tail -20 $(SPEED_TOP_DIR)/logs/supply_crossings.log; exit 1; }

# ----------------------------------------------------------------------------
# Endpoint groups of the routed levels
# ----------------------------------------------------------------------------
# Every setup endpoint within 60 ps of zero at the slow corner, by group
SPEED_ENDPOINTS := $(SPEED_SLICE_DIR)/reports/endpoint_groups.txt $(SPEED_TOP_DIR)/reports/endpoint_groups.txt

$(SPEED_ENDPOINTS): %/reports/endpoint_groups.txt: %/final.def speed/level_endpoints.tcl speed/endpoint_groups.py
	$(call layout_run,speed/level_endpoints.tcl,$*/final.odb,$*/endpoints,CORNERS=slow SPEF=$*/final.spef \
	  ENDPOINTS=$*/reports/endpoints.txt SLACK_MAX=60)
	$(PYTHON) speed/endpoint_groups.py $*/reports/endpoints.txt --title "$(notdir $*) within 60 ps" > $@
	@cat $@

.PHONY: speed-endpoints
speed-endpoints: $(SPEED_ENDPOINTS)

# ----------------------------------------------------------------------------
# Speed grade's RTL against the late change's
# ----------------------------------------------------------------------------
# Each level's netlist, synthesized from the speed grade's RTL, is proved
# against the late change's RTL. The routed netlist's own proof against the
# speed grade's RTL closes the chain.
SPEED_RTL_PROOFS := $(SPEED_DIR)/rtl_equivalence/ctn_slice_1250/reports/equivalence.txt \
  $(SPEED_DIR)/rtl_equivalence/tobago_ctn_1250/reports/equivalence.txt

$(SPEED_DIR)/rtl_equivalence/%/reports/equivalence.txt: $(BUILD_ROOT)/%/synth.v $(ECO_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	@echo "equivalence $< against the late change's RTL"
	@$(call level_env,$*) REFERENCE_RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(THREADS) $(EQUIV_TOOL) $< \
	  $(SPEED_DIR)/rtl_equivalence/$*/work

.PHONY: speed-rtl-equivalence
speed-rtl-equivalence: $(SPEED_RTL_PROOFS)

# ----------------------------------------------------------------------------
# Drop at the first placement
# ----------------------------------------------------------------------------
# Static drop of the placed top, fed from its bumps, with each macro at its
# budget at 0.8 ns and the top's own cells by area. The figures are estimates.
$(SPEED_TOP_DIR)/placed_drop.txt: $(SPEED_TOP_DIR)/8_detail_place.def speed/drop_budgets.tcl flow/drop_estimate.tcl \
  flow/supply_points.py
	@echo "estimate    $@"
	@$(STAGE_ENV) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $(@D)/placed_sources.toml \
	  > $(@D)/logs/placed_drop_points.log 2>&1 || { tail -20 $(@D)/logs/placed_drop_points.log; exit 1; }
	$(call layout_run,flow/drop_estimate.tcl,$(@D)/8_detail_place.odb,$(@D)/placed_drop_VDD,SOURCES=$(@D)/placed_sources.toml RAIL=VDD DROP_BUDGETS=speed/drop_budgets.tcl)
	$(call layout_run,flow/drop_estimate.tcl,$(@D)/8_detail_place.odb,$(@D)/placed_drop_VSS,SOURCES=$(@D)/placed_sources.toml RAIL=VSS DROP_BUDGETS=speed/drop_budgets.tcl)
	@grep -H "^load\|Percentage drop" $(@D)/logs/placed_drop_VDD.log $(@D)/logs/placed_drop_VSS.log > $@
	@cat $@

# The same estimate on release 1.0's placed top, with its loads, sets the
# method beside that release's signed-off drop.
SPEED_DROP_RELEASE := $(SPEED_DIR)/drop_release

$(SPEED_DROP_RELEASE)/placed_drop.txt: $(TOP_DIR)/8_detail_place.def speed/drop_budgets_release.tcl \
  flow/drop_estimate.tcl flow/supply_points.py
	@mkdir -p $(@D)/logs
	@echo "estimate    $@"
	@$(call level_env,tobago_ctn) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $(@D)/placed_sources.toml \
	  > $(@D)/logs/placed_drop_points.log 2>&1 || { tail -20 $(@D)/logs/placed_drop_points.log; exit 1; }
	@$(call level_env,tobago_ctn) SOURCES=$(@D)/placed_sources.toml DROP_BUDGETS=speed/drop_budgets_release.tcl \
	  RAIL=VDD STAGE_IN=$(TOP_DIR)/8_detail_place.odb STAGE_OUT=$(@D)/placed_drop_VDD $(LAYOUT_TOOL) \
	  flow/drop_estimate.tcl > $(@D)/logs/placed_drop_VDD.log 2>&1 || { tail -20 $(@D)/logs/placed_drop_VDD.log; exit 1; }
	@grep -H "^load\|Percentage drop" $(@D)/logs/placed_drop_VDD.log > $@
	@cat $@

.PHONY: speed-drop
speed-drop: $(SPEED_TOP_DIR)/placed_drop.txt $(SPEED_DROP_RELEASE)/placed_drop.txt

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The speed grade's slice through placement with its floorplan check, its
# constraints and taps before routing, and the lock and design groups of
# both configurations.
.PHONY: ci-speed
ci-speed: $(SPEED_SLICE_DIR)/reports/check_floorplan.txt
	@cat $(SPEED_SLICE_DIR)/reports/check_floorplan.txt
	$(SIGNOFF) run signoff/ctn_slice_1250.toml --early $(SPEED_SLICE_DIR)/8_detail_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_1250_early
	$(SIGNOFF) run signoff/ctn_slice_1250.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_1250
	$(SIGNOFF) run signoff/tobago_ctn_1250.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn_1250

ci: ci-speed

# ----------------------------------------------------------------------------
# Faulty inputs of the checks that the speed grade changed
# ----------------------------------------------------------------------------
# At 0.8 ns the repairs buffer scan paths with inverter pairs, which the
# floorplan check follows. It must fail on a chain with one inverter alone.
SPEED_FAULTS_DIR := $(SPEED_DIR)/faults

.PHONY: speed-faults
speed-faults: $(SPEED_SLICE_DIR)/8_detail_place.def
	@mkdir -p $(SPEED_FAULTS_DIR)
	$(PYTHON) tests/cases/scan_odd_inverter.py $< $(SPEED_FAULTS_DIR)/odd_inverter.def
	! $(call level_env,ctn_slice_1250) $(PYTHON) scripts/check_floorplan.py --level ctn_slice_1250 \
	  --def $(SPEED_FAULTS_DIR)/odd_inverter.def > $(SPEED_FAULTS_DIR)/odd_inverter.txt
	grep -q '^FAIL scan chains' $(SPEED_FAULTS_DIR)/odd_inverter.txt
	grep -q 'behind an odd number of inverters' $(SPEED_FAULTS_DIR)/odd_inverter.txt
	@echo "every changed check failed on its faulty input"

# ----------------------------------------------------------------------------
# Own checks of the speed grade's layouts
# ----------------------------------------------------------------------------
# The routed slice netlist is proved against the speed grade's RTL, and flat
# timing runs at the speed grade's periods.
SPEED_CHECKS_DIR := $(BUILD_ROOT)/checks_1250

$(SPEED_SLICE_DIR)/routed/reports/equivalence.txt: $(SPEED_SLICE_DIR)/final.def $(SPEED_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	$(call equivalence_run,$(SPEED_SLICE_DIR)/final.v,$(SPEED_SLICE_DIR)/routed/equivalence)

.PHONY: speed-checks speed-floorplans
speed-floorplans: $(SPEED_SLICE_DIR)/reports/check_floorplan.txt $(SPEED_TOP_DIR)/reports/check_floorplan.txt
	@cat $^

speed-checks: speed $(SPEED_SUPPLY_POINTS) $(SPEED_SLICE_DIR)/routed/reports/equivalence.txt speed-floorplans \
  speed-rtl-equivalence
	$(SPEED_RELEASED_VARS) $(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) \
	  CHECKS_DIR=$(SPEED_CHECKS_DIR) \
	  SLICE_NETLIST=$(SPEED_SLICE_DIR)/final.v TOP_NETLIST=$(SPEED_TOP_DIR)/final.v \
	  SLICE_DEF=$(SPEED_SLICE_DIR)/final.def TOP_DEF=$(SPEED_TOP_DIR)/final.def \
	  SLICE_CHAINS=$(SPEED_SLICE_DIR)/6_scan_stitch.chains TOP_CHAINS=$(SPEED_TOP_DIR)/6_scan_stitch.chains \
	  SLICE_LEF=$(SPEED_SLICE_DIR)/views/ctn_slice.lef SLICE_LEVEL=ctn_slice_1250 SCAN_TOP_LEVEL=tobago_ctn_1250 FOUR_STATE_RTL=$(SPEED_SRC)/rtl \
	  SOURCE_LEVELS="ctn_slice_1250 tobago_ctn_1250" \
	  FLAT_ARGS="--top-netlist $(SPEED_TOP_DIR)/final.v --slice-netlist $(SPEED_SLICE_DIR)/final.v \
	    --top-spef $(SPEED_TOP_DIR)/final.spef --slice-spef $(SPEED_SLICE_DIR)/final.spef" \
	  checks

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff-1250
signoff-1250: speed-handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k speed-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off set of the speed grade
# ----------------------------------------------------------------------------
# Release 1.0's set at the speed grade's periods, in a folder of its own. The
# sets share the cell names ctn_slice and tobago_ctn and are never loaded
# together.
SPEED_HANDOFF_DIR := $(BUILD_ROOT)/handoff_1250

$(SPEED_SLICE_DIR)/sdc/%.sdc: $(SPEED_SLICE_DIR)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(SPEED_SLICE_DIR)/final.odb,$(@D)/$*,MODE=$*)

$(SPEED_TOP_DIR)/sdc/%.sdc: $(SPEED_TOP_DIR)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(SPEED_TOP_DIR)/final.odb,$(@D)/$*,MODE=$*)

doc/slice_pins_1250.rst: $(SPEED_SLICE_DIR)/final.def signoff/ctn_slice_1250.common.toml scripts/slice_pins.py
	$(PYTHON) scripts/slice_pins.py $< signoff/ctn_slice_1250.common.toml $@ "make speed-handoff"

# $(call speed_handoff_level,LEVEL,DIR)
define speed_handoff_level
	@mkdir -p $(SPEED_HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(SPEED_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(SPEED_HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(SPEED_HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(SPEED_HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(SPEED_HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(SPEED_HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: speed-handoff
speed-handoff: speed-checks doc/slice_pins_1250.rst \
  $(foreach mode,$(SDC_MODES),$(SPEED_SLICE_DIR)/sdc/$(mode).sdc $(SPEED_TOP_DIR)/sdc/$(mode).sdc)
	@rm -rf $(SPEED_HANDOFF_DIR)
	$(call speed_handoff_level,ctn_slice,$(SPEED_SLICE_DIR))
	$(call speed_handoff_level,tobago_ctn,$(SPEED_TOP_DIR))
	cp doc/slice_pins_1250.rst $(SPEED_HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(SPEED_HANDOFF_DIR)/flat_timing
	cp $(SPEED_CHECKS_DIR)/flat/reports/*.txt $(SPEED_HANDOFF_DIR)/flat_timing/
	@echo "hand-off set of the speed grade in $(SPEED_HANDOFF_DIR)"

# M7 signal nets over each slice against its supply straps, in the span
# that the nets take and outside it
$(SPEED_TOP_DIR)/reports/m7_crossings.txt: $(SPEED_TOP_DIR)/final.def speed/m7_crossings.py
	$(PYTHON) speed/m7_crossings.py $< u_slice0 u_slice1 u_slice2 u_slice3 > $@
	@cat $@

# Cells, SLVT share and hold repair of both levels at each stage
$(SPEED_DIR)/stage_figures.txt: $(SPEED_SLICE_DIR)/final.def $(SPEED_TOP_DIR)/final.def speed/stage_figures.py \
  scripts/vt_share.py
	$(PYTHON) speed/stage_figures.py $(SPEED_SLICE_DIR) $(SPEED_TOP_DIR) > $@
	@cat $@

.PHONY: speed-reports
speed-reports: $(SPEED_DIR)/stage_figures.txt $(SPEED_TOP_DIR)/reports/m7_crossings.txt $(SPEED_ENDPOINTS) \
  $(SPEED_TOP_DIR)/placed_drop.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/ctn_slice_1250_layout.png: $(SPEED_SLICE_DIR)/final.def scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram_256x64.lef

runs/tobago_ctn_1250_layout.png: $(SPEED_TOP_DIR)/final.def $(SPEED_SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(SPEED_SLICE_DIR)/views/ctn_slice.lef

runs/tobago_ctn_1250_grid.png: $(SPEED_TOP_DIR)/final.def $(SPEED_SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --grid --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(SPEED_SLICE_DIR)/views/ctn_slice.lef

runs/ctn_slice_1250_drop.png: $(BUILD_ROOT)/signoff/ctn_slice_1250/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,ctn_slice_1250) --bin 1.5 --zoom 2

runs/tobago_ctn_1250_drop.png: $(BUILD_ROOT)/signoff/tobago_ctn_1250/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,tobago_ctn_1250) --bin 1.5 --zoom 1

.PHONY: speed-pictures speed-drop-maps
speed-pictures: runs/ctn_slice_1250_layout.png runs/tobago_ctn_1250_layout.png runs/tobago_ctn_1250_grid.png
speed-drop-maps: runs/ctn_slice_1250_drop.png runs/tobago_ctn_1250_drop.png
