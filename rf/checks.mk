# ============================================================================
# checks.mk - own checks of the register-file derivative and their faults
# ============================================================================

RF_CHECKS_DIR := $(BUILD_ROOT)/checks_rf
RF_FAULTS_DIR := $(RF_DIR)/faults
RF_FLOORPLAN   = $(call level_env,ctn_slice_rf) $(PYTHON) scripts/check_floorplan.py --level ctn_slice_rf

# ----------------------------------------------------------------------------
# Faulty inputs of the floorplan checks
# ----------------------------------------------------------------------------
# Each fault is a copy of the placed slice with one thing broken, and the
# floorplan check must fail on it with the reason given. A pair that keeps
# its gap moves a join whenever it leaves the track phase, so that fault
# fails the gaps as well.
# $(call rf_fault,CASE,CHECK,REASON)
define rf_fault
	$(PYTHON) tests/cases/floorplan_$(1).py $< $(RF_FAULTS_DIR)/$(1).def
	! $(RF_FLOORPLAN) --def $(RF_FAULTS_DIR)/$(1).def > $(RF_FAULTS_DIR)/$(1).txt
	grep -q '^FAIL $(2):' $(RF_FAULTS_DIR)/$(1).txt
	grep -q '$(3)' $(RF_FAULTS_DIR)/$(1).txt
	@grep -A1 '^FAIL $(2):' $(RF_FAULTS_DIR)/$(1).txt
endef

.PHONY: rf-faults
rf-faults: $(RF_SLICE_DIR)/8_detail_place.def
	@mkdir -p $(RF_FAULTS_DIR)
	$(call rf_fault,mask_split,write-mask ties,are on 2 nets)
	$(call rf_fault,tie_placed,write-mask tie places,is PLACED)
	$(call rf_fault,tie_row,write-mask tie places,directly below the macro row)
	$(call rf_fault,tie_gap,write-mask tie places,lies outside the pin gap)
	$(call rf_fault,row_off_grid,macro site grid,is off the 0.108 um grid)
	$(call rf_fault,pair_gap,macro gaps and joins,gap .* is 4.492 um)
	$(call rf_fault,track_phase,macro track phase,macros stand at 2 phases of 0.432 um)
	@echo "every floorplan check of the derivative failed on its faulty input"

# ----------------------------------------------------------------------------
# Own checks of the derivative's layouts
# ----------------------------------------------------------------------------
# The routed slice netlist is proved against the derivative's RTL, and the
# checks read the register file's model, views and timing in place of the
# SRAM's.
$(RF_SLICE_DIR)/routed/reports/equivalence.txt: $(RF_SLICE_DIR)/final.def $(RF_SRC)/done tools/equivalence.py
	@mkdir -p $(@D)
	$(call equivalence_run,$(RF_SLICE_DIR)/final.v,$(RF_SLICE_DIR)/routed/equivalence)

.PHONY: rf-checks rf-floorplans
rf-floorplans: $(RF_SLICE_DIR)/reports/check_floorplan.txt $(RF_TOP_DIR)/reports/check_floorplan.txt
	@cat $^

rf-checks: rf $(RF_SUPPLY_POINTS) \
  $(RF_SLICE_DIR)/routed/reports/equivalence.txt rf-floorplans rf-read-enable-fault rf-write-enable-fault \
  rf-clock-watch-netlist rf-sim-report-faults
	STATS_MACRO=$(RF_MACRO) $(MAKE) -f checks.mk --no-print-directory BUILD_ROOT=$(BUILD_ROOT) \
	  CHECKS_DIR=$(RF_CHECKS_DIR) \
	  SLICE_NETLIST=$(RF_SLICE_DIR)/final.v TOP_NETLIST=$(RF_TOP_DIR)/final.v \
	  SLICE_DEF=$(RF_SLICE_DIR)/final.def TOP_DEF=$(RF_TOP_DIR)/final.def \
	  SLICE_CHAINS=$(RF_SLICE_DIR)/6_scan_stitch.chains TOP_CHAINS=$(RF_TOP_DIR)/6_scan_stitch.chains \
	  SLICE_LEF=$(RF_SLICE_DIR)/views/ctn_slice.lef SLICE_LEVEL=ctn_slice_rf SCAN_TOP_LEVEL=tobago_ctn_rf FOUR_STATE_RTL=$(RF_SRC)/rtl \
	  SOURCE_LEVELS="ctn_slice_rf tobago_ctn_rf" \
	  FLAT_ARGS="--top-netlist $(RF_TOP_DIR)/final.v --slice-netlist $(RF_SLICE_DIR)/final.v \
	    --top-spef $(RF_TOP_DIR)/final.spef --slice-spef $(RF_SLICE_DIR)/final.spef" \
	  checks
