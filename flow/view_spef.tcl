# ============================================================================
# view_spef.tcl    Extracted parasitics of one corner for hand-off
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
set_thread_count $::env(LAYOUT_THREADS)

set out_dir $::env(LAYOUT_OUT)
read_db $out_dir/6_final.odb

# The kit's extraction rules hold one process corner, so the files of every
# corner carry the same wires. Each is still extracted in a process of its
# own, so that rules with more corners need only another model index.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_VIEW_SPEF)
