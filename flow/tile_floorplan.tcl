# ============================================================================
# tile_floorplan.tcl    Tile outline, rows, pins and taps
# ============================================================================

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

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

set margin $floorplan(margin)
set die_width  [snap_up $floorplan(width) $floorplan(x_step)]
set die_height [snap_up $floorplan(height) $floorplan(y_step)]
puts [format "Outline: %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are spread evenly along the spine-facing edge, each on an M5 track.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set ordered_ports {}
foreach pattern $pins(order) {
    foreach port [port_names $pattern] {
        if {[lsearch -exact $ordered_ports $port] < 0} {
            lappend ordered_ports $port
        }
    }
}
foreach port [port_names *] {
    if {[lsearch -exact $ordered_ports $port] < 0} {
        error "port $port has no place in the pin order"
    }
}

set layer       [[ord::get_db_tech] findLayer $pins(layer)]
set tracks      [[ord::get_db_block] findTrackGrid $layer]
set track_start [expr {[lindex [$tracks getGridPatternX 0] 0] / 1000.0}]
set track_pitch [expr {[lindex [$tracks getGridPatternX 0] 2] / 1000.0}]
set pin_count   [llength $ordered_ports]
set span        [expr {$die_width - 2 * $pins(end_space)}]
set pin_step    [expr {$span / ($pin_count - 1)}]
if {$pin_step < 2 * $track_pitch} {
    error "$pin_count pins do not fit the edge at two tracks a pin"
}

# Pins are spread evenly along the edge, each on the nearest M5 track, and
# reach far enough in for the top's router to land on them.
set index 0
foreach port $ordered_ports {
    set x [expr {$pins(end_space) + $index * $pin_step}]
    set track [expr {round(($x - $track_start) / $track_pitch)}]
    set x [expr {$track_start + $track * $track_pitch}]
    place_pin -pin_name $port -layer $pins(layer) \
        -location [list $x [expr {$pins(depth) / 2.0}]] \
        -pin_size [list $pins(width) $pins(depth)]
    incr index
}
puts [format "Pins: %d on %s, %.3f um apart on average" $pin_count $pins(layer) $pin_step]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $taps(distance) \
    -tapcell_master $taps(master) \
    -endcap_master  $taps(master)
