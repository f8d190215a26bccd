# ============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ============================================================================

# The layout's settings, the placed DEF and its LEF files, technology first
source $::env(CHECK_SETTINGS)
set def_file  $::env(CHECK_DEF)
set lef_files $::env(CHECK_LEFS)
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]

# ----------------------------------------------------------------------------
# Targets of the specification (Floorplan, Layers, Scan)
# ----------------------------------------------------------------------------

set target(roi_tile,utilization)     58.0
set target(malabo_roi,utilization)   52.0
set target(utilization_band)          2.0
set target(roi_tile,top_layer)       M6
set target(malabo_roi,top_layer)     M7
set target(roi_tile,supply_layer)    M6
set target(malabo_roi,supply_layer)  M9
set target(roi_tile,chains)          2
set target(malabo_roi,chains)        32
set target(tile_pin_layer)           M5
set target(channel_max)              10.0
set target(aspect_low)               1.3
set target(aspect_high)              1.5
set target(centre_reach)             15.0
set target(east_reach)               15.0
set target(spare_share)               1.5
set target(spare_share_band)          0.3
set target(spare_area)                1.5
set target(spare_reach)              30.0
set target(malabo_roi,spare_near)    {outer_intake. inner_intake. roi_output. errors.}
set target(roi_tile,spare_near)      {}

set level  $design(top)
set faults {}
set passes 0

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL  $text"
}

proc pass {text} {
    global passes
    incr passes
    puts "pass  $text"
}

proc judge {ok text} {
    if {$ok} {
        pass $text
    } else {
        fault $text
    }
}

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [lindex [split $design(signal_layers) -] 1]
set top_clock  [lindex [split $design(clock_layers) -] 1]
judge [expr {[layer_number $top_signal] <= [layer_number $target($level,top_layer)]}] \
    "signal layers end at $top_signal, limit $target($level,top_layer)"
judge [expr {[layer_number $top_clock] <= [layer_number $target($level,top_layer)]}] \
    "clock layers end at $top_clock, limit $target($level,top_layer)"

set highest_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
            }
        }
    }
}
judge [expr {$highest_supply == [layer_number $target($level,supply_layer)]}] \
    "power grid reaches M$highest_supply, planned $target($level,supply_layer)"

set highest_pin 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
judge [expr {$highest_pin <= [layer_number $target($level,top_layer)]}] \
    "signal pins reach M$highest_pin, limit $target($level,top_layer)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Tile: cells and taps over the core. Top: the top's cells and the register
