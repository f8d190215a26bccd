# ============================================================================
# view_liberty.tcl    Timing view of one mode and corner for hand-off
# ============================================================================

# As flow/abstract.tcl writes the func views that the top is built with:
# one corner in a session of its own, from the routed database, its
# parasitics and the mode's constraints without the port drivers, which
# would otherwise be counted into every arc. The library is named
# LEVEL_MODE_CORNER and its cell LEVEL.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(LAYOUT_THREADS)

set out_dir  $::env(LAYOUT_OUT)
set mode     $::env(LAYOUT_MODE)
set view_lib $::env(LAYOUT_VIEW_LIB)

set design(register_flavours) $cts(register_flavours)
read_db $out_dir/6_final.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
report_clock_latency -digits 1

set library $design(top)_${mode}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $design(top) $view_lib
