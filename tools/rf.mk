# ============================================================================
# rf.mk - layout tool options of the register-file derivative
# ============================================================================

# The register files have no layout in the kit either, and their name is
# outside the SRAMs' pattern.
$(RF_SLICE_DIR)/%: private GDS_ARGS = -allow_empty {fake.*}
$(RF_TOP_DIR)/%:   private GDS_ARGS = -allow_empty {fake.*}

# $(call rf_bench_sim,FILE_LIST,TOP,LOG,PLUSARGS): a four-state run of a
# slice bench with its assertions; LOG.status takes the run's status.
define rf_bench_sim
	@echo "simulation  $(3)"
	@$(FOUR_STATE_SIM) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) $(4) $(CHECK_SIM_ARGS) > $(3) 2>&1; $(call sim_status,$(3))
endef

# $(call rf_netlist_sim,FILE_LIST,TOP,LOG,PLUSARGS): the same run of a slice
# netlist, with the cells' timing off.
define rf_netlist_sim
	@echo "simulation  $(3)"
	@$(FOUR_STATE_SIM) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) $(4) $(CHECK_SIM_ARGS) > $(3) 2>&1; $(call sim_status,$(3))
endef

# $(call rf_set_runs,OUT,PERIOD): the runs of OUT/runs.txt (rf/bench_set.py),
# one four-state run a line with its assertions, into OUT/NAME.log; each
# LOG.status takes the run's status. No run stops make: the judge reads them.
define rf_set_runs
	@test -s $(1)/runs.txt || { echo "$(1)/runs.txt is missing or empty"; exit 1; }
	@while read -r name top list plusarg cases; do \
	  log=$(1)/$$name.log; echo "simulation  $$log"; \
	  $(FOUR_STATE_SIM) -f $$list --top $$top --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	    --build-threads $(CHECK_THREADS) -DCASES_DIR="\"$$cases\"" $$plusarg +period_ns=$(2) $(CHECK_SIM_ARGS) \
	    > $$log 2>&1 < /dev/null; $(call sim_status,$$log); \
	done < $(1)/runs.txt
endef
