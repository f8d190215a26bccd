# ============================================================================
# abstract.tcl    Block LEF and timing view of one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $design(threads)

# The placed tile gives early views for the top's placement checks, the
# routed tile the views that the top is built and signed off with.
set out_dir  $::env(LAYOUT_OUT)
set view_db  $::env(LAYOUT_VIEW_DB)
set view_dir $::env(LAYOUT_VIEW_DIR)
set routed   [expr {[file tail $view_db] eq "6_final.odb"}]
file mkdir $view_dir

if {$routed} {
    set design(register_flavours) $cts(register_flavours)
}
read_db $view_db
read_timing_views

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# Every layer that the tile uses is closed over its whole outline, so the
# top's router stays on M7 and above over the tile and lands on the pins.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design(top).lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view is written from constraints without the port drivers, which
# would otherwise be counted into every arc once more at the top.
if {$routed} {
    set ::clock_tree_built 1
    read_constraints $::env(LAYOUT_MODE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out_dir/6_final.spef
} else {
    read_constraints $::env(LAYOUT_MODE_SDC)
    estimate_parasitics -placement
}
report_clock_latency -digits 1
set suffix [string tolower $corner]
write_timing_model -library_name $design(top)_$suffix -cell_name $design(top) \
    $view_dir/$design(top)_$suffix.lib
