# ============================================================================
# top_floorplan.tcl    Top outline, register files, tiles, pins and taps
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set x_step $floorplan(x_step)
set y_step $floorplan(y_step)

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every size follows from the tile's outline and the settings: the west
# block, four tile columns with their channels and an east channel across;
# four tile rows, their channels and the spine band up.
set tile_master [$db findMaster $floorplan(tile_master)]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set margin        $floorplan(margin)
set channel       [snap_up $floorplan(tile_channel) $x_step]
set row_channel   [snap_up $floorplan(tile_channel) $y_step]
set spine_channel [snap_up $floorplan(spine_channel) $y_step]
set spine_height  [expr {$floorplan(spine_rows) * 0.27}]
set west_width    [snap_up $floorplan(west_width) $x_step]
set east_channel  [snap_up $floorplan(east_channel) $x_step]
set column_step   [snap_up [expr {$tile_width + $channel}] $x_step]

set array_x [snap_up [expr {$margin + $west_width + $channel}] $x_step]
set die_width [snap_up [expr {$array_x + 3 * $column_step + $tile_width + $east_channel + $margin}] $x_step]

set row_y(1)   $margin
set row_y(2)   [expr {$row_y(1) + $tile_height + $row_channel}]
set spine_low  [expr {$row_y(2) + $tile_height + $spine_channel}]
set spine_high [expr {$spine_low + $spine_height}]
set row_y(3)   [snap_up [expr {$spine_high + $spine_channel}] $y_step]
set row_y(4)   [expr {$row_y(3) + $tile_height + $row_channel}]
set die_height [snap_up [expr {$row_y(4) + $tile_height + $margin}] $y_step]

puts [format "Die: %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Tile %.3f x %.3f um, west block %.3f um, spine %.3f to %.3f um" \
    $tile_width $tile_height $west_width $spine_low $spine_high]

set core_high [expr {$die_height - $margin}]
set core_east [expr {$die_width - $margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_east $core_high] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The top's cells go only into the west block and the spine. Every row spans
# the west block, and the rows of the spine run on to the east edge of the
# core, so the tile array holds no row. At the east end the rows also fill
# both spine channels up to the tiles' halo.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

set row_count  [expr {int(round(($core_high - $margin) / 0.27))}]
set west_sites [expr {int(round($west_width / $site_width))}]
set full_sites [expr {int(round(($core_east - $margin) / $site_width))}]
set east_sites [expr {int(round($floorplan(east_end) / $site_width))}]
set east_x     [expr {$core_east - $east_sites * $site_width}]
set east_low   [expr {$spine_low - $spine_channel + $floorplan(macro_halo)}]
set east_high  [expr {$spine_high + $spine_channel - $floorplan(macro_halo)}]

proc make_row {name sites x y orient} {
    global block site dbu
    odb::dbRow_create $block $name $site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        $orient HORIZONTAL $sites [$site getWidth]
}

for {set index 0} {$index < $row_count} {incr index} {
    set y [expr {$margin + $index * 0.27}]
    set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    if {$y >= $spine_low - 1e-6 && $y + 0.27 <= $spine_high + 1e-6} {
        make_row ROW_$index $full_sites $margin $y $orient
        continue
    }
    make_row ROW_$index $west_sites $margin $y $orient
    if {$east_sites > 0 && $y >= $east_low - 1e-6 && $y + 0.27 <= $east_high + 1e-6} {
        make_row ROW_EAST_$index $east_sites $east_x $y $orient
    }
}
puts [format "East end: rows from x = %.3f um, y = %.3f to %.3f um" $east_x $east_low $east_high]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Rows 3 and 4 north of the spine in R0, rows 1 and 2 south of it in MX, so
# that every tile's pin edge faces the spine.
set tiles [instances_of $floorplan(tile_master)]
if {[llength $tiles] != 16} {
    error "expected 16 tiles, found [llength $tiles]"
}
foreach inst $tiles {
    if {![regexp $floorplan(tile_index) [$inst getName] -> bin]} {
        error "tile [$inst getName] has no bin in its name"
    }
    set column [expr {$bin % 4}]
    set row    [expr {$bin / 4 + 1}]
    set orient [expr {$row <= 2 ? "MX" : "R0"}]
    set x [expr {$array_x + $column * $column_step}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Two stacks against the west edge: the outer memory down from the north
# edge of the core, the inner memory up from its south edge. Their M4 pins
# land on M4 tracks when each macro starts on the macro step.
set gap $floorplan(macro_gap)
set macro_step $floorplan(macro_step)
set y $core_high
foreach inst [instances_of $floorplan(outer_master)] {
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$y - $height}] $macro_step]
    place_macro -macro_name [$inst getName] -location [list $margin $y] \
        -orientation $floorplan(macro_orient) -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $gap}]
}
set outer_low [expr {$y + $gap}]

set y [snap_up $margin $macro_step]
foreach inst [instances_of $floorplan(inner_master)] {
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $margin $y] \
        -orientation $floorplan(macro_orient) -exact
    $inst setPlacementStatus FIRM
    set y [snap_up [expr {$y + $height + $gap}] $macro_step]
}
set inner_high [expr {$y - $gap}]
if {$inner_high > $outer_low} {
    error "the register file stacks overlap: inner to $inner_high um, outer from $outer_low um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Hit streams on the west edge beside the memory that each one fills, the
# crossing, reset and scan ports on the south edge under the west block with
# the clock at the corner, the ROI stream on the east edge at the spine.
spread_pins [ordered_ports $pins(outer_hits)] west $pins(west_layer) \
    $outer_low [expr {$core_high - 1.0}] $pins(depth)
spread_pins [ordered_ports $pins(inner_hits)] west $pins(west_layer) \
    [expr {$margin + 1.0}] $inner_high $pins(depth)
spread_pins [ordered_ports $pins(south)] south $pins(south_layer) \
    [expr {$margin + 0.5}] [expr {$margin + $west_width}] $pins(depth)
spread_pins [ordered_ports $pins(east)] east $pins(east_layer) \
    [expr {$spine_low - $spine_channel}] [expr {$spine_high + $spine_channel}] \
    $pins(depth)

set placed_ports [concat [ordered_ports $pins(outer_hits)] [ordered_ports $pins(inner_hits)] \
    [ordered_ports $pins(south)] [ordered_ports $pins(east)]]
foreach port [port_names *] {
    if {[lsearch -exact $placed_ports $port] < 0} {
        error "port $port has no edge"
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $taps(distance) \
    -tapcell_master $taps(master) \
    -endcap_master  $taps(master) \
    -halo_width_x   $floorplan(macro_halo) \
    -halo_width_y   $floorplan(macro_halo)
