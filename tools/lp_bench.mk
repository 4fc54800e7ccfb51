# ============================================================================
# lp_bench.mk - simulator runs of the power recovery's benches
# ============================================================================

# FILE_LIST TOP LOG [ARGUMENTS]: a four-state run with the design's
# assertions, whose exit code goes to LOG.status
LP_SIM := tools/lp_sim.sh

# The simulator's report of a failed assertion, after which it goes on
LP_SIM_ASSERT_TEXT := assertion failed

# Build hook and assertion report of the mutants' four-state runs
LP_MUTANT_HOOK        := tools/poppy_bench.sh
LP_MUTANT_ASSERT_TEXT := concurrent assertion failed