# files over the rows of the west block and the spine.
set core      [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[string match fakeregfile* [$master getName]]} {
            set macro_area [expr {$macro_area + $area}]
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$level eq "roi_tile"} {
    set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
} else {
    set region_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set region_area [expr {$region_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set region_area [expr {$region_area + $macro_area}]
}
# The targets are for the placed design (Malabo-ROI specification, section
# 9.3). A routed DEF also holds the clock tree, hold buffers and the repairs
# after placement, so there the figure is printed and not judged.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
if {$check_stage eq "3_place"} {
    judge [expr {abs($utilization - $target($level,utilization)) <= $target(utilization_band)}] \
        [format "utilization %.1f%%, target %.0f%% within %.0f points" \
            $utilization $target($level,utilization) $target(utilization_band)]
} else {
    puts [format "info  utilization %.1f%% at %s, not judged: the target is for placement" \
        $utilization $check_stage]
}
judge [expr {abs(100.0 * $floorplan(utilization) - $target($level,utilization)) < 0.01}] \
    [format "settings size the outline at %.0f%%" [expr {100.0 * $floorplan(utilization)}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set outside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
judge [expr {$outside == 0}] "$outside cells outside the core"

if {$level ne "roi_tile"} {
    set blocked 0
    set halo [expr {round($floorplan(macro_halo) * $dbu)}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set keep [$macro getBBox]
        set x0 [expr {[$keep xMin] - $halo}]
        set y0 [expr {[$keep yMin] - $halo}]
        set x1 [expr {[$keep xMax] + $halo}]
        set y1 [expr {[$keep yMax] + $halo}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr blocked
            }
        }
    }
    judge [expr {$blocked == 0}] "$blocked cells within $floorplan(macro_halo) um of a macro or tile"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    set names {}
    foreach bterm $found {
        lappend names [list [$bterm getName] $bterm]
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $names] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

if {$level eq "roi_tile"} {
    set wrong {}
    set ordered {}
    foreach pattern $pins(order) {
        foreach bterm [ports_matching $pattern] {
            if {[lsearch -exact $ordered $bterm] < 0} {
                lappend ordered $bterm
            }
        }
    }
    foreach bterm $ordered {
        if {[pin_edge $bterm] ne $pins(edge) || [pin_layer $bterm] ne $target(tile_pin_layer)} {
            lappend wrong [$bterm getName]
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    judge [expr {[llength $wrong] == 0 && [llength $ordered] == $signal_ports}] \
        "[llength $ordered] of $signal_ports pins on the $pins(edge) edge on $target(tile_pin_layer) ([llength $wrong] elsewhere)"

    set out_of_order 0
    set last -1
    foreach bterm $ordered {
        if {[pin_x $bterm] <= $last} {
            incr out_of_order
        }
        set last [pin_x $bterm]
    }
    judge [expr {$out_of_order == 0}] "pins in the order of the data flow ($out_of_order out of order)"
}

if {$level ne "roi_tile"} {
    set edges [list west $pins(outer_hits) west $pins(inner_hits) south $pins(south) east $pins(east)]
    set wrong {}
    set placed 0
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            foreach bterm [ports_matching $pattern] {
                incr placed
                if {[pin_edge $bterm] ne $edge} {
                    lappend wrong [$bterm getName]
                }
            }
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    judge [expr {[llength $wrong] == 0 && $placed == $signal_ports}] \
        "$placed of $signal_ports pins on their planned edges ([llength $wrong] elsewhere: [lrange $wrong 0 4])"

    set die  [$block getDieArea]
    set clock [$block findBTerm clk]
    set corner_distance [um [expr {[pin_x $clock] - [$die xMin] + [pin_y $clock] - [$die yMin]}]]
    judge [expr {$corner_distance < 5.0}] [format "clk %.1f um from the southwest corner" $corner_distance]

    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge [expr {$aspect >= $target(aspect_low) && $aspect <= $target(aspect_high)}] \
        [format "die %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Register files face east. Each tile faces the spine: its pins lie on the
# edge nearer the spine, which runs between the second and third rows.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set geometry [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$geometry yMin] + [$geometry yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

if {$level ne "roi_tile"} {
    set memory_faults {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in [list $floorplan(outer_master) $floorplan(inner_master)]} {
            if {[pin_side $inst] ne "east"} {
                lappend memory_faults [$inst getName]
            }
        } elseif {$master eq $floorplan(tile_master)} {
            lappend tiles $inst
        }
    }
    judge [expr {[llength $memory_faults] == 0}] \
        "register files with pins facing east ([llength $memory_faults] not: $memory_faults)"

    # Rows of tiles from the south, by the lower edge of each tile
    set levels {}
    foreach inst $tiles {
        lappend levels [[$inst getBBox] yMin]
    }
    set levels [lsort -integer -unique $levels]
    set tile_faults {}
    if {[llength $levels] != 4 || [llength $tiles] != 16} {
        lappend tile_faults "[llength $tiles] tiles in [llength $levels] rows"
    }
    foreach inst $tiles {
        set row [expr {[lsearch -exact $levels [[$inst getBBox] yMin]] + 1}]
        set facing [expr {$row <= 2 ? "north" : "south"}]
        set orient [expr {$row <= 2 ? "MX" : "R0"}]
        if {[pin_side $inst] ne $facing || [$inst getOrient] ne $orient} {
            lappend tile_faults "[$inst getName] in row $row is [$inst getOrient] with pins [pin_side $inst]"
        }
    }
    judge [expr {[llength $tile_faults] == 0}] \
        "tiles in R0 north of the spine and MX south of it, pins facing the spine ([join $tile_faults {, }])"

    # Channels between neighbouring tiles, and the spine band between rows
    set widest 0.0
    foreach a $tiles {
        set box_a [$a getBBox]
        foreach b $tiles {
            set box_b [$b getBBox]
            if {[$box_b xMin] > [$box_a xMax] && [$box_b yMin] == [$box_a yMin]} {
                set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
                set nearest($a,x) [expr {[info exists nearest($a,x)] ? min($nearest($a,x), $gap) : $gap}]
            }
            if {[$box_b yMin] > [$box_a yMax] && [$box_b xMin] == [$box_a xMin]} {
                set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
                set nearest($a,y) [expr {[info exists nearest($a,y)] ? min($nearest($a,y), $gap) : $gap}]
            }
        }
    }
    set band_low  [lindex $levels 1]
    set band_high [lindex $levels 2]
    foreach inst $tiles {
        set box [$inst getBBox]
        if {[info exists nearest($inst,x)]} {
            set widest [expr {max($widest, $nearest($inst,x))}]
        }
        # the gap from row 2 to row 3 is the spine band, not a channel
        if {[info exists nearest($inst,y)] && [$box yMin] != $band_low} {
            set widest [expr {max($widest, $nearest($inst,y))}]
        }
    }
    judge [expr {$widest <= $target(channel_max)}] \
        [format "channels between tiles at most %.2f um, limit %.0f um" $widest $target(channel_max)]

    # No top cell in the tile array outside the spine band
    set array_box [[lindex $tiles 0] getBBox]
    set array_x0 [$array_box xMin]
    set array_x1 [$array_box xMax]
    set array_y0 [$array_box yMin]
    set array_y1 [$array_box yMax]
    foreach inst $tiles {
        set box [$inst getBBox]
        set array_x0 [expr {min($array_x0, [$box xMin])}]
        set array_x1 [expr {max($array_x1, [$box xMax])}]
        set array_y0 [expr {min($array_y0, [$box yMin])}]
        set array_y1 [expr {max($array_y1, [$box yMax])}]
    }
    set row_two_top [expr {$band_low + [[[lindex $tiles 0] getBBox] dy]}]
    set strays 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [centre_of $inst] x y
        if {$x > $array_x0 && $x < $array_x1 && $y > $array_y0 && $y < $array_y1
                && !($y > $row_two_top && $y < $band_high)} {
            incr strays
        }
    }
    judge [expr {$strays == 0}] "$strays top cells in the tile array outside the spine"

    # Over a tile the top's supply stays on M7 and above
    set tile_top [layer_number $target(roi_tile,supply_layer)]
    set covering 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > $tile_top} {
                    continue
                }
                foreach inst $tiles {
                    set tile_box [$inst getBBox]
                    if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin]
                            && [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
                        incr covering
                        break
                    }
                }
            }
        }
    }
    judge [expr {$covering == 0}] "$covering supply shapes of the top on M1 to M6 over a tile"

    # Registers that meet every tile at the centre of the array, in the spine
    set array_centre [expr {($array_x0 + $array_x1) / 2}]
    set farthest 0
    set centre_count 0
    foreach inst [$block getInsts] {
        if {![regexp $floorplan(centre_cells) [$inst getName]]} {
            continue
        }
        incr centre_count
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $array_centre)}]
        if {$y < $row_two_top || $y > $band_high} {
            set distance [expr {$distance + 1000 * $dbu}]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    judge [expr {$centre_count > 0 && [um $farthest] <= $target(centre_reach)}] \
        [format "%d broadcast, stall and grant flops within %.1f um of the array's centre, limit %.0f um" \
            $centre_count [um $farthest] $target(centre_reach)]

    # ROI output register at the east end of the spine, next to the ROI pins
    set farthest 0
    set output_count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![regexp $floorplan(output_cells) [$inst getName]]} {
            continue
        }
        incr output_count
        lassign [centre_of $inst] x y
        set distance [expr {[$core xMax] - $x}]
        if {$y < $row_two_top || $y > $band_high} {
            set distance [expr {$distance + 1000 * $dbu}]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    judge [expr {$output_count > 0 && [um $farthest] <= $target(east_reach)}] \
        [format "%d ROI output flops within %.1f um of the core's east edge, limit %.0f um" \
            $output_count [um $farthest] $target(east_reach)]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Where a net leads along a chain, through buffers and inverters: scan inputs
# of flops, tile scan inputs and output ports
proc chain_targets {net} {
    set targets {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend targets [list tile $inst $pin]
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend targets [list port [$bterm getName]]
            }
        }
    }
    return $targets
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
judge [expr {$plain_flops == 0}] "$plain_flops flops without scan, $scan_flops scan flops"

