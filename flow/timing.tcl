# ============================================================================
# timing.tcl    Setup paths of the placed design in one mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $design(threads)

set out_dir    $::env(LAYOUT_OUT)
set mode       $::env(LAYOUT_MODE)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/3_place.odb
read_timing_views
read_constraints $::env(LAYOUT_MODE_SDC)
check_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/timing_${mode}_ends.rpt

set figures [open $report_dir/timing_$mode.txt w]
puts $figures [format "%-12s %s"   mode     $mode]
puts $figures [format "%-12s %.1f" wns_ps   [expr {min(0.0, [worst_slack -max])}]]
puts $figures [format "%-12s %.1f" tns_ps   [total_negative_slack -max]]
puts $figures [format "%-12s %.1f" worst_ps [worst_slack -max]]
close $figures
report_wns -digits 1
report_tns -digits 1
