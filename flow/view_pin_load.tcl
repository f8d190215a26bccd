# ============================================================================
# view_pin_load.tcl    Input pins of the Liberty views loaded as the routed nets
# ============================================================================

# A timing view gives each input pin the whole capacitance of its routed
# net, so a port driver charged with it takes longer than with the net's
# resistance between it and its loads: 6.3 ps more of setup on the top's
# inner hit inputs at TT (run 028). For one corner, in a session of its own,
# this script finds for each input the capacitance that takes the port
# driver as long as the routed net did (flow/view_drive.tcl), rising and
# falling, late and early, and writes the views with it in place of the
# whole capacitance. Every other line of a view is kept as it is.
#
# The driver's delay over a lumped load is measured on a small design of
# the corner's cells: feedthroughs from one input to one output, each output
# with its own load on a grid, driven as the ports are. Between the grid's
# loads the delay is interpolated; an input pin never gets more than its
# whole capacitance.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl

set drive_in  $::env(LAYOUT_VIEW_DRIVE)
set lumped    $::env(LAYOUT_VIEW_LUMPED)
set views     $::env(LAYOUT_VIEW_LIBS)
set probe_dir $::env(LAYOUT_VIEW_PROBE)
if {[llength $lumped] != [llength $views]} {
    error "LAYOUT_VIEW_LUMPED and LAYOUT_VIEW_LIBS name different numbers of views"
}
file mkdir $probe_dir

# ----------------------------------------------------------------------------
# Driver delay into the routed nets
# ----------------------------------------------------------------------------

set file [open $drive_in r]
set routed {}
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        corner {
            lassign $line - drive_corner - driver_cell driver_pin
        }
        drive {
            dict set routed [lindex $line 1] [lrange $line 2 5]
        }
    }
}
close $file
if {$drive_corner ne $corner} {
    error "$drive_in holds $drive_corner, not $corner"
}

# ----------------------------------------------------------------------------
# Whole pin capacitance of each input in the first view
# ----------------------------------------------------------------------------

proc input_capacitance {path} {
    set file [open $path r]
    set whole {}
    set pin ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            dict set whole $pin $value
            set pin ""
        }
    }
    close $file
    return $whole
}
set whole [input_capacitance [lindex $lumped 0]]
set largest 1.0
dict for {pin value} $whole {
    set largest [expr {max($largest, $value)}]
}

# ----------------------------------------------------------------------------
# Driver delay over a lumped load
# ----------------------------------------------------------------------------

# loads in fF: every 0.01 fF up to 2 fF, then every 0.05 fF to the largest pin
set loads {}
for {set i 0} {$i <= 200} {incr i} {
    lappend loads [expr {$i * 0.01}]
}
for {set load 2.05} {$load <= $largest + 0.05} {set load [expr {$load + 0.05}]} {
    lappend loads [format %.2f $load]
}

set netlist $probe_dir/view_probe_[string tolower $corner].v
set output [open $netlist w]
set names {}
set lines {}
for {set i 0} {$i < [llength $loads]} {incr i} {
    lappend names p$i q$i
    lappend lines "    input p$i;" "    output q$i;" "    assign q$i = p$i;"
}
puts $output "module view_probe ([join $names {, }]);"
puts $output [join $lines "\n"]
puts $output "endmodule"
close $output

set design(register_flavours) $cts(register_flavours)
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_timing_views
read_verilog $netlist
link_design view_probe

create_clock -name view_probe -period 10000
set_input_delay 0 -clock view_probe [all_inputs]
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
for {set i 0} {$i < [llength $loads]} {incr i} {
    set_load -pin_load [lindex $loads $i] [get_ports q$i]
}

# delay in ps of each load, by edge and side, as view_drive.tcl reads it
set curve {}
foreach edge {rise fall} {
    foreach side {max min} {
        set delays {}
        for {set i 0} {$i < [llength $loads]} {incr i} {
            set port [get_ports p$i]
            set found ""
            set ends [find_timing_paths -${edge}_from $port -unconstrained -path_delay $side]
            foreach point [[lindex $ends 0] points] {
                if {[get_full_name [$point pin]] eq "p$i"} {
                    set found [expr {[$point arrival] * 1e12}]
                    break
                }
            }
            if {$found eq ""} {
                error "no delay of the driver into [lindex $loads $i] fF"
            }
            lappend delays $found
        }
        dict set curve $edge/$side $delays
    }
}

