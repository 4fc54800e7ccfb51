# ============================================================================
# rf.mk - sources, levels and checks of the register-file derivative
# ============================================================================

RF_DIR       := $(BUILD_ROOT)/rf
RF_SRC       := $(RF_DIR)/src
RF_RTL       := $(sort $(wildcard rf/rtl/*.sv))
RF_SLICE_DIR := $(BUILD_ROOT)/ctn_slice_rf
RF_TOP_DIR   := $(BUILD_ROOT)/tobago_ctn_rf

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The late change's sources in a copy of their own, with the derivative's
# RTL files over them. The design files name the register-file wrapper and
# macro, then the copy.
$(RF_DIR)/src.sha: FORCE
	@mkdir -p $(RF_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) $(RF_RTL) eco/design_files.py rf/design_memories.py \
	  $(shell find $(ECO_COPY) -type f | sort)

$(RF_SRC)/done: $(RF_DIR)/src.sha
	@echo "rf sources  $(RF_SRC)"
	@rm -rf $(RF_SRC) && mkdir -p $(RF_SRC)
	@cp -r $(ECO_COPY) $(RF_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(RF_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cp $(RF_RTL) $(RF_SRC)/rtl/
	@rm $(RF_SRC)/rtl/sram_256x64.sv
	@cd $(RF_SRC) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) rf/design_memories.py $(RF_SRC) design.json designs/ctn_slice.json
	@$(PYTHON) eco/design_files.py $(RF_SRC) design.json designs/ctn_slice.json
	@touch $@

RF_RTL_FILES := $(addprefix $(RF_SRC)/,$(subst rtl/sram_256x64.sv,rtl/regfile_128x64.sv,$(RTL_FILES)))
$(RF_RTL_FILES): $(RF_SRC)/done ;

.PHONY: rf-src
rf-src: $(RF_SRC)/done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
RF_MACRO := fakeregfile_128x64

ctn_slice_rf_TOP                := ctn_slice
ctn_slice_rf_RTL_FILES          := $(RF_RTL_FILES)
ctn_slice_rf_MACRO_LEFS         := $(KIT)/lef/$(RF_MACRO).lef
ctn_slice_rf_MACRO_LIBS_SLOW    := $(KIT)/lib/NLDM/$(RF_MACRO).lib
ctn_slice_rf_MACRO_LIBS_FAST    := $(KIT)/lib/NLDM/$(RF_MACRO).lib
ctn_slice_rf_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/$(RF_MACRO).lib
ctn_slice_rf_SYNTH_LIBS         := $(KIT)/lib/NLDM/$(RF_MACRO).lib
ctn_slice_rf_SYNTH_LEFS         := $(KIT)/lef/$(RF_MACRO).lef
ctn_slice_rf_CLOCK_PORTS        := $(ctn_slice_CLOCK_PORTS)
ctn_slice_rf_GDS_CELLS          := $(ctn_slice_GDS_CELLS)

RF_SLICE_VIEWS := $(RF_SLICE_DIR)/views/ctn_slice.lef $(RF_SLICE_DIR)/views/ctn_slice_slow.lib \
  $(RF_SLICE_DIR)/views/ctn_slice_typical.lib $(RF_SLICE_DIR)/views/ctn_slice_fast.lib

tobago_ctn_rf_TOP                := tobago_ctn
tobago_ctn_rf_RTL_FILES          := $(RF_RTL_FILES)
tobago_ctn_rf_MACRO_LEFS         := $(KIT)/lef/fakeram7_256x256.lef $(RF_SLICE_DIR)/views/ctn_slice.lef
tobago_ctn_rf_MACRO_LIBS_SLOW    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(RF_SLICE_DIR)/views/ctn_slice_slow.lib
tobago_ctn_rf_MACRO_LIBS_FAST    := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(RF_SLICE_DIR)/views/ctn_slice_fast.lib
tobago_ctn_rf_MACRO_LIBS_TYPICAL := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(RF_SLICE_DIR)/views/ctn_slice_typical.lib
tobago_ctn_rf_SYNTH_LIBS         := $(tobago_ctn_SYNTH_LIBS)
tobago_ctn_rf_SYNTH_LEFS         := $(tobago_ctn_SYNTH_LEFS)
tobago_ctn_rf_BLACK_BOXES        := ctn_slice
tobago_ctn_rf_LAYOUT_VIEWS       := $(RF_SLICE_VIEWS)
tobago_ctn_rf_LAYOUT_DEPS        := $(RF_SLICE_DIR)/views/done
tobago_ctn_rf_CLOCK_PORTS        := $(tobago_ctn_CLOCK_PORTS)
tobago_ctn_rf_GDS_CELLS          := $(KIT_GDS) $(RF_SLICE_DIR)/final.gds

$(RF_SLICE_DIR)/%: private STAGE_ENV = $(call level_env,ctn_slice_rf)
$(RF_TOP_DIR)/%:   private STAGE_ENV = $(call level_env,tobago_ctn_rf)

include tools/rf.mk
include rf/bench.mk

RF_LEVELS := ctn_slice_rf tobago_ctn_rf

# ----------------------------------------------------------------------------
# Derived floorplan of the top
# ----------------------------------------------------------------------------
# The top's settings are written from a template by the derivation script
# and committed. The spine keeps release 1.0's height and cells, and the
# check writes the settings again and compares.
RF_DERIVE := $(PYTHON) compact/derive_top.py --template rf/tobago_ctn_rf.tcl.in \
  --slice-level ctn_slice_rf --top-limits signoff/tobago_ctn_rf.limits.toml --spine release

.PHONY: rf-derive rf-derive-check
rf-derive:
	$(RF_DERIVE) --out flow/levels/tobago_ctn_rf.tcl

rf-derive-check:
	@mkdir -p $(RF_TOP_DIR)
	@$(RF_DERIVE) --out $(RF_TOP_DIR)/derived_level.tcl > $(RF_TOP_DIR)/derived_level.txt
	@cmp -s $(RF_TOP_DIR)/derived_level.tcl flow/levels/tobago_ctn_rf.tcl \
	  && echo "PASS flow/levels/tobago_ctn_rf.tcl is the derivation's output" \
	  || { echo "FAIL flow/levels/tobago_ctn_rf.tcl differs from the derivation (make rf-derive)"; exit 1; }

# ----------------------------------------------------------------------------
# Views of the slice
# ----------------------------------------------------------------------------
# As the other derivatives', the views drop the slivers that the pin
# windows leave beside a pin.
$(RF_SLICE_DIR)/views.sha: $(RF_SLICE_DIR)/final.def FORCE
	@$(STAMP) $@ $< $(@D)/final.spef flow/views.tcl flow/abstract.py compact/abstract_trim.py tools/flow.mk \
	  $(call COMMON_OF,ctn_slice_rf)

$(RF_SLICE_DIR)/views/done: $(RF_SLICE_DIR)/views.sha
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
# Layouts
# ----------------------------------------------------------------------------
.PHONY: rf rf-synth rf-place rf-route
rf-synth: $(foreach level,$(RF_LEVELS),$(BUILD_ROOT)/$(level)/synth.v)
rf-place: $(foreach level,$(RF_LEVELS),$(BUILD_ROOT)/$(level)/8_detail_place.def)
rf-route: $(foreach level,$(RF_LEVELS),$(BUILD_ROOT)/$(level)/12_detail_route.def)
rf: $(foreach level,$(RF_LEVELS),$(BUILD_ROOT)/$(level)/final.def $(BUILD_ROOT)/$(level)/final.gds \
  $(BUILD_ROOT)/$(level)/reports/final_figures.txt) $(RF_SLICE_DIR)/views/done $(RF_TOP_DIR)/views/done

# ----------------------------------------------------------------------------
# Route repair of the slice
# ----------------------------------------------------------------------------
# The router leaves a few markers at the register files' pins. The marked
# nets are routed again after fill, and the final views are written from
# that database.
$(RF_SLICE_DIR)/13_1_repair.sha: $(RF_SLICE_DIR)/13_fill.def FORCE
	@$(STAMP) $@ $< compact/route_repair.tcl $(call COMMON_OF,ctn_slice_rf)

$(RF_SLICE_DIR)/13_1_repair.def: $(RF_SLICE_DIR)/13_1_repair.sha
	$(call layout_run,compact/route_repair.tcl,$(@D)/13_fill.odb,$(@D)/13_1_repair,CORNERS="slow fast")

$(RF_SLICE_DIR)/final.sha: $(RF_SLICE_DIR)/13_1_repair.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(call COMMON_OF,ctn_slice_rf)

$(RF_SLICE_DIR)/final.def: $(RF_SLICE_DIR)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/13_1_repair.odb,$(@D)/final)

# ----------------------------------------------------------------------------
# Feed points of the drop analyses
# ----------------------------------------------------------------------------
RF_SUPPLY_POINTS := $(RF_TOP_DIR)/supply_sources.toml $(RF_SLICE_DIR)/supply_sources.toml

$(RF_TOP_DIR)/supply_sources.toml: $(RF_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_rf.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_rf) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py bumps $@ \
	  > $(RF_TOP_DIR)/logs/supply_bumps.log 2>&1 || { tail -20 $(RF_TOP_DIR)/logs/supply_bumps.log; exit 1; }

$(RF_SLICE_DIR)/supply_sources.toml: $(RF_TOP_DIR)/final.def flow/supply_points.py flow/levels/tobago_ctn_rf.tcl
	@echo "supply      $@"
	@$(call level_env,tobago_ctn_rf) STAGE_IN=$< $(ODB_PYTHON) flow/supply_points.py crossings $@ \
	  > $(RF_TOP_DIR)/logs/supply_crossings.log 2>&1 || { tail -20 $(RF_TOP_DIR)/logs/supply_crossings.log; exit 1; }

# The committed copies in signoff/ are written from these by make rf-sources.
.PHONY: rf-sources
rf-sources: $(RF_SUPPLY_POINTS)
	cp $(RF_SLICE_DIR)/supply_sources.toml signoff/ctn_slice_rf.sources.toml
	cp $(RF_TOP_DIR)/supply_sources.toml signoff/tobago_ctn_rf.sources.toml

# ----------------------------------------------------------------------------
# Trial of the pin gaps
# ----------------------------------------------------------------------------
# The slice at the planned gaps and joins, through detailed routing, beside
# the chosen row: nets and tracks of each gap, the congestion map from the
# first global route's guides, and the read select's placed timing.
RF_TRIAL_DIR := $(RF_DIR)/trial
RF_TRIAL_LEVELS := ctn_slice_rf_trial ctn_slice_rf

$(foreach name,TOP RTL_FILES MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL SYNTH_LIBS SYNTH_LEFS \
  CLOCK_PORTS GDS_CELLS,$(eval ctn_slice_rf_trial_$(name) := $(ctn_slice_rf_$(name))))
$(BUILD_ROOT)/ctn_slice_rf_trial/%: private STAGE_ENV = $(call level_env,ctn_slice_rf_trial)

$(RF_TRIAL_DIR)/%.guide: $(BUILD_ROOT)/%/11_global_route.def compact/write_guides.tcl
	@mkdir -p $(@D)/logs
	$(call layout_run,compact/write_guides.tcl,$(BUILD_ROOT)/$*/11_global_route.odb,$(@D)/$*,LEVEL=$*)

$(RF_TRIAL_DIR)/%_gaps.txt: $(RF_TRIAL_DIR)/%.guide rf/gap_tracks.py flow/levels/%.tcl
	PYTHONPATH=flow $(PYTHON) rf/gap_tracks.py --def $(BUILD_ROOT)/$*/11_global_route.def --guide $< --level $* --out $@

$(RF_TRIAL_DIR)/%_congestion.txt: $(RF_TRIAL_DIR)/%.guide scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --guide $< --def $(BUILD_ROOT)/$*/11_global_route.def \
	  $(@D)/$*_congestion.png --summary $@

$(RF_TRIAL_DIR)/%_read_select.txt: $(BUILD_ROOT)/%/8_detail_place.def rf/read_select.tcl
	@mkdir -p $(@D)/logs
	$(call layout_run,rf/read_select.tcl,$(BUILD_ROOT)/$*/8_detail_place.odb,$(@D)/$*_read_select,LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* REPORT=$@)

$(RF_TRIAL_DIR)/%_markers.txt: $(BUILD_ROOT)/%/12_detail_route.def
	@mkdir -p $(@D)
	@{ grep -h "Overflow of the first routes\|Tightest area" $(BUILD_ROOT)/$*/logs/11_1_func.log; \
	   grep -h "Violations left\|violations are left" $(BUILD_ROOT)/$*/logs/12_detail_route.log; \
	   echo "markers after detailed routing: $$(grep -c 'violation type' $(BUILD_ROOT)/$*/reports/detail_route_drc.rpt)"; } > $@
	@cat $@

.PHONY: rf-trial
rf-trial: $(foreach level,$(RF_TRIAL_LEVELS),$(RF_TRIAL_DIR)/$(level)_gaps.txt $(RF_TRIAL_DIR)/$(level)_congestion.txt \
  $(RF_TRIAL_DIR)/$(level)_read_select.txt $(RF_TRIAL_DIR)/$(level)_markers.txt \
  $(BUILD_ROOT)/$(level)/reports/place_figures.txt)
	@cat $(foreach level,$(RF_TRIAL_LEVELS),$(RF_TRIAL_DIR)/$(level)_gaps.txt $(RF_TRIAL_DIR)/$(level)_markers.txt)

# ----------------------------------------------------------------------------
# Top netlist against the late change's RTL
# ----------------------------------------------------------------------------
# The top's register set is the release's, so its netlist, synthesized from
# the derivative's sources with the slice as a black box, is proved against
# the late change's RTL. The slice is judged by sign-off's equivalence with
# its own RTL and by the benches.
RF_RTL_PROOF := $(RF_DIR)/rtl_equivalence/tobago_ctn_rf/reports/equivalence.txt

$(RF_RTL_PROOF): $(RF_TOP_DIR)/synth.v $(ECO_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	@echo "equivalence $< against the late change's RTL"
	@$(call level_env,tobago_ctn_rf) REFERENCE_RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(THREADS) $(EQUIV_TOOL) $< \
	  $(RF_DIR)/rtl_equivalence/tobago_ctn_rf/work

.PHONY: rf-rtl-equivalence
rf-rtl-equivalence: $(RF_RTL_PROOF)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The derivative's slice through placement with its floorplan check, its
# constraints and taps before routing, the lock and design groups of both
# configurations, and every run of its benches on its RTL with the benches'
# faults (rf/bench.mk).
.PHONY: ci-rf
ci-rf: $(RF_SLICE_DIR)/reports/check_floorplan.txt rf-derive-check rf-bench-faults
	@cat $(RF_SLICE_DIR)/reports/check_floorplan.txt
	$(SIGNOFF) run signoff/ctn_slice_rf.toml --early $(RF_SLICE_DIR)/8_detail_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_rf_early
	$(SIGNOFF) run signoff/ctn_slice_rf.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_rf
	$(SIGNOFF) run signoff/tobago_ctn_rf.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn_rf

ci: ci-rf

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The slice is signed off before its top, whose level check reads the
# slice's report.
.PHONY: signoff-rf
signoff-rf: rf-handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice_rf.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_rf.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k rf-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off set of the derivative
# ----------------------------------------------------------------------------
# Release 1.0's set for the register-file slices, in a folder of its own.
# The sets share the cell names ctn_slice and tobago_ctn and are never
# loaded together.
RF_HANDOFF_DIR := $(BUILD_ROOT)/handoff_rf

$(RF_SLICE_DIR)/sdc/%.sdc: $(RF_SLICE_DIR)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(RF_SLICE_DIR)/final.odb,$(@D)/$*,MODE=$*)

$(RF_TOP_DIR)/sdc/%.sdc: $(RF_TOP_DIR)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(RF_TOP_DIR)/final.odb,$(@D)/$*,MODE=$*)

