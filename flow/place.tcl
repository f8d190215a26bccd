# ============================================================================
# place.tcl    Timed placement, repair and legalization
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $design(threads)

set out_dir    $::env(LAYOUT_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/2_stitch.odb
read_timing_views
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place(density) -random_seed $place(seed) \
    -keep_resize_below_overflow $place(keep_resize)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis in the functional mode, and is
# only buffered when the repair is told to take such ports too.
estimate_parasitics -placement
repair_design -case_ports
if {$place(repair_timing)} {
    repair_timing -setup -setup_margin $place(setup_margin)
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
global_connect
check_legal_placement $report_dir/3_placement_faults.rpt
check_supplies
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_cell_usage > $report_dir/3_cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/3_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/3_setup_ends.rpt
report_wns -digits 1
report_tns -digits 1

# Routing estimate from a global route at the kit's own layer adjustment
set_global_routing_layer_adjustment $design(signal_layers) $place(layer_adjustment)
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_congestion.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $out_dir/3_place.odb
write_def     $out_dir/3_place.def

# Taps have no logic and stay out of the netlist for the equivalence check
write_verilog -remove_cells $taps(master) $out_dir/3_place.v
