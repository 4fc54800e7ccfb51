# ============================================================================
# eco.mk - sources and layouts of the late change
# ============================================================================

ECO_DIR     := $(BUILD_ROOT)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb model tests design.json designs

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources are copied and patched, the vectors are written again
# by the patched model, and the design files of both levels are made to name
# the copy, since sign-off reads them from the project's root.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) eco/eco.mk eco/design_files.py $(shell find $(ECO_COPY) -type f | sort)

$(ECO_SRC)/done: $(ECO_DIR)/src.sha
	@echo "eco sources $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) eco/design_files.py $(ECO_SRC) design.json designs/ctn_slice.json
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The edit is planned on the closed slice's DEF and made on its database.
# Every later step is the frozen flow's own, in a folder of the ECO.
ECO_SLICE := $(BUILD_ROOT)/ctn_slice_eco

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The ECO's environment is private, so that the closed levels, which its
# stages need first, are built in their own.

$(ECO_SLICE)/%: private STAGE_ENV = $(call level_env,ctn_slice) BUILD_DIR=$(ECO_SLICE) RTL_FILES="$(ECO_RTL_FILES)"

ECO_SLICE_COMMON := flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/ctn_slice.tcl \
  constraints/ctn_slice.sdc $(ESTIMATES)

$(ECO_SLICE)/edit.sha: $(SLICE_DIR)/final.def FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ $< $(SLICE_DIR)/final.odb $(SLICE_DIR)/6_scan_stitch.chains eco/slice_plan.py eco/slice_edit.tcl \
	  flow/layout_db.py flow/settings.py $(ECO_SLICE_COMMON)

$(ECO_SLICE)/2_edit.def: $(ECO_SLICE)/edit.sha
	@echo "eco plan    $(@D)/1_plan.tcl"
	@$(STAGE_ENV) STAGE_IN=$(SLICE_DIR)/final.def CHAINS_IN=$(SLICE_DIR)/6_scan_stitch.chains STAGE_OUT=$(@D)/1_plan \
	  $(ODB_PYTHON) eco/slice_plan.py \
	  > $(@D)/logs/1_plan.log 2>&1 || { tail -20 $(@D)/logs/1_plan.log; exit 1; }
	@grep "^lane" $(@D)/logs/1_plan.log
	$(call layout_run,eco/slice_edit.tcl,$(SLICE_DIR)/final.odb,$(@D)/2_edit,PLAN=$(@D)/1_plan.tcl CORNERS="slow fast")

$(ECO_SLICE)/final.sha: $(ECO_SLICE)/2_edit.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(ECO_SLICE_COMMON)

$(ECO_SLICE)/final.def: $(ECO_SLICE)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/2_edit.odb,$(@D)/final)

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def
	$(call layout_run,tools/gds.tcl,$(@D)/final.odb,$(@D)/final,GDS_CELLS="$(ctn_slice_GDS_CELLS)" GDS_ARGS="$(GDS_ARGS)")

$(ECO_SLICE)/reports/final_figures.txt: $(ECO_SLICE)/final.def
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_slow,CORNERS=slow)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_typical,CORNERS=typical)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_fast,CORNERS=fast)
	@cat $(@D)/final_figures_slow.txt $(@D)/final_figures_typical.txt $(@D)/final_figures_fast.txt > $@

$(ECO_SLICE)/views/done: $(ECO_SLICE)/final.def
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/ctn_slice_abstract.lef $(@D)/ctn_slice.lef
	touch $@

# The patched RTL, synthesized for the equivalence checks, and the own
# proof of the routed netlist against it
$(ECO_SLICE)/synth.v: $(ECO_SRC)/done tools/synth.tcl constraints/ctn_slice.sdc flow/levels/ctn_slice.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call synth_run,$(@D))

$(ECO_SLICE)/reports/equivalence.txt: $(ECO_SLICE)/final.def $(ECO_SRC)/done tools/equivalence.py
	$(call equivalence_run,$(@D)/../final.v,$(@D)/../equivalence)

.PHONY: eco-slice
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/reports/final_figures.txt $(ECO_SLICE)/views/done \
  $(ECO_SLICE)/synth.v

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The closed top takes the new slice views from its DEF. Its netlist and
# wires stay unless its own timing with those views needs a repair.
ECO_TOP := $(BUILD_ROOT)/tobago_ctn_eco
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/ctn_slice.lef $(ECO_SLICE)/views/ctn_slice_slow.lib \
  $(ECO_SLICE)/views/ctn_slice_typical.lib $(ECO_SLICE)/views/ctn_slice_fast.lib
ECO_TOP_COMMON := flow/common.tcl flow/save.tcl flow/supplies.tcl flow/levels/tobago_ctn.tcl \
  constraints/tobago_ctn.sdc $(ESTIMATES) $(ECO_SLICE_VIEWS)

$(ECO_TOP)/%: private STAGE_ENV = $(call level_env,tobago_ctn) BUILD_DIR=$(ECO_TOP) \
  MACRO_LEFS="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LEFS))" \
  MACRO_LIBS_SLOW="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LIBS_SLOW))" \
  MACRO_LIBS_FAST="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LIBS_FAST))" \
  MACRO_LIBS_TYPICAL="$(subst $(SLICE_DIR)/,$(ECO_SLICE)/,$(tobago_ctn_MACRO_LIBS_TYPICAL))"

