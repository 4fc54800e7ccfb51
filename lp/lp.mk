# ============================================================================
# lp.mk - sources, levels and checks of the power recovery (release 1.5)
# ============================================================================

LP_DIR         := $(BUILD_ROOT)/lp
LP_SRC         := $(LP_DIR)/src
LP_BASE_SRC    := $(LP_DIR)/base_src
LP_RTL_PATCH   := lp/rtl.patch
LP_TB_PATCH    := lp/tb.patch
LP_SLICE_DIR   := $(BUILD_ROOT)/ctn_slice_lp
LP_TOP_DIR     := $(BUILD_ROOT)/tobago_ctn_lp

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The release's sources are the hold's patched copy (the late change's and
# the hold's patches) with the release's RTL and bench patches over it. The
# baseline's sources are the hold's copy with the bench patch alone, so that
# release 1.4's layouts are measured in the same window by the same bench.
LP_SOURCES := $(ECO_PATCHES) $(METAL_PATCHES) eco/design_files.py $(shell find $(ECO_COPY) -type f | sort)

# $(call lp_sources,DIR,PATCHES)
define lp_sources
	@echo "lp sources  $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(ECO_COPY) $(1)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(2); do \
	  patch -s -p1 -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(1) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) eco/design_files.py $(1) design.json designs/ctn_slice.json
	@touch $(1)/done
endef

$(LP_DIR)/src.sha: FORCE
	@mkdir -p $(LP_DIR)
	@$(STAMP) $@ $(LP_SOURCES) $(LP_RTL_PATCH) $(LP_TB_PATCH)

$(LP_DIR)/base_src.sha: FORCE
	@mkdir -p $(LP_DIR)
	@$(STAMP) $@ $(LP_SOURCES) $(LP_TB_PATCH)

$(LP_SRC)/done: $(LP_DIR)/src.sha
	$(call lp_sources,$(LP_SRC),$(LP_RTL_PATCH) $(LP_TB_PATCH))

$(LP_BASE_SRC)/done: $(LP_DIR)/base_src.sha
	$(call lp_sources,$(LP_BASE_SRC),$(LP_TB_PATCH))

LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
$(LP_RTL_FILES): $(LP_SRC)/done ;

.PHONY: lp-src lp-base-src
lp-src: $(LP_SRC)/done
lp-base-src: $(LP_BASE_SRC)/done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Release 1.0's floorplans and stages, with the release's sources and its
# own level settings.
ctn_slice_lp_TOP                := ctn_slice
ctn_slice_lp_RTL_FILES          := $(LP_RTL_FILES)
ctn_slice_lp_MACRO_LEFS         := $(ctn_slice_MACRO_LEFS)
ctn_slice_lp_MACRO_LIBS_SLOW    := $(ctn_slice_MACRO_LIBS_SLOW)
ctn_slice_lp_MACRO_LIBS_FAST    := $(ctn_slice_MACRO_LIBS_FAST)
ctn_slice_lp_MACRO_LIBS_TYPICAL := $(ctn_slice_MACRO_LIBS_TYPICAL)
ctn_slice_lp_SYNTH_LIBS         := $(ctn_slice_SYNTH_LIBS)
ctn_slice_lp_SYNTH_LEFS         := $(ctn_slice_SYNTH_LEFS)
ctn_slice_lp_CLOCK_PORTS        := $(ctn_slice_CLOCK_PORTS)
ctn_slice_lp_GDS_CELLS          := $(ctn_slice_GDS_CELLS)

LP_SLICE_VIEWS := $(LP_SLICE_DIR)/views/ctn_slice.lef $(LP_SLICE_DIR)/views/ctn_slice_slow.lib \
  $(LP_SLICE_DIR)/views/ctn_slice_typical.lib $(LP_SLICE_DIR)/views/ctn_slice_fast.lib

tobago_ctn_lp_TOP                := tobago_ctn
tobago_ctn_lp_RTL_FILES          := $(LP_RTL_FILES)
tobago_ctn_lp_MACRO_LEFS         := $(KIT)/lef/fakeram7_256x256.lef $(LP_SLICE_DIR)/views/ctn_slice.lef
tobago_ctn_lp_MACRO_LIBS_SLOW    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(LP_SLICE_DIR)/views/ctn_slice_slow.lib
tobago_ctn_lp_MACRO_LIBS_FAST    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(LP_SLICE_DIR)/views/ctn_slice_fast.lib
tobago_ctn_lp_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(LP_SLICE_DIR)/views/ctn_slice_typical.lib
tobago_ctn_lp_SYNTH_LIBS         := $(tobago_ctn_SYNTH_LIBS)
tobago_ctn_lp_SYNTH_LEFS         := $(tobago_ctn_SYNTH_LEFS)
tobago_ctn_lp_BLACK_BOXES        := ctn_slice
tobago_ctn_lp_LAYOUT_VIEWS       := $(LP_SLICE_VIEWS)
tobago_ctn_lp_LAYOUT_DEPS        := $(LP_SLICE_DIR)/views/done
tobago_ctn_lp_CLOCK_PORTS        := $(tobago_ctn_CLOCK_PORTS)
tobago_ctn_lp_GDS_CELLS          := $(KIT_GDS) $(LP_SLICE_DIR)/final.gds

$(LP_SLICE_DIR)/%: private STAGE_ENV = $(call level_env,ctn_slice_lp)
$(LP_TOP_DIR)/%:   private STAGE_ENV = $(call level_env,tobago_ctn_lp)

LP_LEVELS := ctn_slice_lp tobago_ctn_lp

# ----------------------------------------------------------------------------
# Views of the slice
# ----------------------------------------------------------------------------
# As the speed grade's and the derivative's, the views drop the slivers that
# the pin windows leave beside a pin: the first top run of sign-off marked
# eight beside the north slices' pins as end-of-line keep-outs on M5.
$(LP_SLICE_DIR)/views.sha: $(LP_SLICE_DIR)/final.def FORCE
	@$(STAMP) $@ $< $(@D)/final.spef flow/views.tcl flow/abstract.py compact/abstract_trim.py tools/flow.mk \
	  $(call COMMON_OF,ctn_slice_lp)

$(LP_SLICE_DIR)/views/done: $(LP_SLICE_DIR)/views.sha
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/ctn_slice_abstract.lef $(@D)/ctn_slice_windows.lef
	@$(PYTHON) compact/abstract_trim.py $(KIT)/lef/asap7_tech_1x_201209.lef $(@D)/ctn_slice_windows.lef \
	  $(@D)/ctn_slice.lef > $(@D)/abstract_trim.txt
	@tail -1 $(@D)/abstract_trim.txt
	touch $@

.PHONY: lp lp-place lp-tree lp-route
lp-place: $(foreach level,$(LP_LEVELS),$(BUILD_ROOT)/$(level)/8_detail_place.def)
lp-tree: $(foreach level,$(LP_LEVELS),$(BUILD_ROOT)/$(level)/10_tree_repair.def)
lp-route: $(foreach level,$(LP_LEVELS),$(BUILD_ROOT)/$(level)/12_detail_route.def)
lp: $(foreach level,$(LP_LEVELS),$(BUILD_ROOT)/$(level)/final.def $(BUILD_ROOT)/$(level)/final.gds \
  $(BUILD_ROOT)/$(level)/reports/final_figures.txt) $(LP_SLICE_DIR)/views/done $(LP_TOP_DIR)/views/done

# ----------------------------------------------------------------------------
# Macro clocks and loops by stage
# ----------------------------------------------------------------------------
# Gate places, clock arrivals at the macros and registers, the gate enables
# and the macro loops of each level at placement, after the tree repair,
# at global route and routed, each corner's hold at FF with setup at SS.
LP_PATH_STAGES := placement:8_detail_place tree:10_tree_repair global_routing:11_global_route routed:final

# $(call lp_paths_rule,STAGE,DATABASE)
define lp_paths_rule
$(BUILD_ROOT)/%/reports/lp_paths_$(1).txt: $(BUILD_ROOT)/%/$(2).def lp/paths.tcl
	$$(call layout_run,lp/paths.tcl,$$(@D)/../$(2).odb,$$(@D)/../lp_paths_$(1),CORNERS="slow fast" \
	  PATHS_STAGE=$(1) PATHS_SPEF=$$(@D)/../final.spef PATHS_OUT=$$@)
	@cat $$@
endef
$(foreach stage,$(LP_PATH_STAGES),$(eval $(call lp_paths_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

# Release 1.4's levels by the same report, routed
LP_BASE_PATHS := $(LP_DIR)/base_paths

$(LP_BASE_PATHS)/ctn_slice.txt: $(METAL_SLICE)/final.def lp/paths.tcl
	@mkdir -p $(@D)/logs
	@echo "layout      $@"
	@$(call level_env,ctn_slice) CORNERS="slow fast" PATHS_STAGE=routed PATHS_SPEF=$(METAL_SLICE)/final.spef \
	  PATHS_OUT=$@ STAGE_IN=$(METAL_SLICE)/final.odb STAGE_OUT=$(@D)/ctn_slice $(LAYOUT_TOOL) lp/paths.tcl \
	  > $(@D)/logs/ctn_slice.log 2>&1 || { tail -20 $(@D)/logs/ctn_slice.log; exit 1; }
	@cat $@

.PHONY: lp-paths
lp-paths: $(foreach level,$(LP_LEVELS),$(foreach stage,placement tree,$(BUILD_ROOT)/$(level)/reports/lp_paths_$(stage).txt))

# ----------------------------------------------------------------------------
# Gate places
# ----------------------------------------------------------------------------
# The closed flow's placement stage, then each macro's clock gate beside the
# macro's clock pin and legal placement again.
LP_PLACED := $(LP_SLICE_DIR)/8_detail_place $(LP_TOP_DIR)/8_detail_place

$(addsuffix .sha,$(LP_PLACED)): %/8_detail_place.sha: %/7_spares.def FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl flow/port_buffers.tcl lp/macro_gates.tcl $(call COMMON_OF,$(notdir $*))

$(addsuffix .def,$(LP_PLACED)): %/8_detail_place.def: %/8_detail_place.sha
	$(call layout_run,flow/detail_place.tcl,$(@D)/7_spares.odb,$(@D)/8_1_place)
	$(call layout_run,lp/macro_gates.tcl,$(@D)/8_1_place.odb,$(@D)/8_detail_place)

$(LP_BASE_PATHS)/tobago_ctn.txt: $(METAL_TOP)/final.def lp/paths.tcl
	@mkdir -p $(@D)/logs
	@echo "layout      $@"
	@$(call level_env,tobago_ctn) CORNERS="slow fast" PATHS_STAGE=routed PATHS_SPEF=$(METAL_TOP)/final.spef \
	  MACRO_LEFS="$(METAL_TOP_LEFS)" MACRO_LIBS_SLOW="$(METAL_TOP_LIBS_SLOW)" MACRO_LIBS_FAST="$(METAL_TOP_LIBS_FAST)" \
	  PATHS_OUT=$@ STAGE_IN=$(METAL_TOP)/final.odb STAGE_OUT=$(@D)/tobago_ctn $(LAYOUT_TOOL) lp/paths.tcl \
	  > $(@D)/logs/tobago_ctn.log 2>&1 || { tail -20 $(@D)/logs/tobago_ctn.log; exit 1; }
	@cat $@

METAL_TOP_LEFS      = $(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LEFS))
METAL_TOP_LIBS_SLOW = $(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LIBS_SLOW))
METAL_TOP_LIBS_FAST = $(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LIBS_FAST))

.PHONY: lp-base-paths
lp-base-paths: $(LP_BASE_PATHS)/ctn_slice.txt $(LP_BASE_PATHS)/tobago_ctn.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Each level's routed netlist is proved against the release's RTL, the top
# with the slice as a black box.
LP_PROOFS := $(LP_SLICE_DIR)/routed/reports/equivalence.txt $(LP_TOP_DIR)/routed/reports/equivalence.txt

$(LP_PROOFS): %/routed/reports/equivalence.txt: %/final.def $(LP_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	$(call equivalence_run,$*/final.v,$*/routed/equivalence)

.PHONY: lp-equivalence
lp-equivalence: $(LP_PROOFS)

# ----------------------------------------------------------------------------
# Power targets
# ----------------------------------------------------------------------------
# Sign-off's power check in the window on release 1.4's layouts and on the
# release, and the savings of each level against its target.
LP_SLICE_SAVING_MW := 11.0
LP_TOP_SAVING_MW   := 65.0
LP_POWER_REPORT    := $(LP_DIR)/power_targets.txt

LP_SIGNOFF_DIR := $(BUILD_ROOT)/signoff

.PHONY: lp-power lp-power-faults lp-baseline
lp-baseline: lp-base-src
	$(SIGNOFF) run signoff/ctn_slice_lp_base.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tobago_ctn_lp_base.toml --only power -j $(SIGNOFF_JOBS)

lp-power:
	$(PYTHON) lp/power_targets.py --out $(LP_POWER_REPORT) \
	  --level ctn_slice $(LP_SIGNOFF_DIR)/ctn_slice_lp_base $(LP_SIGNOFF_DIR)/ctn_slice_lp $(LP_SLICE_SAVING_MW) \
	  --level tobago_ctn $(LP_SIGNOFF_DIR)/tobago_ctn_lp_base $(LP_SIGNOFF_DIR)/tobago_ctn_lp $(LP_TOP_SAVING_MW)

# The check fails on a release whose power has risen by the margin of its
# target, on one whose cells draw more than the baseline's, and on a report
# without the macros' part.
LP_POWER_FAULTS := $(LP_DIR)/power_faults

lp-power-faults:
	@rm -rf $(LP_POWER_FAULTS) && mkdir -p $(LP_POWER_FAULTS)
	$(PYTHON) tests/cases/power_report_fault.py $(LP_SIGNOFF_DIR)/ctn_slice_lp $(LP_POWER_FAULTS)/total total 1.5
	! $(PYTHON) lp/power_targets.py --out $(LP_POWER_FAULTS)/total.txt \
	  --level ctn_slice $(LP_SIGNOFF_DIR)/ctn_slice_lp_base $(LP_POWER_FAULTS)/total $(LP_SLICE_SAVING_MW) > /dev/null
	grep "^FAIL ctn_slice: total power saving .* is below 11.0 mW" $(LP_POWER_FAULTS)/total.txt
	$(PYTHON) tests/cases/power_report_fault.py $(LP_SIGNOFF_DIR)/ctn_slice_lp $(LP_POWER_FAULTS)/cells cells 0.5
	! $(PYTHON) lp/power_targets.py --out $(LP_POWER_FAULTS)/cells.txt \
	  --level ctn_slice $(LP_SIGNOFF_DIR)/ctn_slice_lp_base $(LP_POWER_FAULTS)/cells $(LP_SLICE_SAVING_MW) > /dev/null
	grep "^FAIL ctn_slice: cell power .* is above the baseline's" $(LP_POWER_FAULTS)/cells.txt
	$(PYTHON) tests/cases/power_report_fault.py $(LP_SIGNOFF_DIR)/ctn_slice_lp $(LP_POWER_FAULTS)/lost lost 0
	! $(PYTHON) lp/power_targets.py --out $(LP_POWER_FAULTS)/lost.txt \
	  --level ctn_slice $(LP_SIGNOFF_DIR)/ctn_slice_lp_base $(LP_POWER_FAULTS)/lost $(LP_SLICE_SAVING_MW) > /dev/null
	grep "^FAIL cannot check: .* has no figure macro_power_mw" $(LP_POWER_FAULTS)/lost.txt
	@echo "the power check failed on each faulty report"

# ----------------------------------------------------------------------------
# Own checks of the release's layouts
# ----------------------------------------------------------------------------
# Scan chains, four-state runs on RTL and netlists, flat timing, SLVT share,
# channels and feed points, by the closed flow's checks.
LP_CHECKS_DIR := $(BUILD_ROOT)/checks_lp

.PHONY: lp-checks lp-floorplans
lp-floorplans: $(LP_SLICE_DIR)/reports/check_floorplan.txt $(LP_TOP_DIR)/reports/check_floorplan.txt
	@cat $^

lp-checks: lp lp-equivalence lp-bench lp-clock-watch-rtl lp-clock-watch-netlist lp-clock-watch-ungated \
  lp-clock-watch-faults lp-clock-watch-cases lp-late-load-faults lp-sim-report-faults lp-floorplans $(SUPPLY_POINTS)
	$(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) CHECKS_DIR=$(LP_CHECKS_DIR) \
	  SLICE_NETLIST=$(LP_SLICE_DIR)/final.v TOP_NETLIST=$(LP_TOP_DIR)/final.v \
	  SLICE_DEF=$(LP_SLICE_DIR)/final.def TOP_DEF=$(LP_TOP_DIR)/final.def \
	  SLICE_CHAINS=$(LP_SLICE_DIR)/6_scan_stitch.chains TOP_CHAINS=$(LP_TOP_DIR)/6_scan_stitch.chains \
	  SLICE_LEF=$(LP_SLICE_DIR)/views/ctn_slice.lef SCAN_SLICE_LEVEL=ctn_slice_lp SCAN_TOP_LEVEL=tobago_ctn_lp \
	  FOUR_STATE_RTL=$(LP_SRC)/rtl \
	  FLAT_ARGS="--top-netlist $(LP_TOP_DIR)/final.v --slice-netlist $(LP_SLICE_DIR)/final.v \
	    --top-spef $(LP_TOP_DIR)/final.spef --slice-spef $(LP_SLICE_DIR)/final.spef" \
	  checks

# ----------------------------------------------------------------------------
# Sign-off of the release
# ----------------------------------------------------------------------------
# The window's runs of both levels, the whole runs' power, the baseline in
# the same window and the savings against their targets. Each slice run
# comes before the top run that counts its power, and the three chains run
# side by side.
.PHONY: signoff-lp signoff-lp-runs signoff-lp-window signoff-lp-whole
signoff-lp-window:
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice_lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

signoff-lp-whole:
	$(SIGNOFF) run signoff/ctn_slice_lp_run.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tobago_ctn_lp_run.toml --only power -j $(SIGNOFF_JOBS)

# The check of the savings and its faulty reports read the runs, and the
# mutants of the release's lines, which take the longest, run last.
signoff-lp-runs:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-lp-window signoff-lp-whole lp-baseline || status=1; \
	$(MAKE) --no-print-directory lp-power || status=1; \
	$(MAKE) --no-print-directory lp-power-faults || status=1; \
	$(MAKE) --no-print-directory -k lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-patch-mutants || status=1; \
	exit $$status

signoff-lp: lp-handoff
	$(MAKE) --no-print-directory signoff-lp-runs

# ----------------------------------------------------------------------------
# Hand-off set of the release
# ----------------------------------------------------------------------------
# Release 1.0's set with the release's layouts, in a folder of its own. The
# sets share the cell names ctn_slice and tobago_ctn and are never loaded
# together. The slice's pins and budgets are release 1.0's.
LP_HANDOFF_DIR := $(BUILD_ROOT)/handoff_lp

$(LP_SLICE_DIR)/sdc/%.sdc: $(LP_SLICE_DIR)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(LP_SLICE_DIR)/final.odb,$(@D)/$*,MODE=$*)

$(LP_TOP_DIR)/sdc/%.sdc: $(LP_TOP_DIR)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(LP_TOP_DIR)/final.odb,$(@D)/$*,MODE=$*)

