# ============================================================================
# metal.mk - sources and layouts of the metal-only statistics hold
# ============================================================================

METAL_DIR     := $(BUILD_ROOT)/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard metal/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The late change's patched copy, then the hold's own patches over it. The
# patched model writes the vectors again.
$(METAL_DIR)/src.sha: FORCE
	@mkdir -p $(METAL_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) $(METAL_PATCHES) eco/design_files.py \
	  $(shell find $(ECO_COPY) -type f | sort)

$(METAL_SRC)/done: $(METAL_DIR)/src.sha
	@echo "metal sources $(METAL_SRC)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(ECO_COPY) $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -s -p1 -d $(METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_SRC) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) eco/design_files.py $(METAL_SRC) design.json designs/ctn_slice.json
	@touch $@

METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
$(METAL_RTL_FILES): $(METAL_SRC)/done ;

.PHONY: metal-src metal-model
metal-src: $(METAL_SRC)/done

include metal/bench.mk

metal-model: $(METAL_SRC)/done
	cd $(METAL_SRC) && $(PYTHON) model/ctn_model.py --selftest

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The plan reads release 1.0's routed slice after the late change, and the
# edit rewires its spares on that database. Every later step is the closed
# flow's own, in a folder of the hold.
METAL_SLICE := $(BUILD_ROOT)/ctn_slice_metal

$(METAL_SLICE)/%: private STAGE_ENV = $(call level_env,ctn_slice) BUILD_DIR=$(METAL_SLICE) RTL_FILES="$(METAL_RTL_FILES)"

METAL_SLICE_COMMON := $(ECO_SLICE_COMMON)

$(METAL_SLICE)/edit.sha: $(ECO_SLICE)/final.def FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ $< $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef metal/slice_plan.py metal/slice_edit.tcl \
	  metal/paths.tcl metal/new_paths.tcl flow/layout_db.py flow/settings.py $(METAL_SLICE_COMMON)

$(METAL_SLICE)/2_edit.def: $(METAL_SLICE)/edit.sha
	@echo "metal plan  $(@D)/1_plan.tcl"
	@$(STAGE_ENV) STAGE_IN=$(ECO_SLICE)/final.def STAGE_OUT=$(@D)/1_plan $(ODB_PYTHON) metal/slice_plan.py \
	  > $(@D)/logs/1_plan.log 2>&1 || { tail -20 $(@D)/logs/1_plan.log; exit 1; }
	@cat $(@D)/1_plan.txt
	$(call layout_run,metal/slice_edit.tcl,$(ECO_SLICE)/final.odb,$(@D)/2_edit,PLAN=$(@D)/1_plan.tcl \
	  CLOSED_SPEF=$(ECO_SLICE)/final.spef CORNERS="slow fast")
	@cat $(@D)/reports/new_paths.txt

$(METAL_SLICE)/final.sha: $(METAL_SLICE)/2_edit.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(METAL_SLICE_COMMON)

$(METAL_SLICE)/final.def: $(METAL_SLICE)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/2_edit.odb,$(@D)/final)

$(METAL_SLICE)/final.gds: $(METAL_SLICE)/final.def
	$(call layout_run,tools/gds.tcl,$(@D)/final.odb,$(@D)/final,GDS_CELLS="$(ctn_slice_GDS_CELLS)" GDS_ARGS="$(GDS_ARGS)")

$(METAL_SLICE)/reports/final_figures.txt: $(METAL_SLICE)/final.def
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_slow,CORNERS=slow)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_typical,CORNERS=typical)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_fast,CORNERS=fast)
	@cat $(@D)/final_figures_slow.txt $(@D)/final_figures_typical.txt $(@D)/final_figures_fast.txt > $@

# Slack of the new paths and of the variance shift path on the routed
# layout, one corner a session
$(METAL_SLICE)/reports/new_paths_routed.txt: $(METAL_SLICE)/final.def metal/new_paths.tcl metal/paths.tcl
	$(call layout_run,metal/new_paths.tcl,$(@D)/../final.odb,$(@D)/../paths_slow,CORNERS=slow \
	  PATHS_SPEF=$(@D)/../final.spef PATHS_OUT=$(@D)/new_paths_routed_slow.txt)
	$(call layout_run,metal/new_paths.tcl,$(@D)/../final.odb,$(@D)/../paths_fast,CORNERS=fast \
	  PATHS_SPEF=$(@D)/../final.spef PATHS_OUT=$(@D)/new_paths_routed_fast.txt)
	@cat $(@D)/new_paths_routed_slow.txt $(@D)/new_paths_routed_fast.txt > $@

