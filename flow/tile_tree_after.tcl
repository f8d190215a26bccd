# ============================================================================
# tile_tree_after.tcl    The tile's clock insertion held at its budget
# ============================================================================

# The top's tree is balanced against the tile's insertion delay, which the
# tile's timing views give, so a tile whose tree comes out faster moves
# every branch of the top's tree. Once the tile's tree is built, its mean
# register arrival at SS is read, and where it lies more than
# cts(insertion_tolerance) before cts(insertion) the tree's root drives the
# rest of the tree through a buffer of the size that brings the mean nearest the
# budget.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion_mean [mean_clock_arrival $cts(clock) SS]
puts [format "Clock tree: mean register arrival %.1f ps at SS, budget %.1f ps" \
    $insertion_mean $cts(insertion)]

if {$cts(insertion) - $insertion_mean > $cts(insertion_tolerance)} {
    # The root buffer stays at the port, so that the top sees the pin as before
    set block [ord::get_db_block]
    set root {}
    foreach iterm [[$block findNet [get_full_name [get_nets -of_objects [get_ports $cts(clock)]]]] getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    insert_buffer -buffer_cell [lindex $cts(insertion_cells) 0] -net [[[$root findITerm Y] getNet] getName] \
        -buffer_name clock_insertion_buffer -net_name clock_insertion_net
    set inst {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
        }
    }
    set best {}
    foreach master $cts(insertion_cells) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set arrival [mean_clock_arrival $cts(clock) SS]
        if {$best eq {} || abs($arrival - $cts(insertion)) < [lindex $best 0]} {
            set best [list [expr {abs($arrival - $cts(insertion))}] $master $arrival]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    puts [format "Clock tree: root driven through %s, mean register arrival %.1f ps at SS" \
        [lindex $best 1] [lindex $best 2]]
}
