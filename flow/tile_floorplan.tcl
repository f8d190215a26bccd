# ============================================================================
# tile_floorplan.tcl    Tile outline, rows, pins and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Without a fixed outline the tile is sized from the netlist, with the area
# that the scan flops and placement repair are expected to add.
if {$floorplan(width) eq "" || $floorplan(height) eq ""} {
    set cell_area 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flops
        }
    }
    set db [ord::get_db]
    set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
    set scan_flop  [$db findMaster SDFHx1_ASAP7_75t_R]
    set scan_area [expr {$flops * ([$scan_flop getWidth] - [$plain_flop getWidth]) * [$scan_flop getHeight] * 1e-6}]
    set target [expr {($cell_area + $scan_area) * 1.08 / $floorplan(utilization)}]
    set floorplan(width)  [expr {sqrt($target * $floorplan(aspect))}]
    set floorplan(height) [expr {$target / $floorplan(width)}]
    puts [format "Outline sized from the netlist: %.1f um2 of cells, %d flops" $cell_area $flops]
}

set x_margin     $floorplan(x_margin)
set south_margin $floorplan(south_margin)
set north_margin $floorplan(north_margin)
set die_width  [snap_up $floorplan(width) $floorplan(x_step)]
set die_height [snap_up $floorplan(height) $floorplan(y_step)]
puts [format "Outline: %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $x_margin $south_margin [expr {$die_width - $x_margin}] [expr {$die_height - $north_margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port has its place in the order, spread along the spine-facing edge
set tile_ports [ordered_ports $pins(order)]
foreach port [port_names *] {
    if {[lsearch -exact $tile_ports $port] < 0} {
        error "port $port has no place in the pin order"
    }
}
spread_pins $tile_ports $pins(edge) $pins(layer) \
    $pins(end_space) [expr {$die_width - $pins(end_space)}] $pins(depth)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $taps(distance) \
    -tapcell_master $taps(master) \
    -endcap_master  $taps(master)