$(METAL_SLICE)/views/done: $(METAL_SLICE)/final.def
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/ctn_slice_abstract.lef $(@D)/ctn_slice.lef
	touch $@

# The patched RTL, synthesized for the equivalence checks
$(METAL_SLICE)/synth.v: $(METAL_SRC)/done tools/synth.tcl constraints/ctn_slice.sdc flow/levels/ctn_slice.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call synth_run,$(@D))

.PHONY: metal-slice metal-plan
metal-plan: $(METAL_SLICE)/edit.sha
	@$(call level_env,ctn_slice) STAGE_IN=$(ECO_SLICE)/final.def STAGE_OUT=$(METAL_SLICE)/1_plan \
	  $(ODB_PYTHON) metal/slice_plan.py

metal-slice: $(METAL_SLICE)/final.gds $(METAL_SLICE)/reports/final_figures.txt $(METAL_SLICE)/views/done \
  $(METAL_SLICE)/reports/new_paths_routed.txt $(METAL_SLICE)/synth.v

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is not edited. Its closed DEF is read with the new slice's views,
# its timing is reported with them, and its database, netlist, parasitics
# and GDS are written again around the new slice.
METAL_TOP := $(BUILD_ROOT)/tobago_ctn_metal
METAL_SLICE_VIEWS := $(METAL_SLICE)/views/ctn_slice.lef $(METAL_SLICE)/views/ctn_slice_slow.lib \
  $(METAL_SLICE)/views/ctn_slice_typical.lib $(METAL_SLICE)/views/ctn_slice_fast.lib
METAL_TOP_COMMON := flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/tobago_ctn.tcl \
  constraints/tobago_ctn.sdc $(ESTIMATES) $(METAL_SLICE_VIEWS)

$(METAL_TOP)/%: private STAGE_ENV = $(call level_env,tobago_ctn) BUILD_DIR=$(METAL_TOP) \
  MACRO_LEFS="$(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LEFS))" \
  MACRO_LIBS_SLOW="$(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LIBS_SLOW))" \
  MACRO_LIBS_FAST="$(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LIBS_FAST))" \
  MACRO_LIBS_TYPICAL="$(subst $(SLICE_DIR)/,$(METAL_SLICE)/,$(tobago_ctn_MACRO_LIBS_TYPICAL))"

# The edit reroutes clip_state_n, which also drives out_clip in the slice's
# open edge band, so the abstract's shapes there may move. The top keeps
# its wires only while none lies within 0.1 um of a moved shape.
$(METAL_TOP)/reports/abstract.txt: $(METAL_SLICE)/views/done $(ECO_SLICE)/views/done $(ECO_TOP)/final.def \
  metal/abstract_clearance.py
	@mkdir -p $(@D)
	$(PYTHON) metal/abstract_clearance.py $(ECO_SLICE)/views/ctn_slice.lef $(METAL_SLICE)/views/ctn_slice.lef \
	  $(ECO_TOP)/final.def ctn_slice 0.1 $@

$(METAL_TOP)/edit.sha: $(ECO_TOP)/final.def $(METAL_TOP)/reports/abstract.txt FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ $< metal/top_views.tcl $(METAL_TOP_COMMON)

$(METAL_TOP)/1_views.def: $(METAL_TOP)/edit.sha
	$(call layout_run,metal/top_views.tcl,$(ECO_TOP)/final.def,$(@D)/1_views,CORNERS="slow fast")

$(METAL_TOP)/final.sha: $(METAL_TOP)/1_views.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(METAL_TOP_COMMON)

$(METAL_TOP)/final.def: $(METAL_TOP)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/1_views.odb,$(@D)/final)

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def $(METAL_SLICE)/final.gds
	$(call layout_run,tools/gds.tcl,$(@D)/final.odb,$(@D)/final,GDS_CELLS="$(KIT_GDS) $(METAL_SLICE)/final.gds" GDS_ARGS="$(GDS_ARGS)")

