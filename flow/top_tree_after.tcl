# ============================================================================
# top_tree_after.tcl    Register file clock gates hung on the register tree
# ============================================================================

set block [ord::get_db_block]

# Nets of the tree that the tree builder put under a net, every level, with
# the net itself where nothing was built under it
proc tree_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] {*}[tree_nets [$output getNet]]
            }
        }
    }
    if {[llength $nets] == 0} {
        return [list $net]
    }
    return $nets
}

proc distance {iterm net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

# Each gate's clock pin joins the net of the nearest buffer in the tree that
# its own net now carries, as a leaf register would. The gate then takes a
# drive strength that holds the macro pin under the clock slew limit: ICGx1
# gives about 200 ps there.
set hung [dict create]
foreach entry $memory_gates {
    lassign $entry iterm net_name
    set nearest {}
    foreach net [tree_nets [$block findNet $net_name]] {
        set gap [distance $iterm $net]
        if {$nearest eq {} || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $net]
        }
    }
    lassign $nearest gap net
    $iterm connect $net
    dict lappend hung [$net getName] [list $iterm $gap]
    set gate [$iterm getInst]
    $gate swapMaster [[ord::get_db] findMaster $cts(memory_gate)]
    puts [format "Clock tree: %s on %s, %.1f um from its driver" \
        [$gate getName] [$net getName] [expr {$gap / 1000.0}]]
}

# The engine's tree is sparse in the west block, and its nearest buffer lay
# up to 134 um from the outer memories' read gates, which then saw 205 ps of
# clock slew at SS. Where one gate lies further than the reach from the
# driver of its net, all the gates of that net share a buffer at their
# centre.
dict for {net_name entries} $hung {
    set far 0
    foreach entry $entries {
        if {[lindex $entry 1] > $cts(memory_reach) * 1000} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set loads {}
    set x 0
    set y 0
    foreach entry $entries {
        set iterm [lindex $entry 0]
        lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 1000.0 / [llength $entries]}]
        set y [expr {$y + $pin_y / 1000.0 / [llength $entries]}]
    }
    insert_buffer -buffer_cell $cts(root) -load_pins $loads -location [list $x $y] \
        -buffer_name memory_clock_buffer -net_name memory_clock_net
    puts [format "Clock tree: %d register file clock gates of %s on a buffer at (%.1f, %.1f)" \
        [llength $entries] $net_name $x $y]
}
