# ============================================================================
# lp_watch.mk - simulator runs of the macro clock watch
# ============================================================================

LP_WATCH_SIM = $(FOUR_STATE_SIM) --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# $(call lp_watch_rtl_sim,FILE_LIST,TOP,LOG,ARGUMENTS): a four-state run.
# LOG.status takes the run's status and LOG.seconds the wall time.
define lp_watch_rtl_sim
	@echo "simulation  $(3)"
	@start=$$(date +%s%N); $(LP_WATCH_SIM) -f $(1) --top $(2) $(4) $(CHECK_SIM_ARGS) > $(3) 2>&1; $(call sim_status,$(3)); \
	  echo "$$start $$(date +%s%N)" | awk '{printf "%.2f\n", ($$2 - $$1) / 1e9}' > $(3).seconds
endef

# $(call lp_watch_netlist_sim,FILE_LIST,TOP,LOG,ARGUMENTS): the same run on
# netlists, with the cells' timing off
define lp_watch_netlist_sim
	@echo "simulation  $(3)"
	@start=$$(date +%s%N); $(LP_WATCH_SIM) -nospecify -f $(1) --top $(2) $(4) $(CHECK_SIM_ARGS) > $(3) 2>&1; $(call sim_status,$(3)); \
	  echo "$$start $$(date +%s%N)" | awk '{printf "%.2f\n", ($$2 - $$1) / 1e9}' > $(3).seconds
endef
