# ============================================================================
# clock_tree_options.tcl    Router options of the clock tree stage
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts(router_options) [list -max_skew $cts(max_skew)]
