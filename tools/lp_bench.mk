# ============================================================================
# lp_bench.mk - simulator runs of the power recovery's benches
# ============================================================================

# FILE_LIST TOP LOG [ARGUMENTS]: a four-state run with the design's
# assertions, whose exit code goes to LOG.status
LP_SIM := tools/lp_sim.sh
