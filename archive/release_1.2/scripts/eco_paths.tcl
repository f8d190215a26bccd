# ============================================================================
# eco_paths.tcl    Paths into the registers that an ECO changed
# ============================================================================

# One corner a session: the routed database, its extracted parasitics and
# the functional constraints, with the worst setup and hold path into each
# register whose cone the ECO replaced.
source $::env(LAYOUT_SETTINGS)
source [file join [file dirname [file normalize [info script]]] .. flow libraries.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow checks.tcl]

# The routed top's flops and clock gates come in the tree's flavours
set design(register_flavours) $cts(register_flavours)
read_db $::env(PATHS_DB)
read_timing_views
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints constraints/malabo_roi_func.sdc
set_propagated_clock [all_clocks]

set registers {}
set edits [open $::env(PATHS_EDITS) r]
foreach line [split [read $edits] "\n"] {
    if {[lindex $line 0] eq "connect"} {
        lappend registers [lindex $line 1]/[lindex $line 2]
    }
}
close $edits
if {[llength $registers] == 0} {
    error "no changed register in $::env(PATHS_EDITS)"
}

set report [open $::env(PATHS_REPORT) w]
foreach pin $registers {
    set setup [get_property [get_pins $pin] slack_max]
    set hold  [get_property [get_pins $pin] slack_min]
    puts $report [format "%-2s %-44s setup %8.1f ps  hold %8.1f ps" $::env(LAYOUT_CORNER) $pin $setup $hold]
}
close $report
report_checks -path_delay max -to [get_pins [lindex $registers 0]] -fields {slew cap fanout} -digits 1 \
    > $::env(PATHS_REPORT).setup
report_checks -path_delay min -to [get_pins [lindex $registers 0]] -digits 1 > $::env(PATHS_REPORT).hold
