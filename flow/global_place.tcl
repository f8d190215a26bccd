# ============================================================================
# global_place.tcl    First placement, spare cells and scan stitching
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $design(threads)

set out_dir $::env(LAYOUT_OUT)
read_db $out_dir/1_floorplan.odb
read_timing_views
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# ----------------------------------------------------------------------------
# Placement for wire length
# ----------------------------------------------------------------------------

# Only the flops' places matter here: they order the chains, and the timed
# placement that follows starts again from them.
global_placement -density $place(density) -random_seed $place(seed)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Placed among the logic cells and fixed, before the chains, which take the
# spare flip-flops too
source $flow_dir/spare_cells.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
global_connect
check_supplies 0
check_constraints

write_db $out_dir/2_stitch.odb
