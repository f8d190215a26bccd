# ============================================================================
# finish.tcl    Fill, final checks, routed files and extracted timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
if {[info exists eco(enabled)] && $eco(enabled)} {
    read_db $out_dir/5_3_eco.odb
} else {
    read_db $out_dir/5_2_route.odb
}
read_timing_views

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $route(fillers)
global_connect
check_legal_placement $report_dir/6_placement_faults.rpt
check_supplies

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

lassign [split $design(signal_layers) -] bottom_layer top_layer
detailed_route -check_only -output_drc $report_dir/6_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations 0
set drc_file [open $report_dir/6_route_drc.rpt r]
foreach line [split [read $drc_file] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
        incr violations
    }
}
close $drc_file
puts "Routing: $violations violations"
if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $report_dir/6_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $taps(master) $route(fillers)] $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef  $out_dir/6_final.spef

# Port budgets count from registers near the mean clock arrival, found on
# the extracted wires.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1 > $report_dir/6_clock_latency.rpt
report_clock_skew -digits 1 > $report_dir/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_limits.rpt
report_design_area

set figures [open $report_dir/6_final.txt w]
foreach corner $corners {
    puts $figures [format "%-16s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $figures [format "%-16s %.1f" hold_${corner}_ps  [worst_slack -min -corner $corner]]
}
puts $figures [format "%-16s %.1f" tns_ps [total_negative_slack -max]]
puts $figures [format "%-16s %d" violations $violations]
close $figures
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
