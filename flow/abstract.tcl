# ============================================================================
# abstract.tcl    Tile LEF and timing view of one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $design(threads)

set out_dir $::env(LAYOUT_OUT)
read_db $out_dir/3_place.odb
read_timing_views

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# Every layer that the tile uses is closed over its whole outline, so the
# top's router stays on M7 and above over the tile and lands on the pins.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design(top).lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view is written from constraints without the port drivers, which
# would otherwise be counted into every arc once more at the top.
read_constraints $::env(LAYOUT_MODE_SDC)
estimate_parasitics -placement
set suffix [string tolower $corner]
write_timing_model -library_name $design(top)_$suffix -cell_name $design(top) \
    $out_dir/$design(top)_$suffix.lib
