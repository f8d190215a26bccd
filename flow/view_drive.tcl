# ============================================================================
# view_drive.tcl    Port driver's delay into each routed input net
# ============================================================================

# One corner in a session of its own: the routed database with its
# extracted parasitics, every input driven by the port driver of the
# level's constraints from an edge of a virtual clock and nothing else
# constrained. Each input's driver delay (the port's arrival) and the slew
# that the driver gives the port are written for a rising and a falling
# edge, late and early, so that the Liberty views can give each input pin
# the capacitance that puts the view's paths from that pin where the routed
# net puts them (flow/view_pin_load.tcl).

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
set_thread_count $::env(LAYOUT_THREADS)

set out_dir   $::env(LAYOUT_OUT)
set drive_out $::env(LAYOUT_VIEW_DRIVE)

# The port driver, as the level's constraints name it
proc port_driver {sdc} {
    set file [open $sdc r]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]} $text -> cell pin]} {
        error "$sdc drives no input with set_driving_cell -lib_cell CELL -pin PIN \[all_inputs\]"
    }
    return [list $cell $pin]
}
lassign [port_driver $::env(LAYOUT_DRIVER_SDC)] driver_cell driver_pin

set design(register_flavours) $cts(register_flavours)
read_db $out_dir/6_final.odb
read_timing_views
read_spef $out_dir/6_final.spef

create_clock -name view_drive -period 10000
set_input_delay 0 -clock view_drive [all_inputs]
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]

# The port's arrival on the path that starts there is the driver's delay
# into the net as the timer sees it with the parasitics. The clock port's
# path would end nowhere, so a path delay ends it at a pin of its net.
proc drive_delay {port edge side} {
    set ends [find_timing_paths -${edge}_from $port -unconstrained -path_delay $side]
    if {[llength $ends] == 0} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[llength $loads] > 0} {
            set_max_delay 10000 -from $port -to [lindex $loads 0]
            set ends [find_timing_paths -${edge}_from $port -to [lindex $loads 0] -path_delay $side]
        }
    }
    if {[llength $ends] == 0} {
        return ""
    }
    foreach point [[lindex $ends 0] points] {
        if {[get_full_name [$point pin]] eq [get_full_name $port]} {
            return [format %.4f [expr {[$point arrival] * 1e12}]]
        }
    }
    return ""
}

set figures [open $drive_out.new w]
puts $figures [list corner $corner driver $driver_cell $driver_pin]
set timed 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set delays {}
    foreach edge {rise fall} {
        foreach side {max min} {
            lappend delays [drive_delay $port $edge $side]
        }
    }
    if {"" in $delays} {
        puts $figures [list untimed $name]
        continue
    }
    incr timed
    puts $figures [list drive $name {*}$delays]
    set slews {}
    foreach edge {rise fall} {
        foreach side {max min} {
            set slew [get_property $port slew_${side}_${edge}]
            if {![string is double -strict $slew]} {
                error "no $side $edge slew at $name"
            }
            lappend slews [format %.4f $slew]
        }
    }
    puts $figures [list slew $name {*}$slews]
}
close $figures
file rename -force $drive_out.new $drive_out
puts "drive delays and slews of $timed inputs at $corner into $drive_out"
