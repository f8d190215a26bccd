# ============================================================================
# scan_order.tcl    Top chains stitched again along the built clock tree
# ============================================================================

# A shift path between leaves that part near the root carries the derates of
# both branches, which hold repair made up with buffers. Each top chain keeps
# its head, entry, tile, exit and tail flops and its other flops, and these
# are stitched again in the tree's order: one leaf's flops together, one
# buffer's leaves together, siblings from the latest clocked to the earliest.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Scan inputs, block scan inputs and scan output ports reached from a net
# through repeaters, and the repeaters passed on the way
proc scan_targets {net} {
    set targets {}
    set repeaters {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                lappend repeaters [$inst getName]
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend nets $next
                }
            } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend targets [list block $inst]
            }
        }
    }
    return [list $targets $repeaters]
}

# The flops of chain k from its exit flop to its tail flop, and the
# repeaters on the way
proc chain_flops {chain} {
    global block scan
    set tile [$block findInst [format $scan(tile_instance) [expr {$chain / 2}]]]
    set net  [[$tile findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
    set flops {}
    set repeaters {}
    set port "scan_out\[$chain\]"
    while {1} {
        lassign [scan_targets $net] targets passed
        lappend repeaters {*}$passed
        if {[llength $targets] != 1} {
            error "scan chain $chain: [llength $targets] scan targets after [llength $flops] top flops"
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne $port} {
                error "scan chain $chain ends at $target"
            }
            return [list $flops $repeaters]
        }
        if {$kind ne "flop"} {
            error "scan chain $chain reaches [$target getName] after [llength $flops] top flops"
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Cells of the tree from the root to the cell that clocks the flop
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# Early arrival of the rising edge, which is the fast corner's
proc clock_arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    return [get_property $pin arrival_min_rise]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are {inst path arrival x y}. The flops of one leaf are walked from
# the one nearest the previous flop to the nearest left.
proc walk_leaf {flops} {
    global cursor
    set order {}
    while {[llength $flops] > 0} {
        lassign $cursor cx cy
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 3] - $cx) + abs([lindex $flop 4] - $cy)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order [lindex $flop 0]
        set cursor [lrange $flop 3 4]
    }
    return $order
}

# Groups the flops by their tree cell at depth, latest group first
proc tree_order {flops depth} {
    set groups [dict create]
    foreach flop $flops {
        set path [lindex $flop 1]
        set key [expr {$depth < [llength $path] ? [lindex $path $depth] : ""}]
        dict lappend groups $key $flop
    }
    if {[dict size $groups] == 1 && ![dict exists $groups ""]} {
        return [tree_order $flops [expr {$depth + 1}]]
    }
    set ranked {}
    dict for {key members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 2]}]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] $key]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set key [lindex $entry 1]
        if {$key eq ""} {
            lappend order {*}[walk_leaf [dict get $groups $key]]
        } else {
            lappend order {*}[tree_order [dict get $groups $key] [expr {$depth + 1}]]
        }
    }
    return $order
}

proc hop_length {order} {
    set length 0
    set previous ""
    foreach inst $order {
        set point [centre_of $inst]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
                + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
    }
    return $length
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set wire_before 0
set wire_after 0
set moved 0
set removed 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lassign [chain_flops $chain] flops repeaters
    set exit_flop [lindex $flops 0]
    set tail_flop [lindex $flops end]
    set middle [lrange $flops 1 end-1]

    set entries {}
    foreach inst $middle {
        lappend entries [list $inst [clock_path $inst] [clock_arrival $inst] {*}[centre_of $inst]]
    }
    set cursor [centre_of $exit_flop]
    set order [concat [list $exit_flop] [tree_order $entries 0] [list $tail_flop]]
    if {[llength $order] != [llength $flops]} {
        error "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
    }
    set wire_before [expr {$wire_before + [hop_length $flops]}]
    set wire_after  [expr {$wire_after + [hop_length $order]}]

    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set inst [lindex $order $index]
        set source [[$previous findITerm QN] getNet]
        set input [$inst findITerm SI]
        if {[$input getNet] ne $source} {
            $input disconnect
            $input connect $source
            incr moved
        }
    }

    # Repeaters of the old order that now drive nothing
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [lsort -unique $repeaters] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [output_net $inst]
            if {$net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne ""} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    puts "Scan order: chain $chain, [llength $order] top flops"
}
puts [format "Scan order: %d scan inputs moved, %d repeaters removed, shift wires %.0f um before and %.0f um after" \
    $moved $removed [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