# $(call lp_handoff_level,LEVEL,DIR)
define lp_handoff_level
	@mkdir -p $(LP_HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(LP_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(LP_HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(LP_HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(LP_HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(LP_HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(LP_HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: lp-handoff
lp-handoff: lp-checks $(LP_TOP_DIR)/views/done doc/slice_pins.rst \
  $(foreach mode,$(SDC_MODES),$(LP_SLICE_DIR)/sdc/$(mode).sdc $(LP_TOP_DIR)/sdc/$(mode).sdc)
	@rm -rf $(LP_HANDOFF_DIR)
	$(call lp_handoff_level,ctn_slice,$(LP_SLICE_DIR))
	$(call lp_handoff_level,tobago_ctn,$(LP_TOP_DIR))
	cp doc/slice_pins.rst $(LP_HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(LP_HANDOFF_DIR)/flat_timing
	cp $(LP_CHECKS_DIR)/flat/reports/*.txt $(LP_HANDOFF_DIR)/flat_timing/
	@echo "hand-off set of the power recovery in $(LP_HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The lock and design of both configurations, and the patched benches on
# the release's RTL.
.PHONY: ci-lp
ci-lp: lp-src lp-bench lp-clock-watch-rtl
	$(SIGNOFF) run signoff/ctn_slice_lp.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_lp
	$(SIGNOFF) run signoff/tobago_ctn_lp.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn_lp

ci: ci-lp

# ----------------------------------------------------------------------------
# Floorplans
# ----------------------------------------------------------------------------
# Each level keeps release 1.0's limits, so the check reads those.
LP_FLOORPLANS := $(LP_SLICE_DIR)/reports/check_floorplan.txt $(LP_TOP_DIR)/reports/check_floorplan.txt

$(LP_FLOORPLANS): %/reports/check_floorplan.txt: %/8_detail_place.def scripts/check_floorplan.py flow/settings.py \
  flow/levels/ctn_slice_lp.tcl flow/levels/tobago_ctn_lp.tcl
	@echo "floorplan   $<"
	@$(STAGE_ENV) $(PYTHON) scripts/check_floorplan.py --level $(notdir $*) --def $< \
	  --limits signoff/$(subst _lp,,$(notdir $*)).limits.toml > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# The same report on the wires that sign-off extracted, at SS and FF
# $(call lp_signoff_paths,OUT,LEVEL,DIR,CONFIG[,MORE_ENV])
define lp_signoff_paths
	@mkdir -p $(dir $(1))logs
	@echo "layout      $(1)"
	@$(call level_env,$(2)) $(5) CORNERS="slow fast" PATHS_STAGE=signoff \
	  PATHS_SPEF_SLOW=$(BUILD_ROOT)/signoff/$(4)/parasitics/SS.spef PATHS_SPEF_FAST=$(BUILD_ROOT)/signoff/$(4)/parasitics/FF.spef \
	  PATHS_OUT=$(1) STAGE_IN=$(3)/final.odb STAGE_OUT=$(basename $(1)) $(LAYOUT_TOOL) lp/paths.tcl \
	  > $(dir $(1))logs/$(notdir $(basename $(1))).log 2>&1 || { tail -20 $(dir $(1))logs/$(notdir $(basename $(1))).log; exit 1; }
	@cat $(1)
endef

.PHONY: lp-signoff-paths
lp-signoff-paths:
	$(call lp_signoff_paths,$(LP_SLICE_DIR)/reports/lp_paths_signoff.txt,ctn_slice_lp,$(LP_SLICE_DIR),ctn_slice_lp)
	$(call lp_signoff_paths,$(LP_TOP_DIR)/reports/lp_paths_signoff.txt,tobago_ctn_lp,$(LP_TOP_DIR),tobago_ctn_lp)
	$(call lp_signoff_paths,$(LP_BASE_PATHS)/ctn_slice_signoff.txt,ctn_slice,$(METAL_SLICE),ctn_slice_metal)
	$(call lp_signoff_paths,$(LP_BASE_PATHS)/tobago_ctn_signoff.txt,tobago_ctn,$(METAL_TOP),tobago_ctn_metal,\
	  MACRO_LEFS="$(METAL_TOP_LEFS)" MACRO_LIBS_SLOW="$(METAL_TOP_LIBS_SLOW)" MACRO_LIBS_FAST="$(METAL_TOP_LIBS_FAST)")

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
include tools/lp_flow.mk

$(LP_SLICE_DIR)/9_clock_tree.sha: $(LP_SLICE_DIR)/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/clock_tree.tcl tools/flow.mk tools/lp_flow.mk $(call COMMON_OF,ctn_slice_lp)

$(LP_SLICE_DIR)/9_clock_tree.def: $(LP_SLICE_DIR)/9_clock_tree.sha
	$(call layout_run,flow/clock_tree.tcl,$(@D)/8_detail_place.odb,$(@D)/9_clock_tree,TREE_ARGS="$(LP_SLICE_TREE_ARGS)")

$(LP_TOP_DIR)/9_clock_tree.sha: $(LP_TOP_DIR)/8_detail_place.def FORCE
	@$(STAMP) $@ $< flow/clock_tree.tcl tools/flow.mk tools/lp_flow.mk $(call COMMON_OF,tobago_ctn_lp)

$(LP_TOP_DIR)/9_clock_tree.def: $(LP_TOP_DIR)/9_clock_tree.sha
	$(call layout_run,flow/clock_tree.tcl,$(@D)/8_detail_place.odb,$(@D)/9_clock_tree,TREE_ARGS="$(LP_TOP_TREE_ARGS)")

# Release 1.4's placement and tree are release 1.0's, whose databases are
# read as they stand.
# $(call lp_base_stage_paths,LEVEL,STAGE,DATABASE[,MORE_ENV])
define lp_base_stage_paths
	@mkdir -p $(LP_BASE_PATHS)/logs
	@echo "layout      $(LP_BASE_PATHS)/$(1)_$(2).txt"
	@test -f $(BUILD_ROOT)/$(1)/$(3).odb || { echo "$(BUILD_ROOT)/$(1)/$(3).odb is missing"; exit 1; }
	@$(call level_env,$(1)) $(4) CORNERS="slow fast" PATHS_STAGE=$(2) PATHS_OUT=$(LP_BASE_PATHS)/$(1)_$(2).txt \
	  STAGE_IN=$(BUILD_ROOT)/$(1)/$(3).odb STAGE_OUT=$(LP_BASE_PATHS)/$(1)_$(2) $(LAYOUT_TOOL) lp/paths.tcl \
	  > $(LP_BASE_PATHS)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(LP_BASE_PATHS)/logs/$(1)_$(2).log; exit 1; }
	@cat $(LP_BASE_PATHS)/$(1)_$(2).txt
endef

.PHONY: lp-base-stage-paths
lp-base-stage-paths:
	$(call lp_base_stage_paths,ctn_slice,placement,8_detail_place)
	$(call lp_base_stage_paths,ctn_slice,tree,10_tree_repair)
	$(call lp_base_stage_paths,tobago_ctn,placement,8_detail_place)
	$(call lp_base_stage_paths,tobago_ctn,tree,10_tree_repair)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/ctn_slice_lp_gates.png: $(LP_SLICE_DIR)/final.def lp/gate_picture.py
	$(PYTHON) lp/gate_picture.py $< $@ --lef $(KIT)/lef/fakeram_256x64.lef

runs/tobago_ctn_lp_gates.png: $(LP_TOP_DIR)/final.def $(LP_SLICE_DIR)/views/done lp/gate_picture.py
	$(PYTHON) lp/gate_picture.py $< $@ --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(LP_SLICE_DIR)/views/ctn_slice.lef

.PHONY: lp-pictures
lp-pictures: runs/ctn_slice_lp_gates.png runs/tobago_ctn_lp_gates.png

# ----------------------------------------------------------------------------
# Benches on the release's RTL
# ----------------------------------------------------------------------------
# Every run of the design's top bench and of the slice bench, judged as
# tb/run.sh judges them: exit status 0, no BENCH FAIL, and BENCH PASS as the
# last line of the bench's own. A run whose log holds a failure report of
# the simulator fails too, whatever its exit code.
include tools/lp_bench.mk

LP_BENCH_DIR   := $(LP_DIR)/bench
LP_SLICE_TESTS := access running reset vectors

# $(call lp_judge,LOG)
define lp_judge
test "$$(cat $(1).status)" = 0 && ! grep -q 'BENCH FAIL' $(1) && $(SIM_ERRORS) $(1) > /dev/null \
  && test "$$(grep -v '^\[' $(1) | tail -n 1)" = "BENCH PASS" || { echo "FAIL $(1)"; tail -5 $(1); exit 1; }
endef

.PHONY: lp-bench
lp-bench: $(LP_SRC)/done
	@rm -rf $(LP_BENCH_DIR) && mkdir -p $(LP_BENCH_DIR)
	@sed 's|^|$(LP_SRC)/|' $(LP_SRC)/tb/tobago_ctn_tb.f > $(LP_BENCH_DIR)/top.f
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LP_SRC)/designs/ctn_slice.json"))["files"]))'; \
	   echo tb/models/fakeram_256x64.v; echo tb/models/asap7_cells.v; echo tb/ctn_slice_tb.sv; } \
	  | sed 's|^$(LP_SRC)/||; s|^|$(LP_SRC)/|' > $(LP_BENCH_DIR)/slice.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LP_SRC)/design.json"))["bench"]["plusargs"]))' \
	  > $(LP_BENCH_DIR)/top_runs.txt
	@while read -r plusargs; do \
	  test=$${plusargs%% *}; test=$${test#+test=}; log=$(LP_BENCH_DIR)/top_$$test.log; \
	  CHECK_THREADS=$(CHECK_THREADS) FOUR_STATE_SIM='$(FOUR_STATE_SIM)' CHECK_SIM_ARGS='$(CHECK_SIM_ARGS)' $(LP_SIM) $(LP_BENCH_DIR)/top.f tobago_ctn_tb $$log \
	    -DCASES_DIR='"$(LP_SRC)/tests/cases"' $$plusargs; \
	  $(call lp_judge,$$log); echo "PASS top bench $$plusargs"; \
	done < $(LP_BENCH_DIR)/top_runs.txt
	@for test in $(LP_SLICE_TESTS); do \
	  log=$(LP_BENCH_DIR)/slice_$$test.log; \
	  CHECK_THREADS=$(CHECK_THREADS) FOUR_STATE_SIM='$(FOUR_STATE_SIM)' CHECK_SIM_ARGS='$(CHECK_SIM_ARGS)' $(LP_SIM) $(LP_BENCH_DIR)/slice.f ctn_slice_tb $$log \
	    -DCASES_DIR='"$(LP_SRC)/tests/cases"' +test=$$test; \
	  $(call lp_judge,$$log); echo "PASS slice bench $$test"; \
	done

# ----------------------------------------------------------------------------
# Macro clock watch, late loads and mutants
# ----------------------------------------------------------------------------
include tools/lp_watch.mk
include lp/bench.mk
include lp/faults.mk

# The mutants' benches run in the four-state simulator, which compiles each
# in seconds, where a two-state build took four minutes a mutant.
lp-patch-mutants: LP_BENCH_HOOK := $(LP_MUTANT_HOOK)
lp-patch-mutants: LP_ASSERT_TEXT := $(LP_MUTANT_ASSERT_TEXT)

# The baseline and the ungated watch read release 1.4's layouts and views.
lp-baseline: metal
lp-clock-watch-ungated: $(METAL_SLICE)/final.def $(METAL_TOP)/final.def
