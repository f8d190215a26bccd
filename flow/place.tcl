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
# Upper-layer nets
# ----------------------------------------------------------------------------

# The nets of the paths from a far port to its registers are kept on the
# upper layers, where the repair buffers them at the lower resistance that
# their routes will have. The repair's buffers take the range over.
if {[info exists place(upper_from)]} {
    set upper_nets {}
    foreach path [find_timing_paths -from [get_ports $place(upper_from)] \
            -to [get_pins $place(upper_to)] -group_path_count 100 -endpoint_path_count 4] {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {[llength $net] == 1 && [lsearch -exact $upper_nets [get_full_name $net]] < 0} {
                lappend upper_nets [get_full_name $net]
            }
        }
    }
    set_net_routing -layers $place(upper_layers) [get_nets $upper_nets]
    puts "Upper-layer nets on $place(upper_layers): [llength $upper_nets] ($upper_nets)"
}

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
