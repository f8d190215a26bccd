# ============================================================================
# view_pin_load.tcl    Input pins of the Liberty views loaded as the routed nets
# ============================================================================

# A timing view gives each input pin the whole capacitance of its routed
# net, so a port driver charged with it takes longer than with the net's
# resistance between it and its loads: 6.3 ps more of setup on the top's
# inner hit inputs at TT (run 028). For one corner, in a session of its own,
# this script finds for each input the capacitance that puts the view's
# paths from that pin where the routed net puts them, rising and falling,
# late and early, and writes the views with it in place of the whole
# capacitance. Every other line of a view is kept as it is.
#
# A lumped load cannot give the driver both the delay and the slew of the
# routed net: the load that matches the delay gives a faster slew (35.3
# against 64.8 ps on ihit_data[249] at SS, run 034), and the view's tables
# read that slew. So the load matched is the one at which the driver's
# delay plus the view's own table at the driver's slew equals the same sum
# on the routed net (flow/view_drive.tcl gives both figures):
#   - a data input, late: its setup constraint, at the clock's routed slew;
#   - a data input, early: its hold constraint, subtracted;
#   - the clock input: its clock tree path, longest late, shortest early;
#   - an input without a table in the view: the delay alone.
# Each view is matched with its own tables, so the func and shift views of a
# corner may load a pin differently.
#
# The driver's delay and slew over a lumped load are measured on a small
# design of the corner's cells: feedthroughs from one input to one output,
# each output with its own load on a grid, driven as the ports are. Between
# the grid's loads the sum is interpolated; an input pin never gets more
# than its whole capacitance.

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
set routed_slew {}
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        corner {
            lassign $line - drive_corner - driver_cell driver_pin
        }
        drive {
            dict set routed [lindex $line 1] [lrange $line 2 5]
        }
        slew {
            dict set routed_slew [lindex $line 1] [lrange $line 2 5]
        }
    }
}
close $file
if {$drive_corner ne $corner} {
    error "$drive_in holds $drive_corner, not $corner"
}
dict for {pin delays} $routed {
    if {![dict exists $routed_slew $pin]} {
        error "$drive_in gives no slew of $pin"
    }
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

# delay and slew in ps of each load, by edge and side, as view_drive.tcl
# reads them
set curve {}
set slew_curve {}
foreach edge {rise fall} {
    foreach side {max min} {
        set delays {}
        set slews {}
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
            set slew [get_property $port slew_${side}_${edge}]
            if {![string is double -strict $slew]} {
                error "no $side $edge slew of the driver into [lindex $loads $i] fF"
            }
            lappend delays $found
            lappend slews $slew
        }
        dict set curve $edge/$side $delays
        dict set slew_curve $edge/$side $slews
    }
}

# ----------------------------------------------------------------------------
# The views' tables of each input pin
# ----------------------------------------------------------------------------

# Tables that the matching reads, by pin, as {kind/edge {template values}}:
# setup/rise, setup/fall, hold/rise, hold/fall from the constraint groups,
# latest/rise ... earliest/fall from the clock tree path groups. Templates
# as {name {variables indices}}; a table's own index replaces its template's.
proc read_tables {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    set templates {}
    set tables {}
    set related {}
    set template ""
    set pin ""
    set kind ""
    set table ""
    set values ""
    set indices {}
    foreach line [split $text "\n"] {
        if {$table ne ""} {
            if {[regexp {^\s*index_([12])\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> n list]} {
                dict set indices $n [split [string map {" " ""} $list] ,]
                continue
            }
            if {[regexp {^\s*values\s*\((.*)$} $line -> rest]} {
                set values $rest
            } elseif {$values ne ""} {
                append values $line
            }
            if {$values ne "" && [regexp {\)\s*;\s*$} $values]} {
                set rows {}
                foreach row [regexp -all -inline {"[^"]*"} $values] {
                    lappend rows [split [string map {" " "" "\"" ""} $row] ,]
                }
                dict set tables $pin $kind/$table [list $template_name $indices $rows]
                set table ""
                set values ""
            }
            continue
        }
        if {[regexp {^\s*lu_table_template\s*\((\S+)\)\s*\{} $line -> template]} {
            dict set templates $template {}
            continue
        }
        if {$template ne ""} {
            if {[regexp {^\s*(variable_[12])\s*:\s*(\S+)\s*;} $line -> key value]} {
                dict set templates $template $key $value
            } elseif {[regexp {^\s*index_([12])\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> n list]} {
                dict set templates $template index_$n [split [string map {" " ""} $list] ,]
            } elseif {[regexp {^\s*\}} $line]} {
                set template ""
            }
            continue
        }
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
            set kind ""
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set kind ""
            set related_name ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)"\s*;} $line -> name]} {
            set related_name $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            switch -- $type {
                setup_rising         { set kind setup }
                hold_rising          { set kind hold }
                max_clock_tree_path  { set kind latest }
                min_clock_tree_path  { set kind earliest }
                default              { set kind "" }
            }
            if {$kind in {setup hold}} {
                if {$related_name eq ""} {
                    error "$path: the $type group of $pin names no related pin before its type"
                }
                dict set related $pin $related_name
            }
        } elseif {$kind ne "" && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\((\S+)\)\s*\{} $line -> name template_name]} {
            set table [expr {[string match *rise* $name] ? "rise" : "fall"}]
            set indices {}
            set values ""
        }
    }
    return [list $templates $tables $related]
}