$(METAL_TOP)/reports/final_figures.txt: $(METAL_TOP)/final.def
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_slow,CORNERS=slow)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_typical,CORNERS=typical)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_fast,CORNERS=fast)
	@cat $(@D)/final_figures_slow.txt $(@D)/final_figures_typical.txt $(@D)/final_figures_fast.txt > $@

$(METAL_TOP)/views/done: $(METAL_TOP)/final.def
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/tobago_ctn_abstract.lef $(@D)/tobago_ctn.lef
	touch $@

.PHONY: metal-top metal
metal-top: $(METAL_TOP)/final.gds $(METAL_TOP)/reports/final_figures.txt
metal: metal-slice metal-top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed slice is proved equal to the hold's RTL, and release 1.0's
# routed slice is proved unequal to it.
include tools/metal.mk

$(METAL_SLICE)/reports/equivalence.txt: $(METAL_SLICE)/final.def $(METAL_SRC)/done tools/equivalence.py
	$(call equivalence_run,$(@D)/../final.v,$(@D)/../equivalence)

$(METAL_SLICE)/reports/release_unequal.txt: $(ECO_SLICE)/final.def $(METAL_SRC)/done tools/equivalence.py tools/metal.mk
	$(call unequal_run,$(ECO_SLICE)/final.v,$(@D)/../release_unequal,$@)

.PHONY: metal-equivalence
metal-equivalence: $(METAL_SLICE)/reports/equivalence.txt $(METAL_SLICE)/reports/release_unequal.txt

# ----------------------------------------------------------------------------
# Faults of the hold's own checks
# ----------------------------------------------------------------------------
# The plan stops on a shift net of the wrong polarity, and the clearance
# check on a top wire beside a moved shape.
METAL_FAULT_DIR := $(BUILD_ROOT)/metal/faults

.PHONY: metal-faults
metal-faults: $(ECO_SLICE)/final.def $(METAL_TOP)/reports/abstract.txt $(SLICE_DIR)/final.gds $(ECO_SLICE)/final.gds
	@mkdir -p $(METAL_FAULT_DIR)
	@$(call level_env,ctn_slice) STAGE_IN=$(ECO_SLICE)/final.def STAGE_OUT=$(METAL_FAULT_DIR)/polarity \
	  $(ODB_PYTHON) tests/cases/metal_plan_polarity.py > $(METAL_FAULT_DIR)/polarity.log 2>&1
	! $(call level_env,ctn_slice) STAGE_IN=$(METAL_FAULT_DIR)/polarity.def STAGE_OUT=$(METAL_FAULT_DIR)/polarity_plan \
	  $(ODB_PYTHON) metal/slice_plan.py > $(METAL_FAULT_DIR)/polarity_plan.log 2>&1
	grep "slice_plan: lane 0: .* does not carry !s0" $(METAL_FAULT_DIR)/polarity_plan.log
	$(PYTHON) tests/cases/abstract_clearance_wire.py $(ECO_TOP)/final.def $(METAL_FAULT_DIR)/clearance.def
	! $(PYTHON) metal/abstract_clearance.py $(ECO_SLICE)/views/ctn_slice.lef $(METAL_SLICE)/views/ctn_slice.lef \
	  $(METAL_FAULT_DIR)/clearance.def ctn_slice 0.1 $(METAL_FAULT_DIR)/clearance.txt > /dev/null
	grep "u_slice0: top net fault_band_wire on M3" $(METAL_FAULT_DIR)/clearance.txt
	! $(PYTHON) metal/gds_layers.py $(SLICE_DIR)/final.gds $(ECO_SLICE)/final.gds ctn_slice \
	  $(METAL_FAULT_DIR)/gds_layers.txt > /dev/null
	grep "layers below M1's vias differ" $(METAL_FAULT_DIR)/gds_layers.txt

# ----------------------------------------------------------------------------
# Own checks of the layouts with the hold
# ----------------------------------------------------------------------------
# The scan chains and feed points are release 1.0's, which the hold keeps.
METAL_CHECKS_DIR := $(BUILD_ROOT)/checks_metal

# Layers on which the GDS of each level differs from release 1.0's
$(METAL_SLICE)/reports/gds_layers.txt: $(METAL_SLICE)/final.gds $(ECO_SLICE)/final.gds metal/gds_layers.py
	$(PYTHON) metal/gds_layers.py $(ECO_SLICE)/final.gds $< ctn_slice $@