set chained 0
set chain_faults 0
set lengths {}
for {set chain 0} {$chain < $target($level,chains)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fault "no port scan_in\[$chain\]"
        incr chain_faults
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set tiles  {}
    set end    ""
    while {$end eq ""} {
        set targets [chain_targets $net]
        set next {}
        foreach entry $targets {
            if {[lindex $entry 0] ne "port" || [string match scan_out* [lindex $entry 1]]} {
                lappend next $entry
            }
        }
        if {[llength $next] != 1} {
            set end "a break or fork ([llength $next] successors)"
            break
        }
        set entry [lindex $next 0]
        switch [lindex $entry 0] {
            flop {
                set inst [lindex $entry 1]
                if {[info exists on_chain($inst)]} {
                    set end "a loop at [$inst getName]"
                    break
                }
                set on_chain($inst) $chain
                incr length
                set net [[$inst findITerm QN] getNet]
            }
            tile {
                lassign $entry kind inst pin
                lappend tiles "[$inst getName]/$pin"
                set out_pin [string map {scan_in scan_out} $pin]
                set net [[$inst findITerm $out_pin] getNet]
            }
            port {
                set end [lindex $entry 1]
            }
        }
    }
    incr chained $length
    lappend lengths $length
    set expected "scan_out\[$chain\]"
    set ok [expr {$end eq [subst $expected]}]
    if {$level ne "roi_tile"} {
        set tile_pin [format "$scan(tile_instance)/scan_in\[%d\]" [expr {$chain / 2}] [expr {$chain % 2}]]
        set ok [expr {$ok && [llength $tiles] == 1 && [lindex $tiles 0] eq $tile_pin}]
    }
    if {!$ok} {
        incr chain_faults
        fault "chain $chain ends at $end after $length flops, through tiles {$tiles}"
    }
}
judge [expr {$chain_faults == 0}] \
    "$target($level,chains) chains from scan_in to scan_out, flops per chain [lsort -integer $lengths]"
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Every scan enable traced back to the port, with an even count of inversions
set enable_faults 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    set steps 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $steps < 64} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
            set net NULL
            break
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
        incr steps
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $scan(enable) || $inversions % 2} {
        incr enable_faults
    }
}
judge [expr {$enable_faults == 0}] "scan enable reaches every scan flop ($enable_faults do not)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of the level's mix with a tie cell each, their share of the placed
# standard cells and of their area, and the farthest that a logic cell, a
# register file pin or a listed block lies from its nearest group (straight
# line, centre to centre). Fill, decap and taps are not standard cells here.
proc is_filler {master} {
    global taps
    return [expr {[$master getName] eq $taps(master) || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

array unset spare_group_cells
set logic_cells {}
set standard_cells 0
set standard_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [is_filler $master]} {
        continue
    }
    incr standard_cells
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set standard_area [expr {$standard_area + $area}]
    if {[regexp "^$spare(prefix)_g(\[0-9\]+)_" [$inst getName] -> group]} {
        set group [scan $group %d]
        lappend spare_group_cells($group) $inst
        if {[$master getName] ne $spare(tie)} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        }
        continue
    }
    lappend logic_cells $inst
}

