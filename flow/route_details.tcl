# ============================================================================
# route_details.tcl    Detailed route call of the route and ECO stages
# ============================================================================

# A route that has not closed by the time limit stops with its violations
# left, which the final stage's count then fails.
proc route_details {drc_report} {
    global design route

    lassign [split $design(signal_layers) -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_time_limit    $route(time_limit) \
        -output_drc           $drc_report \
        -verbose 1
}
