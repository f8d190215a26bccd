# ============================================================================
# detailed_route.tcl    Detailed route on the global route's guides
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_db $out_dir/5_1_global_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A route that has not closed by the time limit stops with its violations
# left, which the count below then fails.
lassign [split $design(signal_layers) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route(time_limit) \
    -output_drc           $report_dir/5_route_drc.rpt \
    -verbose 1

write_db $out_dir/5_2_route.odb
