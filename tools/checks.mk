# ============================================================================
# checks.mk - simulator and timer commands of the project's own checks
# ============================================================================

CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
CHECK_TIMER := laypnr -exit -no_splash -threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# $(call check_sim,FILE_LIST,TOP,SEED,LOG): a four-state run with the cells'
# timing off. The run never stops make itself: LOG.status takes its exit
# code, and the check's own judge reads both.
define check_sim
	@echo "simulation  $(4)"
	@poppy sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) > $(4) 2>&1; echo $$? > $(4).status
endef