# Linear interpolation along a list of index points, extrapolated past its
# ends as the timer does: the position of x as {i fraction}.
proc position {points x} {
    set n [llength $points]
    if {$n == 1} {
        return {0 0.0}
    }
    set i 0
    while {$i < $n - 2 && $x > [lindex $points $i+1]} {
        incr i
    }
    set x0 [lindex $points $i]
    set x1 [lindex $points $i+1]
    return [list $i [expr {$x1 != $x0 ? ($x - $x0) / double($x1 - $x0) : 0.0}]]
}

# A table's value at the related pin's slew and the pin's own slew.
proc table_value {templates entry related_slew own_slew} {
    lassign $entry template_name indices rows
    if {$template_name eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set template [dict get $templates $template_name]
    set at {}
    foreach n {1 2} {
        if {![dict exists $template variable_$n]} {
            continue
        }
        switch -- [dict get $template variable_$n] {
            related_pin_transition      { set x $related_slew }
            constrained_pin_transition  -
            input_net_transition        { set x $own_slew }
            default {
                error "table template $template_name reads [dict get $template variable_$n]"
            }
        }
        set points [expr {[dict exists $indices $n] ? [dict get $indices $n] : [dict get $template index_$n]}]
        dict set at $n [position $points $x]
    }
    lassign [dict get $at 1] i fi
    set i1 [expr {min($i + 1, [llength $rows] - 1)}]
    if {![dict exists $at 2]} {
        # one variable: the values stand in one row, or one to a row
        set row [expr {[llength $rows] == 1 ? [lindex $rows 0] : [lmap r $rows {lindex $r 0}]}]
        set v0 [lindex $row $i]
        set v1 [lindex $row [expr {min($i + 1, [llength $row] - 1)}]]
        return [expr {$v0 + ($v1 - $v0) * $fi}]
    }
    lassign [dict get $at 2] j fj
    set r0 [lindex $rows $i]
    set r1 [lindex $rows $i1]
    set j1 [expr {min($j + 1, [llength $r0] - 1)}]
    set a [expr {[lindex $r0 $j] + ([lindex $r0 $j1] - [lindex $r0 $j]) * $fj}]
    set b [expr {[lindex $r1 $j] + ([lindex $r1 $j1] - [lindex $r1 $j]) * $fj}]
    return [expr {$a + ($b - $a) * $fi}]
}

# ----------------------------------------------------------------------------
# Matched capacitance of each input
# ----------------------------------------------------------------------------

# The term that the view adds to the driver's delay for a pin, an edge and a
# side, at the pin's slew; "" where the view has no table for it.
proc view_term {templates pin_tables related_slew edge side slew} {
    if {$side eq "max"} {
        foreach {kind sign} {latest 1 setup 1} {
            if {[dict exists $pin_tables $kind/$edge]} {
                return [expr {$sign * [table_value $templates [dict get $pin_tables $kind/$edge] $related_slew $slew]}]
            }
        }
    } else {
        foreach {kind sign} {earliest 1 hold -1} {
            if {[dict exists $pin_tables $kind/$edge]} {
                return [expr {$sign * [table_value $templates [dict get $pin_tables $kind/$edge] $related_slew $slew]}]
            }
        }
    }
    return ""
}

# The load at which the driver's delay plus the view's term reaches the
# routed net's sum, at most the pin's whole capacitance.
proc matched_load {templates pin_tables related_slew edge side target_delay target_slew whole} {
    global loads curve slew_curve
    set delays [dict get $curve $edge/$side]
    set slews [dict get $slew_curve $edge/$side]
    set term [view_term $templates $pin_tables $related_slew $edge $side $target_slew]
    if {$term eq ""} {
        set target $target_delay
    } else {
        set target [expr {$target_delay + $term}]
    }
    set low ""
    for {set i 0} {$i < [llength $loads]} {incr i} {
        set high [lindex $delays $i]
        if {$term ne ""} {
            set high [expr {$high + [view_term $templates $pin_tables $related_slew $edge $side [lindex $slews $i]]}]
        }
        if {$target <= $high} {
            if {$i == 0} {
                return 0.0
            }
            set c0 [lindex $loads $i-1]
            set c1 [lindex $loads $i]
            set load [expr {$high > $low ? $c0 + ($c1 - $c0) * ($target - $low) / ($high - $low) : $c1}]
            return [expr {min($load, $whole)}]
        }
        set low $high
    }
    return $whole
}

# the load that gives the driver a delay alone, for the report
proc delay_load {edge side delay whole} {
    global loads curve
    set delays [dict get $curve $edge/$side]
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

proc matched {source} {
    global whole routed routed_slew corner
    lassign [read_tables $source] templates tables related
    set effective {}
    set report {}
    set with_tables 0
    dict for {pin value} $whole {
        if {![dict exists $routed $pin]} {
            continue
        }
        set pin_tables [expr {[dict exists $tables $pin] ? [dict get $tables $pin] : {}}]
        set clock_slew {0 0 0 0}
        if {[dict exists $related $pin]} {
            set clock [dict get $related $pin]
            if {![dict exists $routed_slew $clock]} {
                error "$source: $pin is timed from $clock, whose routed slew is unknown"
            }
            set clock_slew [dict get $routed_slew $clock]
        }
        if {[dict size $pin_tables] > 0} {
            incr with_tables
        }
        # the related clock's routed rising slew, late for setup and early for hold
        lassign $clock_slew clock_rise_max clock_rise_min
        set loads_of {}
        set delay_loads {}
        foreach {edge side} {rise min rise max fall min fall max} {
            set index [expr {($edge eq "rise" ? 0 : 2) + ($side eq "max" ? 0 : 1)}]
            set delay [lindex [dict get $routed $pin] $index]
            set slew [lindex [dict get $routed_slew $pin] $index]
            set related_slew [expr {$side eq "max" ? $clock_rise_max : $clock_rise_min}]
            lappend loads_of [matched_load $templates $pin_tables $related_slew $edge $side $delay $slew $value]
            lappend delay_loads [delay_load $edge $side $delay $value]
        }
        dict set effective $pin $loads_of
        lassign $loads_of rise_early rise_late fall_early fall_late
        lassign $delay_loads - delay_rise - delay_fall
        lappend report [list $pin $value $rise_late $fall_late $delay_rise $delay_fall \
            [expr {max(abs($rise_late - $delay_rise), abs($fall_late - $delay_fall))}]]
    }
    puts "$source at $corner: [dict size $effective] of [dict size $whole] inputs matched, $with_tables of them with the view's tables"
    puts "  largest changes from the load that matches the delay alone (late, rising and falling):"
    foreach row [lrange [lsort -real -decreasing -index 6 $report] 0 9] {
        lassign $row pin value rise fall delay_rise delay_fall
        puts [format "  %-20s whole %7.3f fF, matched %7.3f and %7.3f fF, delay alone %7.3f and %7.3f fF" \
            $pin $value $rise $fall $delay_rise $delay_fall]
    }
    return $effective
}

# ----------------------------------------------------------------------------
# Views with the matched capacitance
# ----------------------------------------------------------------------------

proc rewrite {source target effective} {
    global corner driver_cell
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
            lappend lines "  /* Input pin capacitance: the load at which the port driver $driver_cell's delay plus this view's setup, hold or clock path table at the driver's slew equals the same sum on the routed net at $corner (flow/view_pin_load.tcl). */"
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
    rewrite $source $target [matched $source]
}