# the load that gives a delay, at most the pin's whole capacitance
proc load_of {delays delay whole} {
    global loads
    if {$delay <= [lindex $delays 0]} {
        return 0.0
    }
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set high [lindex $delays $i]
        if {$delay <= $high} {
            set low [lindex $delays $i-1]
            set c0 [lindex $loads $i-1]
            set c1 [lindex $loads $i]
            set load [expr {$high > $low ? $c0 + ($c1 - $c0) * ($delay - $low) / ($high - $low) : $c1}]
            return [expr {min($load, $whole)}]
        }
    }
    return $whole
}

# ----------------------------------------------------------------------------
# Effective capacitance of each input
# ----------------------------------------------------------------------------

set effective {}
set report {}
dict for {pin value} $whole {
    if {![dict exists $routed $pin]} {
        continue
    }
    lassign [dict get $routed $pin] rise_max rise_min fall_max fall_min
    set rise_late  [load_of [dict get $curve rise/max] $rise_max $value]
    set rise_early [load_of [dict get $curve rise/min] $rise_min $value]
    set fall_late  [load_of [dict get $curve fall/max] $fall_max $value]
    set fall_early [load_of [dict get $curve fall/min] $fall_min $value]
    dict set effective $pin [list $rise_early $rise_late $fall_early $fall_late]
    lappend report [list $pin $value $rise_late $fall_late $rise_max $fall_max]
}
set report [lsort -real -decreasing -index 1 $report]
puts "effective input capacitance at $corner of [dict size $effective] of [dict size $whole] inputs, largest nets:"
foreach row [lrange $report 0 9] {
    lassign $row pin value rise fall rise_delay fall_delay
    puts [format "  %-20s whole %7.3f fF, effective %7.3f fF rising and %7.3f fF falling (driver %.2f and %.2f ps)" \
        $pin $value $rise $fall $rise_delay $fall_delay]
}

# ----------------------------------------------------------------------------
# Views with the effective capacitance
# ----------------------------------------------------------------------------

proc rewrite {source target} {
    global effective corner driver_cell
    set file [open $source r]
    set text [read $file]
    close $file
    set lines {}
    set pin ""
    set changed 0
    set noted 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> name]} {
            set pin [expr {[dict exists $effective $name] ? $name : ""}]
        } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne ""} {
            lassign [dict get $effective $pin] rise_early rise_late fall_early fall_late
            set indent [lindex [regexp -inline {^\s*} $line] 0]
            if {[regexp {^\s*capacitance\s*:} $line]} {
                set line [format "%scapacitance : %.4f;" $indent [expr {max($rise_late, $fall_late)}]]
                incr changed
            } elseif {[regexp {^\s*rise_capacitance\s*:} $line]} {
                set line [format "%srise_capacitance : %.6f;" $indent $rise_late]
            } elseif {[regexp {^\s*fall_capacitance\s*:} $line]} {
                set line [format "%sfall_capacitance : %.6f;" $indent $fall_late]
            } elseif {[regexp {^\s*rise_capacitance_range\s*\(} $line]} {
                set line [format "%srise_capacitance_range (%.6f, %.6f);" $indent $rise_early $rise_late]
            } elseif {[regexp {^\s*fall_capacitance_range\s*\(} $line]} {
                set line [format "%sfall_capacitance_range (%.6f, %.6f);" $indent $fall_early $fall_late]
            }
        }
        lappend lines $line
        if {!$noted && [regexp {^library\s*\(} $line]} {
            lappend lines "  /* Input pin capacitance: the load that gives the port driver $driver_cell the delay of the routed net at $corner (flow/view_pin_load.tcl). */"
            set noted 1
        }
    }
    if {$changed != [dict size $effective]} {
        error "$source: $changed input pins rewritten, [dict size $effective] expected"
    }
    set file [open $target.new w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    file rename -force $target.new $target
    puts "wrote $target with $changed input pins loaded as their routed nets"
}

foreach source $lumped target $views {
    rewrite $source $target
}
