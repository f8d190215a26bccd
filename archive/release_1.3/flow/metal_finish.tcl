# ============================================================================
# metal_finish.tcl    Checks, routed files and timing of a metal ECO
# ============================================================================

# The spliced DEF keeps the base's fill, so fill is not placed again.
source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_physical_views
read_def $::env(METAL_SPLICED)
read_timing_views

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_legal_placement $report_dir/6_placement_faults.rpt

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
    error "the metal ECO left $violations routing violations, listed in $report_dir/6_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $taps(master) $route(fillers)] $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef  $out_dir/6_final.spef

set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_limits.rpt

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

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Each register input that the change drives, with its worst setup and
# hold slack over the corners. A miss is listed with its figure; no cell is
# added to mend it.
set file [open $::env(METAL_ENDS) r]
set ends [split [string trim [read $file]] "\n"]
close $file

set misses 0
set report [open $report_dir/metal_timing.txt w]
puts $report [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
foreach end $ends {
    set pin [get_pins $end]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set note {}
    if {$setup < 0 || $hold < 0} {
        set note MISS
        incr misses
    }
    puts $report [format "%-48s %10.1f %10.1f %s" $end $setup $hold $note]
}
close $report
puts "ECO: [llength $ends] changed register inputs timed, $misses miss"
