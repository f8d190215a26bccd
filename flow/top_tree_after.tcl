# ============================================================================
# top_tree_after.tcl    Register files hung on the register tree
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

# Each pin joins the net of the nearest buffer in the tree that its own net
# now carries, through a BUFx12f of its own at the pins' centre, shared by
# the pins of one net. Hung on a leaf straight, a register file pin (25 fF)
# slowed the leaf's other registers to 64 ps of slew at TT, and the outer
# memories' read clocks, 150 um from their gate's tree, came 376 ps after
# the flops.
set hung [dict create]
foreach entry $memory_clocks {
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
    dict lappend hung [$net getName] $iterm
    puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {$gap / 1000.0}]]
}

dict for {net_name iterms} $hung {
    set loads {}
    set x 0
    set y 0
    foreach iterm $iterms {
        lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 1000.0 / [llength $iterms]}]
        set y [expr {$y + $pin_y / 1000.0 / [llength $iterms]}]
    }
    insert_buffer -buffer_cell $cts(root) -load_pins $loads -location [list $x $y] \
        -buffer_name memory_clock_buffer -net_name memory_clock_net
    puts [format "Clock tree: %d register file pins of %s on a buffer at (%.1f, %.1f)" \
        [llength $iterms] $net_name $x $y]
}
