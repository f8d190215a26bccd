# ============================================================================
# floorplan.tcl    Floorplan stage: outline, pins, taps, scan flops, grid
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
source $flow_dir/geometry.tcl
set_thread_count $design(threads)
read_physical_views
read_timing_views

set out_dir $::env(LAYOUT_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(LAYOUT_NETLIST)
link_design $design(top)
read_constraints $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------------
# Outline, macros, pins and taps
# ----------------------------------------------------------------------------

if {$design(top) eq "roi_tile"} {
    source $flow_dir/tile_floorplan.tcl
} else {
    source $flow_dir/top_floorplan.tcl
}
check_macros
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl
if {$design(top) ne "roi_tile"} {
    source $flow_dir/top_regions.tcl
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

if {$design(top) eq "roi_tile"} {
    source $flow_dir/tile_grid.tcl
} else {
    source $flow_dir/top_grid.tcl
}
check_supplies

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db $out_dir/1_floorplan.odb
