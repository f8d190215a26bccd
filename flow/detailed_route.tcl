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

source $flow_dir/route_details.tcl
route_details $report_dir/5_route_drc.rpt

write_db $out_dir/5_2_route.odb
