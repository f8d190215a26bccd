# ============================================================================
# stage_start.tcl    Common start of the stages after placement
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
source $flow_dir/port_buffers.tcl
set_thread_count $design(threads)

set out_dir    $::env(LAYOUT_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# slow and fast corners, registers in the tree's flavours
set corners {SS FF}
set design(register_flavours) $cts(register_flavours)
