# ============================================================================
# geometry.tcl    Grid snapping, port lists and pins along an edge
# ============================================================================

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Offset of a strap pattern of two nets that centres it on a length
proc centred_offset {length pitch} {
    set spare [expr {$length - floor($length / $pitch) * $pitch}]
    return [expr {$spare / 2.0 + $pitch / 4.0}]
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Ports of the patterns in their order, each once
proc ordered_ports {patterns} {
    set ordered {}
    foreach pattern $patterns {
        foreach port [port_names $pattern] {
            if {[lsearch -exact $ordered $port] < 0} {
                lappend ordered $port
            }
        }
    }
    return $ordered
}

# Spreads the ports evenly from low to high (um) along one edge, each pin a
# track of its layer wide and on a track, with at least two tracks between
# neighbours.
proc spread_pins {ports edge layer_name low high depth} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set dbu    [$block getDbUnitsPerMicron]
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set tracks [$block findTrackGrid $layer]
    set width  [expr {[$layer getWidth] / double($dbu)}]

    if {$edge in {south north}} {
        set pattern [$tracks getGridPatternX 0]
    } else {
        set pattern [$tracks getGridPatternY 0]
    }
    set start [expr {[lindex $pattern 0] / double($dbu)}]
    set pitch [expr {[lindex $pattern 2] / double($dbu)}]

    set count [llength $ports]
    set first [expr {int(ceil(($low - $start) / $pitch - 1e-9))}]
    set last  [expr {int(floor(($high - $start) / $pitch + 1e-9))}]
    set step  [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < 2.0} {
        error "$count pins do not fit $low to $high um on the $edge edge at two $layer_name tracks a pin"
    }

    switch $edge {
        south {set across [expr {$depth / 2.0}]}
        north {set across [expr {[$die yMax] / double($dbu) - $depth / 2.0}]}
        west  {set across [expr {$depth / 2.0}]}
        east  {set across [expr {[$die xMax] / double($dbu) - $depth / 2.0}]}
    }

    set index 0
    foreach port $ports {
        set track [expr {$first + int(floor($index * $step + 1e-9))}]
        set along [expr {$start + $track * $pitch}]
        if {$edge in {south north}} {
            place_pin -pin_name $port -layer $layer_name \
                -location [list $along $across] -pin_size [list $width $depth]
        } else {
            place_pin -pin_name $port -layer $layer_name \
                -location [list $across $along] -pin_size [list $depth $width]
        }
        incr index
    }
    puts [format "Pins: %d on the %s edge on %s, %.1f tracks apart" $count $edge $layer_name $step]
}
