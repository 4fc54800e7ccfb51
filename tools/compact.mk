# ============================================================================
# compact.mk - layout tool options of the compact derivative
# ============================================================================

# The compact top's spine holds release 1.0's registers in less area, and
# the tree builder filled its leaf clusters to 60 sinks, with 72 ps of skew.
# Clusters of 32 at most, as the release's leaves were, gave 19 ps.
COMPACT_TOP_TREE_ARGS := $(TREE_ARGS) -sink_clustering_size 32
