# ============================================================================
# lp_flow.mk - layout tool options of the power recovery
# ============================================================================

# A looser slew aim for the slice's tree (load ratio 0.9 for the default
# 0.6) took its clock power at placement from 0.99 to 0.85 mW, with 178
# cells in place of 203 and 18 ps of skew at the tree.
LP_SLICE_TREE_ARGS := $(TREE_ARGS) -load_ratio 0.9

# The top's own cells drew 0.1 mW more than release 1.4's in the window
# after the rebuild, in more repair buffers. The same slew aim took its
# tree's clock power at placement from 1.92 to 1.71 mW (239 cells for 322).
LP_TOP_TREE_ARGS := $(TREE_ARGS) -load_ratio 0.9
