# ============================================================================
# eco.tcl    Timing repair on the routed database's extracted wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_db $out_dir/5_2_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_3_eco_input.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_eco_input.spef
}
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins and places of every net, to find the nets that the repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port registers to the mean clock arrival
# ----------------------------------------------------------------------------

# A register of a port path whose clock comes earlier than the mean by more
# than the window gets a delay buffer in front of its clock pin, or in front
# of the clock gate that feeds it, once per round. The new nets have no
# extracted wires, which a buffer's few microns of wire hardly change.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at [get_full_name $pin]"
}

set balanced 0
foreach round {1 2 3} {
    set mean [mean_clock_arrival clk SS]
    set late_pins {}
    foreach pattern $eco(port_registers) {
        foreach cell [get_cells -quiet $pattern] {
            set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
            if {$clock_pin eq ""} {
                continue
            }
            if {[clock_arrival $clock_pin SS] >= $mean - $eco(port_window)} {
                continue
            }
            # the gate in front of the register, where there is one
            set net [get_nets -of_objects $clock_pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set gate [get_cells -of_objects $driver]
            if {[string match ICG* [get_property $gate ref_name]]} {
                set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
            }
            set name [get_full_name $clock_pin]
            if {[lsearch -exact $late_pins $name] < 0} {
                lappend late_pins $name
            }
        }
    }
    if {[llength $late_pins] == 0} {
        break
    }
    foreach name $late_pins {
        insert_buffer -buffer_cell $eco(delay_buffer) -load_pins [get_pins $name] \
            -buffer_name port_clock_buffer -net_name port_clock_net
        incr balanced
    }
}
puts "ECO: $balanced delay buffers on the clocks of port registers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)
detailed_placement
check_legal_placement $report_dir/5_3_placement_faults.rpt

# The router keeps every wire it finds, so the wires of each net whose pins
# changed or moved are taken off and routed anew.
set pins_after [net_pins]
set rerouted 0
dict for {name places} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -end_incremental -allow_congestion
global_connect
check_supplies

lassign [split $design(signal_layers) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route(time_limit) \
    -output_drc           $report_dir/5_3_eco_drc.rpt \
    -verbose 1

write_db $out_dir/5_3_eco.odb
