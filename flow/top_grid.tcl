# ============================================================================
# top_grid.tcl    Top power grid, rails to the M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails follow the rows of the west block and the spine. M5 and M6 straps
# stop at the tiles, whose own grid holds those layers, and cross the
# register files, which block only up to M4.
# The straps are centred on the core as in the tile.
set core [[ord::get_db_block] getCoreArea]
set core_width  [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set key [string tolower $layer]
    set length [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? $core_width : $core_height}]
    add_pdn_stripe -grid top -layer $layer -width $grid(${key}_width) \
        -pitch $grid(${key}_pitch) -offset [centred_offset $length $grid(${key}_pitch)] -snap_to_grid
}

# A second M5 pattern, a quarter pitch off the first, covers the west
# block and its channel, where the cells beside the register files hung on
# up to 4 um of rail from a strap of their net. The spine keeps one pattern.
set tile_west [$core dx]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(tile_master)} {
        set tile_west [expr {min($tile_west, [[$inst getBBox] xMin] - [$core xMin])}]
    }
}
set tile_west [expr {$tile_west / 1000.0}]
set west_offset [expr {[centred_offset $core_width $grid(m5_pitch)] + $grid(m5_pitch) / 4.0}]
set west_straps [expr {int(floor(($tile_west - $west_offset - $grid(m5_pitch) / 2.0) / $grid(m5_pitch))) + 1}]
add_pdn_stripe -grid top -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) \
    -offset $west_offset -number_of_straps $west_straps -snap_to_grid

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# ----------------------------------------------------------------------------
# Tiles and register files
# ----------------------------------------------------------------------------

# Each tile's M6 straps are its supply pins, and the M7 straps land on them.
define_pdn_grid -name tiles -macro -cells $floorplan(tile_master) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

# The register files' supply pins are M4 bars across the macro. Straps of
# their own, denser than the core's, carry them up through M5 and M7 to the
# M8 mesh, so that their current climbs over the macro instead of running
# along M6. The core's straps keep clear of each file's north and south
# edges, or the core M7 strap over the stack is cut into pieces between the
# files, and the piece beyond the last file joins nothing.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
    -cells [list $floorplan(outer_master) $floorplan(inner_master)] -halo $grid(macro_halo)
add_pdn_stripe -grid register_files -layer M5 -width $grid(macro_m5_width) \
    -pitch $grid(macro_m5_pitch) -offset [expr {$grid(macro_m5_pitch) / 4.0}] -snap_to_grid
add_pdn_stripe -grid register_files -layer M7 -width $grid(macro_m7_width) \
    -pitch $grid(macro_m7_pitch) -offset [expr {$grid(macro_m7_pitch) / 4.0}] -snap_to_grid
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Straps closer than the layer's spacing
# ----------------------------------------------------------------------------

# pdngen closes the M9 pattern with a VSS strap at the core's east edge,
# 0.27 um from the last VDD strap, which the router flags as a spacing
# fault. Of two straps that close, the one nearer the die's edge goes, with
# the vias that land on it.
proc via_top_layer {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
}

proc remove_strap {strap layer_name vertical} {
    lassign $strap low high net_name box
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach via [$swire getWires] {
            if {![$via isVia] || [via_top_layer $via] ne $layer_name} {
                continue
            }
            set via_low  [expr {$vertical ? [$via xMin] : [$via yMin]}]
            set via_high [expr {$vertical ? [$via xMax] : [$via yMax]}]
            if {$via_low >= $low && $via_high <= $high} {
                odb::dbSBox_destroy $via
            }
        }
    }
    odb::dbSBox_destroy $box

    # The top straps are also the supply pins: the pin that holds the strap
    # is made again without it.
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getName] ne $net_name} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set kept {}
            set found 0
            foreach pin_box [$bpin getBoxes] {
                set pin_low  [expr {$vertical ? [$pin_box xMin] : [$pin_box yMin]}]
                set pin_high [expr {$vertical ? [$pin_box xMax] : [$pin_box yMax]}]
                set pin_layer [$pin_box getTechLayer]
                if {[$pin_layer getName] eq $layer_name && $pin_low >= $low && $pin_high <= $high} {
                    set found 1
                } else {
                    lappend kept [list $pin_layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                }
            }
            if {!$found} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            if {[llength $kept] > 0} {
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $kept {
                    odb::dbBox_create $bpin {*}$shape
                }
                $bpin setPlacementStatus $status
            }
        }
    }
}

