# ============================================================================
# eco.tcl    Timing repair on the routed database's extracted wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
source $flow_dir/route_details.tcl
read_db $out_dir/5_2_route.odb
if {[info exists design(late_flavours)]} {
    open_flavours_for_repair
}
read_timing_views

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_3_eco_input.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_eco_input.spef
}

# Port budgets count from registers near the mean clock arrival, found on
# the extracted wires.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[info exists eco(late_bound)]} {
    source $flow_dir/late_leaves.tcl
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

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
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold repair options that only the router takes come from its hooks.
if {[info exists ::env(LAYOUT_TOOL_HOOKS)]} {
    foreach hook $::env(LAYOUT_TOOL_HOOKS) {
        source $hook
    }
}
set hold_options [expr {[info exists repair(hold_options)] ? $repair(hold_options) : {}}]

repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin) {*}$hold_options

# The driver of a pin over the slew limit on the extracted wires takes the
# next drive strength of its cell, or a buffer beside it where its cell has
# no stronger size. The design repair would buffer some 2,000 nets into and
# over the tiles here, which cost 250 ps of setup.
proc stronger_cell {name} {
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name match stem drive suffix flavour]} {
        return ""
    }
    foreach step {2 3 4 5 6 8 10 12 16 20 24} {
        if {$step <= $drive} {
            continue
        }
        foreach candidate [list $stem$step$suffix$flavour ${stem}${step}f$flavour $stem$step$flavour] {
            if {[get_lib_cells -quiet */$candidate] ne ""} {
                return $candidate
            }
        }
    }
    return ""
}

with_output_to_variable slew_report {report_check_types -max_slew -violators}
set strengthened 0
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set stronger [stronger_cell [[$inst getMaster] getName]]
    if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
    } else {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco(slew_buffer) -net [get_full_name $net] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name slew_buffer -net_name slew_net
    }
    incr strengthened
}
puts "ECO: $strengthened drivers of pins over the slew limit made stronger or buffered"
repair_timing -hold -hold_margin $eco(hold_margin) {*}$hold_options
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

route_details $report_dir/5_3_eco_drc.rpt

write_db $out_dir/5_3_eco.odb