# the mix as {cell count} in name order
set mix {}
foreach {name count} $spare(mix) {
    dict incr mix $name $count
}
dict set mix $spare(tie) 1
set mix [lsort -stride 2 -index 0 $mix]
set bad_groups {}
set by_type [dict create]
set group_points {}
foreach group [lsort -integer [array names spare_group_cells]] {
    set found [dict create]
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach inst $spare_group_cells($group) {
        dict incr found [[$inst getMaster] getName]
        dict incr by_type [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {[lsort -stride 2 -index 0 $found] ne $mix} {
        lappend bad_groups $group
    }
    lappend group_points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set groups [array size spare_group_cells]
set type_text {}
foreach {name count} [lsort -stride 2 -index 0 $by_type] {
    lappend type_text "[regsub {_ASAP7_75t_.*} $name {}] $count"
}
judge [expr {$groups > 0 && [llength $bad_groups] == 0}] \
    "$groups spare groups of the mix and a tie ([join $type_text {, }]); groups off the mix: [llength $bad_groups] $bad_groups"

set share [expr {$standard_cells > 0 ? 100.0 * $spare_count / $standard_cells : 0.0}]
judge [expr {abs($share - $target(spare_share)) <= $target(spare_share_band)}] \
    [format "%d spare cells are %.2f%% of %d standard cells, target %.1f%% +- %.1f" \
        $spare_count $share $standard_cells $target(spare_share) $target(spare_share_band)]
set area_share [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}]
judge [expr {$spare_area > 0 && $area_share <= $target(spare_area)}] \
    [format "spare cells take %.1f um2, %.2f%% of the standard cell area, limit %.1f%%" \
        $spare_area $area_share $target(spare_area)]

proc nearest_group {x y} {
    global group_points
    set best inf
    foreach point $group_points {
        lassign $point gx gy
        set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
    }
    return $best
}

set farthest 0
set farthest_cell none
array unset near_block
foreach inst $logic_cells {
    lassign [centre_of $inst] x y
    set distance [nearest_group $x $y]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell [$inst getName]
    }
    foreach prefix $target($level,spare_near) {
        if {[string first $prefix [$inst getName]] == 0} {
            set near_block($prefix) [expr {max([info exists near_block($prefix)] ? $near_block($prefix) : 0, $distance)}]
        }
    }
}
judge [expr {[llength $group_points] > 0 && [um $farthest] <= $target(spare_reach)}] \
    [format "%d logic cells within %.1f um of a spare group (farthest %s), limit %.0f um" \
        [llength $logic_cells] [um $farthest] $farthest_cell $target(spare_reach)]
foreach prefix $target($level,spare_near) {
    judge [expr {[info exists near_block($prefix)] && [um $near_block($prefix)] <= $target(spare_reach)}] \
        [format "cells of %s within %s um of a spare group, limit %.0f um" [string trimright $prefix .] \
            [expr {[info exists near_block($prefix)] ? [format %.1f [um $near_block($prefix)]] : "none"}] \
            $target(spare_reach)]
}
# register files: each pin of each macro of the level
set macro_far 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ([info exists floorplan(tile_master)] && [$master getName] eq $floorplan(tile_master))} {
        continue
    }
    incr macro_count
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set distance [nearest_group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set macro_far [expr {max($macro_far, $distance)}]
    }
}
if {$macro_count > 0} {
    judge [expr {[um $macro_far] <= $target(spare_reach)}] \
        [format "pins of the %d register files within %.1f um of a spare group, limit %.0f um" \
            $macro_count [um $macro_far] $target(spare_reach)]
}

