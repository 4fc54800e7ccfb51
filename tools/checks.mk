# ============================================================================
# checks.mk - simulator and timer commands of the project's own checks
# ============================================================================

CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
CHECK_TIMER := laypnr -exit -no_splash -threads $(CHECK_THREADS)

# The four-state simulator. A run's status is its exit code, or 1 where the
# log holds a failure report (tools/sim_errors.sh), so that no judge rests
# on the exit code alone.
FOUR_STATE_SIM ?= poppy sim
SIM_ERRORS     := tools/sim_errors.sh

# Bad inputs of the runs: an assertion that fires at 100 ns as a second top,
# and the simulator with its exit code dropped
SIM_FIRE_ARGS       := tests/cases/sim_report_fire.sv --top sim_report_fire
FOUR_STATE_SIM_ZERO := tests/cases/sim_exit_zero.sh poppy sim

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# $(call sim_status,LOG): after a run, LOG.status takes its status
sim_status = status=$$?; $(SIM_ERRORS) $(1) > /dev/null || status=1; echo $$status > $(1).status

# $(call check_sim,FILE_LIST,TOP,SEED,LOG): a four-state run with the cells'
# timing off. The run never stops make itself: LOG.status takes its status,
# and the check's own judge reads both. CHECK_SIM_ARGS adds files or options.
define check_sim
	@echo "simulation  $(4)"
	@$(FOUR_STATE_SIM) -f $(1) --top $(2) --seed $(3) -nospecify --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) $(CHECK_SIM_ARGS) > $(4) 2>&1; $(call sim_status,$(4))
endef
