# ============================================================================
# metal_paths.tcl    Paths into the registers of a metal ECO
# ============================================================================

# One corner a session, on that corner's extracted parasitics and the
# functional constraints, as the top's timing views are written.
set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

set design(register_flavours) $cts(register_flavours)
read_db $::env(PATHS_DB)
read_timing_views
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(PATHS_ENDS) r]
set ends [split [string trim [read $file]] "\n"]
close $file
if {[llength $ends] == 0} {
    error "no register input in $::env(PATHS_ENDS)"
}

# ----------------------------------------------------------------------------
# Slack of each register input
# ----------------------------------------------------------------------------

set report [open $::env(PATHS_REPORT) w]
foreach end $ends {
    set pin [get_pins $end]
    puts $report [format "%-6s %-48s %10.1f %10.1f" $corner $end \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report

# ----------------------------------------------------------------------------
# Worst setup and hold path into each
# ----------------------------------------------------------------------------

set paths [open $::env(PATHS_REPORT).paths w]
foreach end $ends {
    foreach delay {max min} {
        tee -variable text -quiet [list report_checks -path_delay $delay -to [get_pins $end] \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
        puts $paths $text
    }
}
close $paths
