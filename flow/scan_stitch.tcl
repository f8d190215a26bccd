# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[centre $inst]]
        }
    }
    return $flops
}

# Splits a list of {inst x y} into parts of equal count along x
proc split_by_x {flops parts} {
    set sorted [lsort -integer -index 1 $flops]
    set count  [llength $sorted]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Orders a group in vertical strips, up one strip and down the next, so that
# a chain with an even number of strips ends on the edge where it began.
proc snake_order {flops strips} {
    set order {}
    set strip 0
    foreach group [split_by_x $flops $strips] {
        if {$strip % 2 == 0} {
            set group [lsort -integer -increasing -index 2 $group]
        } else {
            set group [lsort -integer -decreasing -index 2 $group]
        }
        foreach flop $group {
            lappend order [lindex $flop 0]
        }
        incr strip
    }
    return $order
}

# Links the flops from head_net, SI to QN, and returns the net of the last QN
proc stitch {flops head_net} {
    set previous $head_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Removes the tie or buffer that drives an output port in the netlist, and
# any cell that drove only that one
proc free_port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    while {[llength $drivers] > 0} {
        set inst [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach source [[$iterm getNet] getITerms] {
                    if {[$source isOutputSignal]} {
                        lappend drivers [$source getInst]
                    }
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

# A buffer at the end of each chain keeps the port off the functional net
proc drive_port {source_net port buffer_master} {
    set block [ord::get_db_block]
    set port_net [free_port_net $port]
    set name [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_driver]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    return $buffer
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# Two chains, one in each half of the tile, from scan_in[c] to scan_out[c]
set flops [scan_flops]
set buffer_master [$db findMaster $scan(buffer)]

if {$design(top) eq "roi_tile"} {
    set chain 0
    foreach group [split_by_x $flops $scan(chains)] {
        set order [snake_order $group $scan(strips)]
        set head  [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set tail  [stitch $order $head]
        drive_port $tail "scan_out\[$chain\]" $buffer_master
        puts "Scan chain $chain: [llength $order] flops"
        incr chain
    }
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

# Chain k runs scan_in[k], a head flop beside the scan pins, an entry flop
# beside the tile's scan input, chain k mod 2 of tile k/2, an exit flop
# beside the tile's scan output, the other top flops near that tile, a tail
# flop beside the scan pins, and scan_out[k]. The scan ports have 355 ps in
# the functional mode and the farthest tile lies almost 600 um from them, so
# the head and tail flops keep every port path short, and the entry and exit
# flops keep the tile's own scan budgets.
proc point_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {point} {
    global flops free
    lassign $point px py
    set best -1
    set best_distance inf
    foreach index [array names free] {
        lassign [lindex $flops $index] inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
    }
    if {$best < 0} {
        error "too few top flops for the scan chains"
    }
    unset free($best)
    return [lindex $flops $best 0]
}

if {$design(top) ne "roi_tile"} {
    set tiles {}
    for {set tile 0} {$tile < $scan(tiles)} {incr tile} {
        set inst [$block findInst [format $scan(tile_instance) $tile]]
        if {$inst eq "NULL"} {
            error "no tile instance [format $scan(tile_instance) $tile]"
        }
        lappend tiles [list $inst {*}[centre $inst]]
        set near($tile) {}
    }
    # Spare flip-flops are fixed in their groups, so they take no place at a
    # chain's ends and go with the other flops below.
    set spares {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {[string match $spare(prefix)_* [[lindex $flops $index 0] getName]]} {
            lappend spares $index
        } else {
            set free($index) 1
        }
    }

    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set tile_inst [lindex $tiles [expr {$chain / 2}] 0]
        set half [expr {$chain % 2}]
        set head($chain)  [take_nearest [point_of [$block findBTerm "scan_in\[$chain\]"]]]
        set tail($chain)  [take_nearest [point_of [$block findBTerm "scan_out\[$chain\]"]]]
        set entry($chain) [take_nearest [point_of [$tile_inst findITerm "scan_in\[$half\]"]]]
        set exit($chain)  [take_nearest [point_of [$tile_inst findITerm "scan_out\[$half\]"]]]
    }

    # Each other flop goes to the nearest tile that still has room. The room
    # of a tile is a share of those flops, so that the west block's flops fill
    # the chains of the first column first and then spill east.
    set rest {}
    foreach index [lsort -integer [concat [array names free] $spares]] {
        lappend rest [lindex $flops $index]
    }
    set room [expr {int(ceil($scan(balance) * [llength $rest] / double($scan(tiles))))}]
    set pairs {}
    set index 0
    foreach flop $rest {
        lassign $flop inst x y
        for {set tile 0} {$tile < $scan(tiles)} {incr tile} {
            lassign [lindex $tiles $tile] tile_inst tile_x tile_y
            lappend pairs [list [expr {abs($x - $tile_x) + abs($y - $tile_y)}] $index $tile]
        }
        incr index
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index tile
        if {[dict exists $taken $index] || [llength $near($tile)] >= $room} {
            continue
        }
        dict set taken $index $tile
        lappend near($tile) [lindex $rest $index]
    }

    for {set tile 0} {$tile < $scan(tiles)} {incr tile} {
        set tile_inst [lindex $tiles $tile 0]
        set halves [split_by_x $near($tile) 2]
        for {set half 0} {$half < 2} {incr half} {
            set chain [expr {2 * $tile + $half}]

            set tile_input [$tile_inst findITerm "scan_in\[$half\]"]
            $tile_input disconnect
            set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            $tile_input connect [stitch [list $head($chain) $entry($chain)] $head_net]

            set tile_output [$tile_inst findITerm "scan_out\[$half\]"]
            $tile_output disconnect
            set tile_net [odb::dbNet_create $block "scan_[$tile_inst getName]_out_$half"]
            $tile_output connect $tile_net
            set order [concat [list $exit($chain)] \
                [snake_order [lindex $halves $half] $scan(strips)] [list $tail($chain)]]
            set driver($chain) [drive_port [stitch $order $tile_net] "scan_out\[$chain\]" $buffer_master]
            puts "Scan chain $chain: 2 top flops, [$tile_inst getName] chain $half, [llength $order] top flops"
        }
    }

    # The tail flops and port drivers are held in a region at the foot of the
    # west block. Left free, the timed placement drew a tail flop into the
    # spine, 330 um from its port, and the repair did not buffer that net.
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block scan_tails]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($floorplan(margin) * $dbu)}] [expr {round($floorplan(margin) * $dbu)}] \
        [expr {round(($floorplan(margin) + $floorplan(west_width)) * $dbu)}] \
        [expr {round(($floorplan(margin) + $scan(tail_height)) * $dbu)}]
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        $region addInst $tail($chain)
        $region addInst $driver($chain)
    }
}
