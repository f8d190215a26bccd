# ============================================================================
# late_leaves.tcl    Late leaves of the clock tree moved up a level
# ============================================================================

# Sourced by eco.tcl on the routed database, with the extracted wires read.
# A leaf buffer whose latest register, on its net or behind a clock gate on
# it, comes later than the bound after the mean register arrival at SS first
# loses the buffers of one load above it, and else is driven from its
# parent's own input net, which takes the parent buffer and its wire out of
# the leaf's path. The gain is the arrival step across the buffer, so a
# buffer goes, and a leaf moves, only where that step leaves every register
# below it no earlier than the bound before the mean. eco.tcl runs the step
# again while it changes anything, up to eco(late_rounds) times, since a
# moved leaf slows the other leaves of its new parent. A parent left without loads is
# removed. The nets whose pins change are routed again, and the wires
# extracted again, before the repair that follows.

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

# A leaf's registers are those on its net and those behind a clock gate on
# it, below the gate's own buffers.
proc leaf_register_pins {net} {
    set found [register_clock_pins $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match clkbuf* [$inst getName]]} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[leaf_register_pins [$output getNet]]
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

proc arrival_range {sta_pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $sta_pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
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
    set leaf_pins [leaf_register_pins $leaf_net]
    if {[llength $leaf_pins] == 0} {
        continue
    }
    lassign [arrival_range $leaf_pins] earliest latest
    if {$latest > $late_limit} {
        lappend late_leaves [list $latest $leaf_net $leaf_pins $earliest]
    }
}

# The tree builder delays a branch whose sinks it takes for early with
# buffers of one load each, and a clock gate's own levels then make the
# registers behind it late: the inner packer's stage registers came 94 ps
# after the mean behind two such buffers (run 037). Above a late leaf, each
# buffer of one load whose input a tree buffer drives is taken out, as long
# as the earliest register below it stays no earlier than the bound before
# the mean.
proc single_load {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

set late_bypassed [dict create]
set late_gained [dict create]
foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
    lassign $entry arrival leaf_net leaf_pins earliest
    set inst [[$leaf_net getFirstOutput] getInst]
    set chain {}
    while {1} {
        set input [buffer_input $inst]
        if {$input eq ""} {
            break
        }
        set upper_driver [[$input getNet] getFirstOutput]
        if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} {
            break
        }
        set inst [$upper_driver getInst]
        set output [[$inst findITerm Y] getNet]
        if {[single_load $output] && [buffer_input $inst] ne ""} {
            set upper_input [buffer_input $inst]
            set upper_net_driver [[$upper_input getNet] getFirstOutput]
            if {$upper_net_driver ne "NULL" && [string match clkbuf* [[$upper_net_driver getInst] getName]]} {
                lappend chain $inst
            }
        }
    }
    # Each buffer taken out moves every register below it earlier, so the
    # steps of those below on the chain count against the bound as well.
    set gained 0.0
    foreach inst $chain {
        set step [expr {[iterm_arrival [$inst findITerm Y]] - [iterm_arrival [buffer_input $inst]]}]
        if {[dict exists $late_bypassed [$inst getName]]} {
            set gained [expr {$gained + $step}]
            continue
        }
        set below [leaf_register_pins [[$inst findITerm Y] getNet]]
        set earliest 1e9
        foreach pin $below {
            set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
        set moved [expr {$earliest - $gained - $step >= $early_limit}]
        puts [format "Late leaves: buffer %s of one load above %s, %d registers from %.1f ps, %.1f ps across it, %s" \
            [$inst getName] [$leaf_net getName] [llength $below] $earliest $step \
            [expr {$moved ? "taken out" : "kept"}]]
        if {$moved} {
            dict set late_bypassed [$inst getName] $inst
            set gained [expr {$gained + $step}]
        }
    }
    dict set late_gained [$leaf_net getName] $gained
}

set late_moves {}
set late_loads [dict create]
foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
    lassign $entry arrival leaf_net leaf_pins earliest
    set arrival [expr {$arrival - [dict get $late_gained [$leaf_net getName]]}]
    set earliest [expr {$earliest - [dict get $late_gained [$leaf_net getName]]}]
    if {$arrival <= $late_limit} {
        continue
    }
    set leaf_input [buffer_input [[$leaf_net getFirstOutput] getInst]]
    set parent [$leaf_input getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match clkbuf* [[$parent_driver getInst] getName]]} {
        continue
    }

    # nets of a buffer taken out are gone
    if {[dict exists $late_bypassed [[$parent_driver getInst] getName]]} {
        continue
    }
    set upper_driver [[[buffer_input [$parent_driver getInst]] getNet] getFirstOutput]
    if {$upper_driver ne "NULL" && [dict exists $late_bypassed [[$upper_driver getInst] getName]]} {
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
    set moved [expr {$earliest - $step >= $early_limit}]
    puts [format "Late leaves: %s, %d registers at %.1f to %.1f ps, %.1f ps across %s, %s" \
        [$leaf_net getName] [llength $leaf_pins] $earliest $arrival $step [[$parent_driver getInst] getName] \
        [expr {$moved ? [format "moved, due at %.1f ps" $due] : "kept"}]]
    if {$moved} {
        dict incr late_loads [$parent getName] -1
        lappend late_moves [list $leaf_input $parent [$parent_input getNet] $leaf_pins]
    }
}

if {[llength $late_moves] > 0 || [dict size $late_bypassed] > 0} {
    global_route -start_incremental
    set late_nets [dict create]
    set late_pins {}
    dict for {name inst} $late_bypassed {
        set input_net [[buffer_input $inst] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        foreach net [list $input_net $output_net] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        dict unset late_nets [$output_net getName]
        odb::dbNet_destroy $output_net
        dict set late_nets [$input_net getName] $input_net
    }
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
    puts [format "Late leaves: %d leaves moved, %d buffers of one load taken out, %d parents removed, %d nets routed again, their registers now %.1f ps on average, mean %.1f ps at SS" \
        [llength $late_moves] [dict size $late_bypassed] $removed [dict size $late_nets] \
        [expr {[llength $late_pins] > 0 ? [late_arrival $late_pins] : 0.0}] \
        [mean_clock_arrival [lindex $cts(clock) 0] SS]]
} else {
    puts "Late leaves: none moved"
}
