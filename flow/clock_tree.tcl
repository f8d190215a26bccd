# ============================================================================
# clock_tree.tcl    Clock tree, constraints after it, setup and hold repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_db $out_dir/3_place.odb
read_timing_views
read_constraints $::env(LAYOUT_SDC)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire figure is an average over the stack; the tree
# is routed on M4 to M6, so it is estimated with M5 alone.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

if {[info exists cts(before_tree)]} {
    source [file join $flow_dir $cts(before_tree)]
}

# Options that only the router takes come from its hooks.
set cts(router_options) {}
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
    foreach hook $::env(LAYOUT_TOOL_HOOKS) {
        source $hook
    }
}

set cluster_options {}
if {[info exists cts(cluster_size)]} {
    set cluster_options [list -sink_clustering_size $cts(cluster_size) \
        -sink_clustering_max_diameter $cts(cluster_diameter)]
}
clock_tree_synthesis \
    -buf_list $cts(buffers) \
    -root_buf $cts(root) \
    {*}$cluster_options \
    {*}$cts(router_options)

if {[info exists cts(after_tree)]} {
    source [file join $flow_dir $cts(after_tree)]
}

# A clock port that drives registers with no buffer between has no tree,
# which the tree builder can leave behind on a small clock.
set gaps 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $source]
        if {$net eq ""} {
            continue
        }
        set registers 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
                incr registers
            }
        }
        if {$registers > 1} {
            insert_buffer -buffer_cell $cts(gap_buffer) -net [get_full_name $net] \
                -buffer_name clock_gap_buffer -net_name clock_gap_net
            incr gaps
        }
    }
}
puts "Clock tree: $gaps clock ports given a buffer"

# Clock gates in the tree's flavour
set swapped 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set inst [[ord::get_db_block] findInst [get_full_name $gate]]
    set name [[$inst getMaster] getName]
    set twin [regsub {_[A-Z]+$} $name "_$cts(gate_flavour)"]
    if {$twin ne $name} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
}
puts "Clock tree: $swapped clock gates swapped to the $cts(gate_flavour) flavour"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from registers near the mean clock arrival, which the
# constraints find only once the tree is built and its wires estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Shift paths between leaves that part near the root need hold buffers, so
# the chains are stitched again along the tree before the repairs.
if {[info exists repair(scan_order)] && $repair(scan_order) eq "tree"} {
    source [file join $flow_dir scan_order.tcl]
    estimate_parasitics -placement
}

# Every port that switches gets a buffer of its own, which the repairs keep
buffer_ports -inputs -outputs
repair_design -case_ports
repair_timing -setup -setup_margin $repair(setup_margin)
set hold_options [expr {[info exists repair(hold_options)] ? $repair(hold_options) : {}}]
repair_timing -hold -hold_margin $repair(hold_margin) {*}$hold_options
detailed_placement
global_connect
check_legal_placement $report_dir/4_placement_faults.rpt
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1 > $report_dir/4_clock_latency.rpt
report_clock_skew -digits 1 > $report_dir/4_clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $report_dir/4_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/4_hold_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $out_dir/4_cts.odb
