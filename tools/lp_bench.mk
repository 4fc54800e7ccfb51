# ============================================================================
# lp_bench.mk - simulator runs of the power recovery's benches
# ============================================================================

# FILE_LIST TOP LOG [ARGUMENTS]: a four-state run with the design's
# assertions, whose status goes to LOG.status
LP_SIM := tools/lp_sim.sh

# Build hook and assertion report of the mutants' four-state runs
LP_MUTANT_HOOK        := tools/poppy_bench.sh
LP_MUTANT_ASSERT_TEXT := concurrent assertion failed
