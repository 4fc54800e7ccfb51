# ============================================================================
# compact.mk - layout tool options of the compact derivative
# ============================================================================

# The compact top's spine holds release 1.0's registers in less area, and
# the tree builder filled its leaf clusters to 60 sinks, with 72 ps of skew.
# At 32 the tree's skew was 19 ps, but the gated tile-output branch came
# 61 ps after the port registers' mean, over sign-off's 44 ps. At 48 both
# hold: 17 ps of skew and 14 ps between port registers.
COMPACT_TOP_TREE_ARGS := $(TREE_ARGS) -sink_clustering_size 48
