# ============================================================================
# bench.mk - faulty input of the derivative bench's read clock check
# ============================================================================

# ----------------------------------------------------------------------------
# Read enable stuck high
# ----------------------------------------------------------------------------
# The derivative's bench passes on its sources and fails on a copy whose
# file 12 has its read enable stuck at 1, which changes no port. The RTL's
# read-meets-write assertion can fire on the copy too, so the faulty runs
# must show the bench's own read clock message.
RF_READ_FAULT_SRC  := $(RF_DIR)/faults/read_enable_src
RF_READ_FAULT_DIR  := $(RF_DIR)/faults/read_enable
RF_READ_FAULT_FILE := 12
RF_READ_FAULT_TEXT := read clock of file $(RF_READ_FAULT_FILE) rose with no read of the file
RF_READ_FAULT_LINE := assign file_read[FILE]     = (FILE == $(RF_READ_FAULT_FILE)) ? 1'b1 : read_hit;
RF_READ_FAULT_TESTS := files back_to_back lanes

# $(call rf_read_fault_list,RTL_DIR,LIST)
define rf_read_fault_list
	@{ for file in $(notdir $(filter-out %/ctn_slice.json,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RF_SRC)/designs/ctn_slice.json"))["files"]))'))); do \
	     echo $(1)/$$file; done; \
	   echo tb/models/fakeregfile_128x64.v; echo tb/models/asap7_cells.v; echo scripts/four_state_cells.v; \
	   echo tb/ctn_slice_rf_tb.sv; } > $(2)
endef

# $(call rf_read_fault_run,TEST)
define rf_read_fault_run
	$(call rf_bench_sim,$(RF_READ_FAULT_DIR)/good.f,ctn_slice_rf_tb,$(RF_READ_FAULT_DIR)/good_$(1).log,+test=$(1) +period_ns=0.8889)
	$(call rf_bench_sim,$(RF_READ_FAULT_DIR)/faulty.f,ctn_slice_rf_tb,$(RF_READ_FAULT_DIR)/faulty_$(1).log,+test=$(1) +period_ns=0.8889)
endef

.PHONY: rf-read-enable-fault
rf-read-enable-fault: $(RF_SRC)/done tb/ctn_slice_rf_tb.sv
	@rm -rf $(RF_READ_FAULT_DIR) $(RF_READ_FAULT_SRC) && mkdir -p $(RF_READ_FAULT_DIR)
	cp -r $(RF_SRC) $(RF_READ_FAULT_SRC)
	sed -i "s/^\( *\)assign file_read\[FILE\] *= read_hit;/\1$(RF_READ_FAULT_LINE)/" $(RF_READ_FAULT_SRC)/rtl/stat_banks.sv
	grep -qF "$(RF_READ_FAULT_LINE)" $(RF_READ_FAULT_SRC)/rtl/stat_banks.sv
	$(call rf_read_fault_list,$(RF_SRC)/rtl,$(RF_READ_FAULT_DIR)/good.f)
	$(call rf_read_fault_list,$(RF_READ_FAULT_SRC)/rtl,$(RF_READ_FAULT_DIR)/faulty.f)
	$(call rf_read_fault_run,files)
	$(call rf_read_fault_run,back_to_back)
	$(call rf_read_fault_run,lanes)
	@for test in $(RF_READ_FAULT_TESTS); do \
	  good=$(RF_READ_FAULT_DIR)/good_$$test.log; faulty=$(RF_READ_FAULT_DIR)/faulty_$$test.log; \
	  test "$$(cat $$good.status)" = 0 || { echo "$$good: exit $$(cat $$good.status)"; exit 1; }; \
	  test "$$(grep -v '^\[' $$good | tail -1)" = "BENCH PASS" || { echo "$$good: no BENCH PASS"; exit 1; }; \
	  ! grep -q 'read clock of file' $$good || { echo "$$good: read clock message"; exit 1; }; \
	  test "$$(cat $$faulty.status)" != 0 || { echo "$$faulty: passed"; exit 1; }; \
	  grep -m1 -F '$(RF_READ_FAULT_TEXT)' $$faulty || { echo "$$faulty: no read clock message"; exit 1; }; \
	done
	@echo "the read clock check failed on the stuck read enable of file $(RF_READ_FAULT_FILE) only"
