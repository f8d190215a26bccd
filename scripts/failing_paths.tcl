# ============================================================================
# failing_paths.tcl    Setup paths of a routed level under one mode
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(LAYOUT_THREADS)

set design(register_flavours) $cts(register_flavours)
read_db $::env(PATHS_DB)
read_timing_views
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set ::sta_crpr_enabled 1

# Every endpoint below the margin, its worst path with input pins, so that
# the classifier can split cell and wire delay.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_MARGIN_PS) -fields {input_pins fanout} -format full -digits 2 \
    > $::env(PATHS_REPORT)
report_worst_slack -max -digits 2