$(ECO_TOP)/edit.sha: $(TOP_DIR)/final.def $(ECO_SLICE)/views/done FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(STAMP) $@ $< eco/top_edit.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/1_edit.def: $(ECO_TOP)/edit.sha
	$(call layout_run,eco/top_edit.tcl,$(TOP_DIR)/final.def,$(@D)/1_edit,CORNERS="slow fast")

$(ECO_TOP)/final.sha: $(ECO_TOP)/1_edit.def FORCE
	@$(STAMP) $@ $< flow/final.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.sha
	$(call layout_run,flow/final.tcl,$(@D)/1_edit.odb,$(@D)/final)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds
	$(call layout_run,tools/gds.tcl,$(@D)/final.odb,$(@D)/final,GDS_CELLS="$(KIT_GDS) $(ECO_SLICE)/final.gds" GDS_ARGS="$(GDS_ARGS)")

$(ECO_TOP)/reports/final_figures.txt: $(ECO_TOP)/final.def
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_slow,CORNERS=slow)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_typical,CORNERS=typical)
	$(call layout_run,flow/report_final.tcl,$(@D)/../final.odb,$(@D)/../final_fast,CORNERS=fast)
	@cat $(@D)/final_figures_slow.txt $(@D)/final_figures_typical.txt $(@D)/final_figures_fast.txt > $@

$(ECO_TOP)/views/done: $(ECO_TOP)/final.def
	@mkdir -p $(@D)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_slow,BLOCK_VIEWS=1 CORNERS=slow ABSTRACT_ARGS="$(ABSTRACT_ARGS)")
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_typical,BLOCK_VIEWS=1 CORNERS=typical)
	$(call layout_run,flow/views.tcl,$(@D)/../final.odb,$(@D)/../views_fast,BLOCK_VIEWS=1 CORNERS=fast)
	@$(PYTHON) flow/abstract.py $(@D)/tobago_ctn_abstract.lef $(@D)/tobago_ctn.lef
	touch $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/final_figures.txt
eco: eco-slice eco-top

# ----------------------------------------------------------------------------
# Own checks of the layouts after the late change
# ----------------------------------------------------------------------------
# The slice's scan chains are those that the edit's plan wrote, with the
# clip flag's flops in them; the top's chains and the feed points are the
# closed layouts', which the late change keeps.
ECO_SLICE_CHAINS := $(ECO_SLICE)/1_plan.chains

ECO_CHECKS_DIR := $(BUILD_ROOT)/checks_eco

.PHONY: eco-checks
eco-checks: eco $(ECO_SLICE)/reports/equivalence.txt $(SUPPLY_POINTS)
	$(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SLICE_NETLIST=$(ECO_SLICE)/final.v TOP_NETLIST=$(ECO_TOP)/final.v \
	  SLICE_DEF=$(ECO_SLICE)/final.def TOP_DEF=$(ECO_TOP)/final.def SLICE_LEF=$(ECO_SLICE)/views/ctn_slice.lef \
	  SLICE_CHAINS=$(ECO_SLICE_CHAINS) FOUR_STATE_RTL=$(ECO_SRC)/rtl \
	  FLAT_ARGS="--top-netlist $(ECO_TOP)/final.v --slice-netlist $(ECO_SLICE)/final.v \
	    --top-spef $(ECO_TOP)/final.spef --slice-spef $(ECO_SLICE)/final.spef" \
	  checks

# ----------------------------------------------------------------------------
# Hand-off set of the design after the late change
# ----------------------------------------------------------------------------
# Each level's GDS, abstract, Liberty of three corners, netlist, SPEF, SDC of
# each mode and database, the slice's pin order and budgets, and the flat
# timing reports.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
SDC_MODES   := func shift

$(ECO_SLICE)/sdc/%.sdc: $(ECO_SLICE)/final.def flow/write_sdc.tcl constraints/ctn_slice.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(ECO_SLICE)/final.odb,$(@D)/$*,MODE=$*)

$(ECO_TOP)/sdc/%.sdc: $(ECO_TOP)/final.def flow/write_sdc.tcl constraints/tobago_ctn.sdc
	@mkdir -p $(@D)/logs
	$(call layout_run,flow/write_sdc.tcl,$(ECO_TOP)/final.odb,$(@D)/$*,MODE=$*)

doc/slice_pins.rst: $(ECO_SLICE)/final.def signoff/ctn_slice.common.toml scripts/slice_pins.py
	$(PYTHON) scripts/slice_pins.py $< signoff/ctn_slice.common.toml $@

# $(call handoff_level,LEVEL,DIR)
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typical.lib $(2)/views/$(1)_fast.lib \
	  $(HANDOFF_DIR)/$(1)/
	for mode in $(SDC_MODES); do cp $(2)/sdc/$$mode.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

.PHONY: handoff
handoff: final eco-checks $(ECO_SLICE)/views/done $(ECO_TOP)/views/done doc/slice_pins.rst \
  $(foreach mode,$(SDC_MODES),$(ECO_SLICE)/sdc/$(mode).sdc $(ECO_TOP)/sdc/$(mode).sdc)
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,ctn_slice,$(ECO_SLICE))
	$(call handoff_level,tobago_ctn,$(ECO_TOP))
	cp doc/slice_pins.rst $(HANDOFF_DIR)/ctn_slice/
	@mkdir -p $(HANDOFF_DIR)/flat_timing
	cp $(ECO_CHECKS_DIR)/flat/reports/*.txt $(HANDOFF_DIR)/flat_timing/
	@echo "hand-off set in $(HANDOFF_DIR)"