# Ties and open outputs: every input of a spare gate and the D of a spare
# flip-flop on the net of its group's tie cell, every output of a spare gate
# open; the flip-flops' clocks from the clock port through buffers alone
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set tie_faults {}
set clock_faults {}
foreach group [lsort -integer [array names spare_group_cells]] {
    foreach inst $spare_group_cells($group) {
        set master [$inst getMaster]
        if {[$master getName] eq $spare(tie)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$master isSequential]} {
                if {$pin eq $spare(flop_data)} {
                    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare(tie)} {
                        lappend tie_faults "[$inst getName]/$pin"
                    }
                } elseif {$pin eq $spare(flop_clock)} {
                    set steps 0
                    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $steps < 32} {
                        set driver [driver_of $net]
                        if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
                            set net NULL
                            break
                        }
                        set net [[$driver findITerm A] getNet]
                        incr steps
                    }
                    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $spare(clock)} {
                        lappend clock_faults [$inst getName]
                    }
                }
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare(tie)
                        || ![string match [format "%s_g%02d_*" $spare(prefix) $group] [$driver getName]]} {
                    lappend tie_faults "[$inst getName]/$pin"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend tie_faults "[$inst getName]/$pin"
            }
        }
    }
}
judge [expr {$groups > 0 && [llength $tie_faults] == 0}] \
    "spare inputs tied and outputs open ([llength $tie_faults] faults[expr {[llength $tie_faults] ? ": [lrange $tie_faults 0 4]" : ""}])"
judge [expr {$groups > 0 && [llength $clock_faults] == 0}] \
    "spare flip-flops clocked from $spare(clock) through buffers alone ([llength $clock_faults] are not)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passes passed, [llength $faults] failed"
if {[llength $faults] > 0} {
    exit 1
}
