# ============================================================================
# top_regions.tcl    Spine registers held to their places in the spine
# ============================================================================

# The broadcast and stall registers sit at the centre of the tile array, with
# the merge's grant register, whose loop runs through every tile, the
# load-bus copy of each column under the tile pins that it drives, and the
# ROI output register at the east end. Each group gets a region of the
# spine's rows that the placer keeps its cells in. The placer keeps other
# cells out of a region, so each one is only as long as its cells need at the
# region density.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc is_tile {inst} {
    global floorplan
    return [expr {[[$inst getMaster] getName] eq $floorplan(tile_master)}]
}

# Tiles that a flop feeds or is fed by, through at most a few gates
proc tiles_around {flop levels} {
    set tiles {}
    set frontier [list $flop]
    set seen [list $flop]
    for {set level 0} {$level <= $levels && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL}} {
                    continue
                }
                if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[lsearch -exact $seen $neighbour] >= 0} {
                        continue
                    }
                    lappend seen $neighbour
                    if {[is_tile $neighbour]} {
                        lappend tiles $neighbour
                    } elseif {![[$neighbour getMaster] isSequential]} {
                        lappend next $neighbour
                    }
                }
            }
        }
        set frontier $next
    }
    return $tiles
}

# A region of rows from low to high (um) around a centre, as long as its
# cells need
proc make_region {name centre members density low high} {
    global margin core_east
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([dbu 1] * [dbu 1])}]
    }
    set length [expr {max(2.0, $area / $density / ($high - $low))}]
    set x0 [expr {max($margin, min($centre - $length / 2.0, $core_east - $length))}]
    set x1 [expr {$x0 + $length}]

    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "Region %-14s %4d cells, x %.1f to %.1f um" $name [llength $members] $x0 $x1]
}

# Tiles of one column of the array
proc column_tiles {column} {
    global floorplan
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_tile $inst] && [regexp $floorplan(tile_index) [$inst getName] -> bin]
                && $bin % 4 == $column} {
            lappend tiles $inst
        }
    }
    return $tiles
}

# Mean x in um of the tiles' pins whose names match
proc pin_centre {tiles pattern} {
    set sum 0.0
    set count 0
    foreach tile $tiles {
        foreach iterm [$tile getITerms] {
            if {[regexp $pattern [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no tile pin matches $pattern"
    }
    return [expr {$sum / $count / [dbu 1]}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

foreach column {0 1 2 3} {
    set column_flops($column) {}
}
set centre_flops {}
set free_flops {}

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $floorplan(centre_cells) $name]} {
        lappend centre_flops $inst
    } elseif {[regexp $floorplan(column_cells) $name]} {
        set votes {0 0 0 0}
        foreach tile [tiles_around $inst $floorplan(column_levels)] {
            regexp $floorplan(tile_index) [$tile getName] -> bin
            lset votes [expr {$bin % 4}] [expr {[lindex $votes [expr {$bin % 4}]] + 1}]
        }
        # A flop that only meets the tiles through other flops is left free
        set best [lindex [lsort -integer -decreasing $votes] 0]
        if {$best == 0} {
            lappend free_flops $name
            continue
        }
        lappend column_flops([lsearch -exact $votes $best]) $inst
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set array_centre [expr {$array_x + (3 * $column_step + $tile_width) / 2.0}]
make_region spine_centre $array_centre $centre_flops $floorplan(region_density) $spine_low $spine_high

# A load-bus copy drives the ld_* pins of its four tiles, which lie in the
# western half of each tile, so it is centred on those pins. Centred on the
# tile, the copies sent most of their outputs west out of their regions, and
# the top's global route found three times the overflow.
foreach column {0 1 2 3} {
    set centre [pin_centre [column_tiles $column] $floorplan(column_pins)]
    make_region spine_column_$column $centre $column_flops($column) \
        $floorplan(region_density) $spine_low $spine_high
}
puts "Spine flops left free: [llength $free_flops] ([lrange $free_flops 0 3])"

# The output register and the error flags go to the east end, across the
# full height of its rows, beside the ROI pins. The select that forms the
# register's next word from the spare entries stays outside the region, so
# the placer keeps it beside those entries and only the register's inputs
# cross the region's edge.
set output_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $floorplan(output_cells) [$inst getName]]} {
        lappend output_flops $inst
    }
}
make_region spine_output $core_east $output_flops $floorplan(output_density) $east_low $east_high