$(METAL_TOP)/reports/gds_layers.txt: $(METAL_TOP)/final.gds $(ECO_TOP)/final.gds metal/gds_layers.py
	$(PYTHON) metal/gds_layers.py $(ECO_TOP)/final.gds $< tobago_ctn $@

.PHONY: metal-checks metal-gds-layers
metal-gds-layers: $(METAL_SLICE)/reports/gds_layers.txt $(METAL_TOP)/reports/gds_layers.txt

metal-checks: metal metal-equivalence metal-faults metal-gds-layers metal-patch-mutants $(SUPPLY_POINTS)
	$(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) CHECKS_DIR=$(METAL_CHECKS_DIR) \
	  SLICE_NETLIST=$(METAL_SLICE)/final.v TOP_NETLIST=$(METAL_TOP)/final.v \
	  SLICE_DEF=$(METAL_SLICE)/final.def TOP_DEF=$(METAL_TOP)/final.def SLICE_LEF=$(METAL_SLICE)/views/ctn_slice.lef \
	  SLICE_CHAINS=$(ECO_SLICE_CHAINS) FOUR_STATE_RTL=$(METAL_SRC)/rtl \
	  FLAT_ARGS="--top-netlist $(METAL_TOP)/final.v --slice-netlist $(METAL_SLICE)/final.v \
	    --top-spef $(METAL_TOP)/final.spef --slice-spef $(METAL_SLICE)/final.spef" \
	  checks

# ----------------------------------------------------------------------------
# Sign-off of the hold
# ----------------------------------------------------------------------------
.PHONY: signoff-metal
signoff-metal: metal-handoff
	@status=0; \
	$(SIGNOFF) run signoff/ctn_slice_metal.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/tobago_ctn_metal.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k metal-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off set of the hold
# ----------------------------------------------------------------------------
# Release 1.0's set with the hold's layouts, in a folder of its own. The
# sets share the cell names ctn_slice and tobago_ctn and are never loaded
# together. The slice's pins and budgets are release 1.0's.
METAL_HANDOFF_DIR := $(BUILD_ROOT)/handoff_metal

$(METAL_SLICE)/sdc/%.sdc: $(METAL_SLICE)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(METAL_SLICE)/final.odb,$(@D)/$*,MODE=$*)

$(METAL_TOP)/sdc/%.sdc: $(METAL_TOP)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(METAL_TOP)/final.odb,$(@D)/$*,MODE=$*)

# $(call metal_handoff_level,LEVEL,DIR)
define metal_handoff_level
	@mkdir -p $(METAL_HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(METAL_HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(METAL_HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(METAL_HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(METAL_HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(METAL_HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(METAL_HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: metal-handoff
metal-handoff: metal-checks $(METAL_TOP)/views/done doc/slice_pins.rst \
  $(foreach mode,$(SDC_MODES),$(METAL_SLICE)/sdc/$(mode).sdc $(METAL_TOP)/sdc/$(mode).sdc)
	@rm -rf $(METAL_HANDOFF_DIR)
	$(call metal_handoff_level,ctn_slice,$(METAL_SLICE))
	$(call metal_handoff_level,tobago_ctn,$(METAL_TOP))
	cp doc/slice_pins.rst $(METAL_HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(METAL_HANDOFF_DIR)/flat_timing
	cp $(METAL_CHECKS_DIR)/flat/reports/*.txt $(METAL_HANDOFF_DIR)/flat_timing/
	@echo "hand-off set of the statistics hold in $(METAL_HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
runs/ctn_slice_metal_edit.png: $(METAL_SLICE)/final.def $(METAL_SLICE)/2_edit.def metal/edit_picture.py
	$(PYTHON) metal/edit_picture.py $< $(METAL_SLICE)/1_plan.txt $(KIT)/lef/fakeram_256x64.lef $@ --width 1200

.PHONY: metal-picture
metal-picture: runs/ctn_slice_metal_edit.png

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The patched model's self-test, the lock and design of both configurations,
# and the patched benches on the hold's RTL.
.PHONY: ci-metal
ci-metal: metal-model
	$(SIGNOFF) run signoff/ctn_slice_metal.toml --only lock,design -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_ctn_slice_metal
	$(SIGNOFF) run signoff/tobago_ctn_metal.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_ROOT)/signoff/ci_tobago_ctn_metal

ci: ci-metal
