# ============================================================================
# views_judge.tcl    Hand-off views against the routed database
# ============================================================================

# level, figures folder, layout folder, modes as one word, corners
lassign $argv level folder layout_folder modes
set corners [lrange $argv 4 end]
set main_mode [lindex $modes 0]

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# The delivered constraints hold each budget as a number that gives the
# port its sign-off slack in the layout tool's timer, less the tightening
# that the writer made for the stock timers, so the delivered slack agrees
# to the rounding of four digits and of the parasitics' file, and must not
# depend on clock reconvergence pessimism removal. A stock timer may read a
# port less kindly than sign-off, never more. A Liberty view interpolates
# its tables, so it is held to the database's slack with the same file
# within 5 ps; its input pins carry the capacitance at which the port
# driver's delay plus the view's own table at the driver's slew equals the
# routed net's where the views are loaded so (flow/view_pin_load.tcl), else
# the whole pin capacitance, which took up to 6.3 ps on the top's inner hit
# inputs (run 028) and 1.5 ps on the tile.
set tolerance(constraints) 0.01
set tolerance(view)        5.0
set tolerance(size)        0.0005

set passed 0
set failed 0

proc judge {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $text"
    } else {
        incr failed
        puts "FAIL  $text"
    }
}

proc finish {} {
    global passed failed level
    puts "$level: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Lines of a figures file, each a list. A missing or empty file fails.
proc read_lines {path} {
    if {![file readable $path] || [file size $path] == 0} {
        judge 0 "no figures $path"
        finish
    }
    set file [open $path r]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    close $file
    return $lines
}

# Port slack of one kind as a dict: port -> {max min}
proc port_slack {lines kind} {
    set slack [dict create]
    foreach line $lines {
        if {[lindex $line 0] eq "slack" && [lindex $line 1] eq $kind} {
            dict set slack [lindex $line 2] [lrange $line 3 4]
        }
    }
    return $slack
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Least slack of a slack dict on one side: {slack port}
proc least_slack {slack side} {
    set least Inf
    set where ""
    dict for {port values} $slack {
        set value [lindex $values [expr {$side eq "max" ? 0 : 1}]]
        if {[finite $value] && $value < $least} {
            set least $value
            set where $port
        }
    }
    return [list $least $where]
}

# Largest gap between two slack dicts over the ports that both time, and
# the ports that only one of them times or knows. A free port may be timed
# by one side alone.
proc compare_slack {expected actual {free {}}} {
    set worst 0.0
    set where ""
    set odd {}
    dict for {port values} $expected {
        if {![dict exists $actual $port]} {
            lappend odd $port
            continue
        }
        foreach want $values have [dict get $actual $port] side {max min} {
            if {[finite $want] != [finite $have]} {
                if {$port ni $free} {
                    lappend odd "$port $side"
                }
                continue
            }
            if {![finite $want]} {
                continue
            }
            set gap [expr {$have - $want}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set where "$port $side"
            }
        }
    }
    foreach port [dict keys $actual] {
        if {![dict exists $expected $port]} {
            lappend odd $port
        }
    }
    return [list $worst $where $odd]
}

# How much more slack than sign-off a timer gives any port: the largest
# excess and the least (most negative) gap with their ports, the ports that
# it leaves untimed or doesn't know where sign-off times them, and how many
# it times where sign-off has no path
proc excess_slack {signoff actual} {
    set excess -Inf
    set excess_at ""
    set least Inf
    set least_at ""
    set untimed {}
    set extra 0
    dict for {port values} $signoff {
        if {![dict exists $actual $port]} {
            lappend untimed $port
            continue
        }
        foreach want $values have [dict get $actual $port] side {max min} {
            if {![finite $want]} {
                incr extra [finite $have]
                continue
            }
            if {![finite $have]} {
                lappend untimed "$port $side"
                continue
            }
            set gap [expr {$have - $want}]
            if {$gap > $excess} {
                set excess $gap
                set excess_at "$port $side"
            }
            if {$gap < $least} {
                set least $gap
                set least_at "$port $side"
            }
        }
    }
    return [list $excess $excess_at $least $least_at $untimed $extra]
}

# Pins as a dict: name -> {direction use {boxes}}
proc pin_table {lines kind} {
    set pins [dict create]
    foreach line $lines {
        if {[lindex $line 0] ne $kind} {
            continue
        }
        lassign $line - name direction use layer x0 y0 x1 y1
        if {![dict exists $pins $name]} {
            dict set pins $name [list $direction $use {}]
        }
        set entry [dict get $pins $name]
        lset entry 2 [lsort [concat [lindex $entry 2] [list [list $layer $x0 $y0 $x1 $y1]]]]
        dict set pins $name $entry
    }
    return $pins
}

proc first {lines key} {
    foreach line $lines {
        if {[lindex $line 0] eq $key} {
            return [lrange $line 1 end]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# LEF against the routed database
# ----------------------------------------------------------------------------

set first_figures [read_lines $folder/database_${main_mode}_[lindex $corners 0].txt]
set die  [first $first_figures die]
set size [first $first_figures lef_size]
judge [expr {[llength $size] == 2
        && abs([lindex $size 0] - [lindex $die 0]) <= $tolerance(size)
        && abs([lindex $size 1] - [lindex $die 1]) <= $tolerance(size)}] \
    "LEF size [join $size { x }] um, routed die [join $die { x }] um"

set routed_pins [pin_table $first_figures pin]
set lef_pins    [pin_table $first_figures lef_pin]
set signal_count 0
dict for {name entry} $routed_pins {
    if {[lindex $entry 1] eq "SIGNAL"} {
        incr signal_count
    }
}
judge [expr {[dict size $lef_pins] == [dict size $routed_pins]}] \
    "LEF pins [dict size $lef_pins], routed pins [dict size $routed_pins] ($signal_count signal)"

set missing {}
set differing {}
dict for {name entry} $routed_pins {
    if {![dict exists $lef_pins $name]} {
        lappend missing $name
    } elseif {[dict get $lef_pins $name] ne $entry} {
        lappend differing $name
    }
}
dict for {name entry} $lef_pins {
    if {![dict exists $routed_pins $name]} {
        lappend missing $name
    }
}
judge [expr {[llength $missing] == 0}] \
    "LEF and routed database name the same pins[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"
judge [expr {[llength $differing] == 0}] \
    "LEF pins match direction, use, layer and shapes[expr {[llength $differing] ? ": [llength $differing] differ, such as [lrange $differing 0 4]" : ""}]"
set obstructions [first $first_figures lef_obstructions]
judge [expr {[llength $obstructions] > 0}] "LEF obstructions on [join $obstructions {, }]"

# ----------------------------------------------------------------------------
# Each corner
# ----------------------------------------------------------------------------

foreach corner $corners {
    set upper   [string toupper $corner]
    set delivered_slack {}
    set free_ports {}

    foreach mode $modes {
        set writer   [read_lines $layout_folder/${level}_${mode}_$corner.slack]
        set database [read_lines $folder/database_${mode}_$corner.txt]
        set stock    [read_lines $folder/stock_${mode}_$corner.txt]
        set label    "$upper $mode"

        judge [expr {[first $database corner] eq $upper && [lindex [first $writer clock] 0] eq $upper
                && [first $stock corner] eq $upper}] \
            "$label: figures at $upper"

        # parasitics: every driver with a load annotated
        set annotation [first $database annotation]
        lassign $annotation unannotated partial unloaded loaded
        judge [expr {[llength $annotation] >= 4 && $loaded == 0 && $partial == 0}] \
            "$label: parasitics annotate every loaded net ($unloaded unloaded drivers left out, $loaded loaded and $partial partial missing[expr {$loaded ? ", such as [lrange $annotation 4 end]" : ""}])"

        # sign-off slack of every port, the writer's tightening of its
        # budgets for the stock timers and the ports left free
        set signoff [port_slack $writer shared]
        set expected $signoff
        set tightened 0
        set largest 0.0
        set free {}
        foreach line $writer {
            switch -- [lindex $line 0] {
                tightened {
                    lassign $line - port by_max by_min
                    lassign [dict get $expected $port] want_max want_min
                    dict set expected $port [list [expr {$want_max - $by_max}] [expr {$want_min - $by_min}]]
                    incr tightened [expr {($by_max > 0) + ($by_min > 0)}]
                    set largest [expr {max($largest, $by_max, $by_min)}]
                }
                free {
                    lappend free [lindex $line 1]
                }
            }
        }
        set delivered [port_slack $database shared]
        lassign [compare_slack $expected $delivered $free] worst where odd
        judge [expr {abs($worst) <= $tolerance(constraints) && [llength $odd] == 0}] \
            [format "%s: delivered constraints give every port its sign-off slack in the layout tool's timer, less the tightening of %d budgets by up to %.4f ps, largest gap %.4f ps%s%s%s" \
                $label $tightened $largest $worst [expr {$where ne "" ? " at $where" : ""}] \
                [expr {[llength $free] ? ", [join $free {, }] left free" : ""}] \
                [expr {[llength $odd] ? ", timed on one side only: [lrange $odd 0 4]" : ""}]]

        lassign [compare_slack $delivered [port_slack $database plain]] worst where odd
        judge [expr {abs($worst) <= $tolerance(constraints) && [llength $odd] == 0}] \
            [format "%s: delivered constraints give the same slack with clock reconvergence pessimism removal off, largest gap %.4f ps%s%s" \
                $label $worst [expr {$where ne "" ? " at $where" : ""}] \
                [expr {[llength $odd] ? ", timed on one side only: [lrange $odd 0 4]" : ""}]]

        # the stock timer's reading: no port kinder than sign-off
        set timer [first $stock timer]
        lassign [excess_slack $signoff [port_slack $stock stock]] excess excess_at least least_at untimed extra
        set known [expr {[dict size [port_slack $stock stock]] == [dict size $signoff]}]
        judge [expr {[llength $timer] == 2 && $known && [llength $untimed] == 0 && $excess <= $tolerance(constraints)}] \
            [format "%s: %s gives no port more slack than sign-off, largest excess %+.4f ps%s, least %+.4f ps at %s, %d sides timed by it alone%s%s" \
                $label [expr {[llength $timer] ? [lindex $timer 0] : "no stock timer"}] $excess \
                [expr {$excess_at ne "" ? " at $excess_at" : ""}] $least $least_at $extra \
                [expr {$known ? "" : ", [dict size [port_slack $stock stock]] ports against [dict size $signoff]"}] \
                [expr {[llength $untimed] ? ", untimed or unknown there: [lrange $untimed 0 4]" : ""}]]

        lassign [least_slack $delivered max] setup setup_at
        lassign [least_slack $delivered min] hold hold_at
        judge [expr {(![finite $setup] || $setup >= 0) && (![finite $hold] || $hold >= 0)}] \
            [format "%s: no port short of time with the delivered views, least setup slack %+.2f ps at %s, least hold slack %+.2f ps at %s" \
                $label $setup $setup_at $hold $hold_at]

        set clock [first $writer clock]
        if {[llength $clock] == 5} {
            lassign $clock - earliest mean latest registers
            puts [format "note  %s: register clock arrival %.1f to %.1f ps, mean %.1f ps, %d registers" \
                $label $earliest $latest $mean $registers]
        }
        dict set delivered_slack $mode $delivered
        dict set free_ports $mode $free
    }

    # Liberty view of each mode: its pins, and every port's slack through
    # it against the routed database's with the same constraints. A free
    # port is timed into clock gates that the view, written with the port
    # held, has no arcs for.
    foreach mode $modes {
        set liberty [read_lines $folder/liberty_${mode}_$corner.txt]
        set label   "$upper $mode"
        judge [expr {[first $liberty corner] eq $upper}] "$label: Liberty figures at $upper"
        set view_pins {}
        foreach line $liberty {
            if {[lindex $line 0] eq "lib_pin"} {
                dict set view_pins [lindex $line 1] [string toupper [lindex $line 2]]
            }
        }
        set mismatched {}
        set signal_pins 0
        dict for {name entry} $lef_pins {
            if {[lindex $entry 1] ni {SIGNAL CLOCK}} {
                continue
            }
            incr signal_pins
            if {![dict exists $view_pins $name] || [dict get $view_pins $name] ne [lindex $entry 0]} {
                lappend mismatched $name
            }
        }
        judge [expr {[llength $mismatched] == 0 && [dict size $view_pins] == $signal_pins}] \
            "$label: Liberty pins [dict size $view_pins], LEF signal pins $signal_pins, same names and directions[expr {[llength $mismatched] ? "; not so for [lrange $mismatched 0 4]" : ""}]"

        lassign [compare_slack [dict get $delivered_slack $mode] [port_slack $liberty view] [dict get $free_ports $mode]] worst where odd
        judge [expr {abs($worst) <= $tolerance(view) && [llength $odd] == 0}] \
            [format "%s: Liberty view gives each port's routed slack within %.1f ps, largest gap %+.2f ps%s%s" \
                $label $tolerance(view) $worst [expr {$where ne "" ? " at $where" : ""}] \
                [expr {[llength $odd] ? ", timed on one side only: [lrange $odd 0 4]" : ""}]]
    }
}

finish
