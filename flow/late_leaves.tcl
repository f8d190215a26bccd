# ============================================================================
# late_leaves.tcl    Late leaves of the clock tree moved up a level
# ============================================================================

# Sourced by eco.tcl on the routed database, with the extracted wires read.
# A leaf buffer whose registers come later than the bound after the mean
# register arrival at SS is driven from its parent's own input net, which
# takes the parent buffer and its wire out of the leaf's path. The gain is
# the arrival step across the parent, so a leaf moves only where that step
# leaves its registers no earlier than the bound before the mean. A parent
# left without loads is removed. The nets whose pins change are routed
# again, and the wires extracted again, before the repair that follows.

proc register_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
            lappend found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

proc buffer_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return $iterm
}

proc late_arrival {sta_pins} {
    set sum 0.0
    foreach pin $sta_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sta_pins]}]
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set late_mean   [mean_clock_arrival [lindex $cts(clock) 0] SS]
set late_limit  [expr {($late_mean + $eco(late_bound)) * $cts(late_derate)}]
set early_limit [expr {($late_mean - $eco(late_bound)) * $cts(late_derate)}]
puts [format "Late leaves: mean register arrival %.1f ps at SS, leaves later than %.1f ps move" \
    $late_mean $late_limit]

set late_leaves {}
foreach leaf_net [$block getNets] {
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match clkbuf_leaf* [[$leaf_driver getInst] getName]]} {
        continue
    }
    set leaf_pins [register_clock_pins $leaf_net]
    if {[llength $leaf_pins] == 0} {
        continue
    }
    set arrival [late_arrival $leaf_pins]
    if {$arrival > $late_limit} {
        lappend late_leaves [list $arrival $leaf_net $leaf_pins]
    }
}

set late_moves {}
set late_loads [dict create]
foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
    lassign $entry arrival leaf_net leaf_pins
    set leaf_input [buffer_input [[$leaf_net getFirstOutput] getInst]]
    set parent [$leaf_input getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match clkbuf* [[$parent_driver getInst] getName]]} {
        continue
    }
    if {![dict exists $late_loads [$parent getName]]} {
        set loads 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        dict set late_loads [$parent getName] $loads
    }
    set parent_input [buffer_input [$parent_driver getInst]]

    # A clock gate above the parent would drive the leaf's wire itself, and
    # gates of one size came 100 ps later so (run 036).
    set upper_driver [[$parent_input getNet] getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} {
        continue
    }
    set step [expr {[iterm_arrival $leaf_input] - [iterm_arrival $parent_input]}]
    set due [expr {$arrival - $step}]
    set moved [expr {$due >= $early_limit}]
    puts [format "Late leaves: %s, %d registers at %.1f ps, %.1f ps across %s, %s" \
        [$leaf_net getName] [llength $leaf_pins] $arrival $step [[$parent_driver getInst] getName] \
        [expr {$moved ? [format "moved, due at %.1f ps" $due] : "kept"}]]
    if {$moved} {
        dict incr late_loads [$parent getName] -1
        lappend late_moves [list $leaf_input $parent [$parent_input getNet] $leaf_pins]
    }
}

if {[llength $late_moves] > 0} {
    global_route -start_incremental
    set late_nets [dict create]
    set late_pins {}
    foreach move $late_moves {
        lassign $move leaf_input parent upper moved_pins
        $leaf_input disconnect
        $leaf_input connect $upper
        dict set late_nets [$upper getName] $upper
        if {[dict get $late_loads [$parent getName]] > 0} {
            dict set late_nets [$parent getName] $parent
        }
        lappend late_pins {*}$moved_pins
    }
    dict for {name net} $late_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # parents left without loads
    set removed 0
    dict for {name loads} $late_loads {
        if {$loads > 0} {
            continue
        }
        set net [$block findNet $name]
        set parent_inst [[$net getFirstOutput] getInst]
        foreach iterm [$parent_inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                set other [$iterm getNet]
                $iterm disconnect
                if {$other ne $net && ![$other isSpecial]} {
                    set wire [$other getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                }
            }
        }
        odb::dbInst_destroy $parent_inst
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $net
        incr removed
    }
    global_connect
    global_route -end_incremental -allow_congestion
    route_details $report_dir/5_3_late_leaves_drc.rpt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/5_3_eco_input.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/5_3_eco_input.spef
    }
    puts [format "Late leaves: %d leaves moved, %d parents removed, %d nets routed again, their registers now %.1f ps on average, mean %.1f ps at SS" \
        [llength $late_moves] $removed [dict size $late_nets] [late_arrival $late_pins] \
        [mean_clock_arrival [lindex $cts(clock) 0] SS]]
} else {
    puts "Late leaves: none moved"
}
