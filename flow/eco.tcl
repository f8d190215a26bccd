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

# A moved leaf loads its new parent's net, which slows every other leaf
# below that net, so the step runs again on the new wires until no leaf
# moves, at most eco(late_rounds) times.
if {[info exists eco(late_bound)]} {
    for {set late_round 1} {$late_round <= $eco(late_rounds)} {incr late_round} {
        puts "Late leaves: round $late_round"
        source $flow_dir/late_leaves.tcl
        if {[llength $late_moves] == 0 && [dict size $late_bypassed] == 0} {
            break
        }
    }
    # The moved leaves shift the mean clock arrival (by 13 ps at SS on run
    # 037's release build), so the registers that the port budgets count
    # from are found again on the new tree. With the references of before
    # the moves, the repairs timed the hit ports 5 ps more kindly than
    # sign-off, and hold there ended at +3.2 ps at SS.
    read_constraints $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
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

# An intake data register placed far from the others of its gate, beside
# its port, gets a slow clock: one 150 um from its gate's buffer took a
# clock slew of 136 ps at TT, against 60 ps (run 037). A buffer halfway along
# the wire repeats it. Beside the far registers it clocked them 45 ps after
# the mean, a copy of the gate's buffer there 21 ps early, and moved beside
# the others they missed setup from their ports.
set far_registers {}
set clock_split 0
foreach net [get_nets -quiet intake_spread_net*] {
    set far {}
    set far_xs {}
    set far_ys {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max_rise] <= $eco(clock_slew)} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        lappend far $pin
        lappend far_xs $x
        lappend far_ys $y
        lappend far_registers [$inst getName]
    }
    if {[llength $far] == 0} {
        continue
    }
    set block [ord::get_db_block]
    set spread [[$block findNet [get_full_name $net]] getFirstOutput]
    set gate_net [[[$spread getInst] findITerm A] getNet]
    lassign [[$spread getInst] getLocation] spread_x spread_y
    lassign [[[$gate_net getFirstOutput] getInst] getLocation] gate_x gate_y
    set far_x [expr {[tcl::mathop::+ {*}$far_xs] / [llength $far_xs]}]
    set far_y [expr {[tcl::mathop::+ {*}$far_ys] / [llength $far_ys]}]
    if {abs($far_x - $gate_x) + abs($far_y - $gate_y) < 1000 * $eco(clock_near)} {
        # Beside the gate itself, a small buffer and a copy of the gate's
        # buffer clock them at the level of the rest.
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $eco(clock_delay_cell)] intake_near_delay_$clock_split]
        set delay_net [odb::dbNet_create $block intake_near_delay_net_$clock_split]
        set copy [odb::dbInst_create $block [[$spread getInst] getMaster] intake_near_buffer_$clock_split]
        set copy_net [odb::dbNet_create $block intake_near_net_$clock_split]
        $delay_net setSigType CLOCK
        $copy_net setSigType CLOCK
        [$delay findITerm A] connect $gate_net
        [$delay findITerm Y] connect $delay_net
        [$copy findITerm A] connect $delay_net
        [$copy findITerm Y] connect $copy_net
        foreach pin $far {
            set iterm [$block findITerm [get_full_name $pin]]
            $iterm disconnect
            $iterm connect $copy_net
        }
        foreach inst [list $delay $copy] {
            $inst setLocation [expr {round($far_x)}] [expr {round($far_y)}]
            $inst setPlacementStatus PLACED
        }
    } else {
        insert_buffer -buffer_cell $cts(early_buffer) -load_pins $far \
            -location [list [expr {($far_x + $spread_x) / 2000.0}] [expr {($far_y + $spread_y) / 2000.0}]] \
            -buffer_name intake_far_buffer -net_name intake_far_net
    }
    incr clock_split
}
global_connect
puts "ECO: [llength $far_registers] far intake data registers clocked through a repeater or a copy of their gate's buffer"

# Intake data registers clocked more than the bound before the mean get a
# small buffer in front of their clock pin: one came 40.8 ps early, over the
# port skew goal of 40.5 ps (run 037).
set early_mean [mean_clock_arrival [lindex $cts(clock) 0] SS]
set early_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $cts(early_registers) [$inst getName]]} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [get_property $pin arrival_max_rise] >= $early_mean - $eco(port_early)} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco(clock_delay_cell) -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name intake_late_buffer -net_name intake_late_net
    lappend early_registers [$inst getName]
}
puts [format "ECO: %d intake data registers more than %.1f ps before the mean of %.1f ps delayed" \
    [llength $early_registers] $eco(port_early) $early_mean]

# Their data inputs carry hold buffers sized for the slow clock, which now
# cost setup (ihit_data[246] missed by 62 ps in func30, run 037), so these
# come out and the hold repair below places what the new clock needs.
set far_hold {}
foreach register $far_registers {
    set net [[[ord::get_db_block] findInst $register] findITerm D]
    set net [$net getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
            break
        }
        lappend far_hold [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
if {[llength $far_hold] > 0} {
    remove_buffers {*}$far_hold
}
puts "ECO: [llength $far_hold] hold buffers taken off the far registers' inputs"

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
restore_port_buffers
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

# The repair above timed the nets that it and the far registers' repeaters
# changed on estimates, and routed, an intake gate's net took 6.5 ps of hold
# from a port path (run 037). A second hold round on the extracted wires
# mends what the route took.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_3_eco_round.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_eco_round.spef
}
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set pins_before [net_pins]
global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) {*}$hold_options
restore_port_buffers
detailed_placement
check_legal_placement $report_dir/5_3_placement_faults.rpt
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
puts "ECO: $rerouted nets to route again after the second hold round"
global_route -end_incremental -allow_congestion
global_connect
check_supplies
route_details $report_dir/5_3_eco_drc.rpt

write_db $out_dir/5_3_eco.odb
