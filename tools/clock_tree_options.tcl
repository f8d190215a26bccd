# ============================================================================
# clock_tree_options.tcl    Router options of the clock tree stage
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts(router_options) [list -max_skew $cts(max_skew)]

# A level may set the slew that the tree's leaves aim at; left unset, the
# builder derives it from the libraries and the rows' room.
if {[info exists cts(leaf_slew)]} {
    lappend cts(router_options) -max_slew $cts(leaf_slew)
}
