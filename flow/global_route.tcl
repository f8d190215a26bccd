# ============================================================================
# global_route.tcl    Global route and repair on its wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_db $out_dir/4_cts.odb
read_timing_views

# The clocks, for the router, and budgets from the clock alone until the
# wires are known
read_constraints $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $route(layer_adjustment)
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

# Port budgets count from registers near the mean clock arrival, found on
# the global route's wires.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_wns -digits 1
report_worst_slack -min -digits 1

# Hold repair options that only the router takes come from its hooks.
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
    foreach hook $::env(LAYOUT_TOOL_HOOKS) {
        source $hook
    }
}
set hold_options [expr {[info exists repair(hold_options)] ? $repair(hold_options) : {}}]

global_route -start_incremental
if {$route(repair_design)} {
    repair_design -case_ports
}
repair_timing -setup -setup_margin $repair(setup_margin)
# The last setup repair of a level keeps the port buffers: here, unless the
# ECO stage repairs after the route.
if {![info exists eco(enabled)] || !$eco(enabled)} {
    restore_port_buffers
}
repair_timing -hold -hold_margin $repair(hold_margin) {*}$hold_options
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/5_congestion.rpt
global_connect
check_legal_placement $report_dir/5_placement_faults.rpt
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_skew -digits 1 > $report_dir/5_clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/5_hold_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $out_dir/5_1_global_route.odb