set block [ord::get_db_block]
foreach layer_name {M8 M9} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set die_high [expr {$vertical ? [[$block getDieArea] xMax] : [[$block getDieArea] yMax]}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set low  [expr {$vertical ? [$box xMin] : [$box yMin]}]
                set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
                lappend straps [list $low $high $net_name $box]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set removed 0
    for {set index 1} {$index < [llength $straps]} {incr index} {
        set lower [lindex $straps [expr {$index - 1}]]
        set upper [lindex $straps $index]
        set box [lindex $upper 3]
        set width  [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {[lindex $lower 2] eq [lindex $upper 2]
                || [lindex $upper 0] - [lindex $lower 1] >= [$layer getSpacing $width $length]} {
            continue
        }
        if {[lindex $lower 0] < $die_high - [lindex $upper 1]} {
            remove_strap $lower $layer_name $vertical
        } else {
            remove_strap $upper $layer_name $vertical
        }
        incr removed
    }
    puts "Grid: $removed $layer_name straps removed for spacing"
}

# ----------------------------------------------------------------------------
# Overlapping vias and M6 inside the tiles
# ----------------------------------------------------------------------------

# Where a core M6 strap ends inside a register file's halo, the core grid
# and the files' grid each put a via array on its crossing with a core M7
# strap, and the two arrays' cuts break the V6 spacing. Of two arrays of one
# net on one cut layer that overlap, the smaller goes.
proc box_area {box} {
    return [expr {double([$box getDX]) * [$box getDY]}]
}

proc overlap {first second} {
    return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

set removed 0
foreach net_name {VDD VSS} {
    array unset buckets
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set key "[via_top_layer $box] [expr {[$box xMin] / 2000}] [expr {[$box yMin] / 2000}]"
            lappend buckets($key) $box
        }
    }
    set gone {}
    foreach key [array names buckets] {
        set vias $buckets($key)
        for {set first 0} {$first < [llength $vias]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $vias]} {incr second} {
                set one [lindex $vias $first]
                set other [lindex $vias $second]
                if {$one in $gone || $other in $gone || ![overlap $one $other]} {
                    continue
                }
                if {[box_area $one] < [box_area $other]} {
                    lappend gone $one
                } else {
                    lappend gone $other
                }
            }
        }
    }
    foreach box $gone {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "Grid: $removed overlapping via arrays removed"

# A core M7 strap that straddles a tile's edge draws a short M6 landing
# beside the tile, closer to the tile's own M6 than the layer's spacing. Such
# a stub goes, with the vias on it; the strap reaches the core's M6 elsewhere.
set layer_m6 [[ord::get_db_tech] findLayer M6]
set reach [expr {2 * [$layer_m6 getSpacing]}]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(tile_master)} {
        continue
    }
    set tile_box [$inst getBBox]
    set outline [odb::Rect]
    $outline init [expr {[$tile_box xMin] - $reach}] [expr {[$tile_box yMin] - $reach}] \
        [expr {[$tile_box xMax] + $reach}] [expr {[$tile_box yMax] + $reach}]
    foreach net_name {VDD VSS} {
        set pieces {}
        set vias {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                } elseif {[$box getTechLayer] eq $layer_m6 && [overlap $box $outline]
                        && max([$box getDX], [$box getDY]) < 2 * [$block getDbUnitsPerMicron]} {
                    lappend pieces $box
                }
            }
        }
        set gone {}
        foreach piece $pieces {
            foreach via $vias {
                if {$via ni $gone && [via_top_layer $via] in {M6 M7} && [overlap $via $piece]} {
                    lappend gone $via
                    odb::dbSBox_destroy $via
                }
            }
            odb::dbSBox_destroy $piece
            incr removed
        }
    }
}
puts "Grid: $removed M6 stubs beside the tiles removed"