doc/slice_pins_rf.rst: $(RF_SLICE_DIR)/final.def signoff/ctn_slice_rf.common.toml scripts/slice_pins.py
	$(PYTHON) scripts/slice_pins.py $< signoff/ctn_slice_rf.common.toml $@ "make rf-handoff"

# $(call rf_handoff_level,LEVEL,DIR)
define rf_handoff_level
	@mkdir -p $(RF_HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(RF_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(RF_HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(RF_HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(RF_HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(RF_HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(RF_HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: rf-handoff
rf-handoff: rf-checks rf-rtl-equivalence doc/slice_pins_rf.rst \
  $(foreach mode,$(SDC_MODES),$(RF_SLICE_DIR)/sdc/$(mode).sdc $(RF_TOP_DIR)/sdc/$(mode).sdc)
	@rm -rf $(RF_HANDOFF_DIR)
	$(call rf_handoff_level,ctn_slice,$(RF_SLICE_DIR))
	$(call rf_handoff_level,tobago_ctn,$(RF_TOP_DIR))
	cp doc/slice_pins_rf.rst $(RF_HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(RF_HANDOFF_DIR)/flat_timing
	cp $(RF_CHECKS_DIR)/flat/reports/*.txt $(RF_HANDOFF_DIR)/flat_timing/
	@echo "hand-off set of the register-file derivative in $(RF_HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/ctn_slice_rf_layout.png: $(RF_SLICE_DIR)/final.def scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/$(RF_MACRO).lef

runs/tobago_ctn_rf_layout.png: $(RF_TOP_DIR)/final.def $(RF_SLICE_DIR)/views/done scripts/layout_picture.py
	$(PICTURE) $< $@ --lef $(KIT)/lef/fakeram7_256x256.lef --lef $(RF_SLICE_DIR)/views/ctn_slice.lef

runs/ctn_slice_rf_congestion.png: $(RF_TRIAL_DIR)/ctn_slice_rf_congestion.txt
	cp $(RF_TRIAL_DIR)/ctn_slice_rf_congestion.png $@

runs/ctn_slice_rf_trial_congestion.png: $(RF_TRIAL_DIR)/ctn_slice_rf_trial_congestion.txt
	cp $(RF_TRIAL_DIR)/ctn_slice_rf_trial_congestion.png $@

runs/ctn_slice_rf_drop.png: $(BUILD_ROOT)/signoff/ctn_slice_rf/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,ctn_slice_rf) --bin 1.5 --zoom 2

runs/tobago_ctn_rf_drop.png: $(BUILD_ROOT)/signoff/tobago_ctn_rf/ir/VDD.voltage.csv scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $(<D) $@ --limit $(call drop_limit,tobago_ctn_rf) --bin 1.5 --zoom 1

.PHONY: rf-pictures rf-drop-maps
rf-pictures: runs/ctn_slice_rf_layout.png runs/tobago_ctn_rf_layout.png runs/ctn_slice_rf_congestion.png \
  runs/ctn_slice_rf_trial_congestion.png
rf-drop-maps: runs/ctn_slice_rf_drop.png runs/tobago_ctn_rf_drop.png

include rf/checks.mk

# ----------------------------------------------------------------------------
# Faulty input of the read-meets-write assertion
# ----------------------------------------------------------------------------
# The locked slice bench's access run passes on the derivative's RTL, and
# fails on a copy whose access writes skip the access write register, by
# the assertion that no register file is read and written at one row.
RF_R1_DIR := $(RF_DIR)/faults/r1
RF_R1_ARGS := -D 'CASES_DIR="$(RF_SRC)/tests/cases"' +test=access +period_ns=0.8889

# $(call rf_r1_list,RTL_DIR,LIST)
define rf_r1_list
	@{ for file in $(notdir $(filter-out %/ctn_slice.json,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RF_SRC)/designs/ctn_slice.json"))["files"]))'))); do \
	     echo $(1)/$$file; done; \
	   echo tb/models/fakeregfile_128x64.v; echo tb/models/asap7_cells.v; echo scripts/four_state_cells.v; \
	   echo $(RF_SRC)/tb/ctn_slice_tb.sv; } > $(2)
endef

.PHONY: rf-r1-fault
rf-r1-fault: $(RF_SRC)/done tests/cases/r1_unregistered_write.py
	@rm -rf $(RF_R1_DIR) && mkdir -p $(RF_R1_DIR)/rtl
	cp $(RF_SRC)/rtl/*.sv $(RF_R1_DIR)/rtl/
	$(PYTHON) tests/cases/r1_unregistered_write.py $(RF_SRC)/rtl/stat_banks.sv $(RF_R1_DIR)/rtl/stat_banks.sv
	$(call rf_r1_list,$(RF_SRC)/rtl,$(RF_R1_DIR)/good.f)
	$(call rf_r1_list,$(RF_R1_DIR)/rtl,$(RF_R1_DIR)/faulty.f)
	$(call rf_bench_sim,$(RF_R1_DIR)/good.f,ctn_slice_tb,$(RF_R1_DIR)/good.log,$(RF_R1_ARGS))
	$(call rf_bench_sim,$(RF_R1_DIR)/faulty.f,ctn_slice_tb,$(RF_R1_DIR)/faulty.log,$(RF_R1_ARGS))
	test "$$(cat $(RF_R1_DIR)/good.log.status)" = 0
	test "$$(grep -v '^\[' $(RF_R1_DIR)/good.log | tail -1)" = "BENCH PASS"
	! grep -q 'read_meets_write' $(RF_R1_DIR)/good.log
	grep -m1 'read_meets_write' $(RF_R1_DIR)/faulty.log
	@echo "the read-meets-write assertion fired on the unregistered access write only"

# ----------------------------------------------------------------------------
# Slice bands of the top
# ----------------------------------------------------------------------------
# M2 to M4 are closed over the slices before the top's global route, and
# every later stage routes with them closed.
$(RF_TOP_DIR)/10_2_bands.sha: $(RF_TOP_DIR)/10_tree_repair.def FORCE
	@$(STAMP) $@ $< rf/slice_bands.tcl $(call COMMON_OF,tobago_ctn_rf)

$(RF_TOP_DIR)/10_2_bands.def: $(RF_TOP_DIR)/10_2_bands.sha
	$(call layout_run,rf/slice_bands.tcl,$(@D)/10_tree_repair.odb,$(@D)/10_2_bands)

$(RF_TOP_DIR)/11_global_route.sha: $(RF_TOP_DIR)/10_2_bands.def FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/shift_hold.tcl flow/congestion.tcl flow/port_buffers.tcl tools/flow.mk \
	  $(call COMMON_OF,tobago_ctn_rf)

$(RF_TOP_DIR)/11_global_route.def: $(RF_TOP_DIR)/11_global_route.sha
	$(call layout_run,flow/global_route.tcl,$(@D)/10_2_bands.odb,$(@D)/11_1_func,CORNERS="slow fast")
	$(call layout_run,flow/shift_hold.tcl,$(@D)/11_1_func.odb,$(@D)/11_global_route,CORNERS="slow fast" MODE=shift ESTIMATE=global_routing)
