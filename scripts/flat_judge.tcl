# ============================================================================
# flat_judge.tcl    Flat clock and path figures against the targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets of the specification (Targets)
# ----------------------------------------------------------------------------

# The skew's limit is 100 ps; release 1.4 takes back margin and holds it to
# 90 ps (Malabo-ROI specification, section 9.3).
set target(insertion_ps)  595.0
set target(skew_ps)       90.0
set target(tiles)         16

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
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Figures of one corner as a dict of "KIND NAME..." keys, with the corner
# and whether parasitics were read
proc read_figures {path} {
    if {![file readable $path]} {
        judge 0 "no figures $path"
        finish
    }
    set file [open $path r]
    set lines [split [read $file] "\n"]
    close $file
    set figures [dict create]
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        switch -regexp -matchvar part -- $line {
            {^corner (\S+)$} {
                dict set figures corner [lindex $part 1]
            }
            {^parasitics (\S+)$} {
                dict set figures parasitics [lindex $part 1]
            }
            {^netlists } {
            }
            {^reference (\S+) registers (\d+) mean (-?[0-9.]+) early (-?[0-9.]+) late (-?[0-9.]+)$} {
                dict set figures reference [lrange $part 1 5]
            }
            {^ports (\d+)$} {
                dict set figures ports [lindex $part 1]
            }
            {^port (\S+) (input|output) (setup|hold) (-?[0-9.]+)$} {
                lassign $part -> name direction check slack
                dict set figures "port $check" $name [list $slack $direction]
            }
            {^port (\S+) (input|output) (setup|hold) none (\S+)$} {
                lassign $part -> name direction check why
                dict set figures "port $check" $name [list none $direction $why]
            }
            {^end$} {
                dict set figures end 1
            }
            {^clock registers (\d+) top (\d+) tile (\d+)$} {
                dict set figures registers [lrange $part 1 3]
            }
            {^clock (insertion_max|insertion_min) (-?[0-9.]+) (\S+)$} {
                dict set figures [lindex $part 1] [lrange $part 2 3]
            }
            {^clock skew (-?[0-9.]+)$} {
                dict set figures skew [lindex $part 1]
            }
            {^clock level (top|tile) (-?[0-9.]+) (-?[0-9.]+)$} {
                dict set figures "level [lindex $part 1]" [lrange $part 2 3]
            }
            {^path (\S+) (\S+) (setup|hold) (none|-?[0-9.]+)(?: (\S+))?$} {
                dict set figures "path [lindex $part 1] [lindex $part 2] [lindex $part 3]" \
                    [lrange $part 4 5]
            }
            {^tile_budget (\S+) (input|output) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} {
                dict set figures "tile_budget [lindex $part 1]" [lrange $part 2 5]
            }
            {^worst (setup|hold) (-?[0-9.]+)$} {
                dict set figures "worst [lindex $part 1]" [lindex $part 2]
            }
            default {
                judge 0 "unread line in $path: $line"
                finish
            }
        }
    }
    if {![dict exists $figures corner] || ![dict exists $figures parasitics]} {
        judge 0 "$path names no corner or parasitics"
        finish
    }
    if {![dict exists $figures end]} {
        judge 0 "$path ends early"
        finish
    }
    judge [expr {[dict get $figures parasitics] eq "read"}] \
        "parasitics read at [dict get $figures corner]"
    return $figures
}

proc require {figures key path} {
    if {![dict exists $figures $key]} {
        judge 0 "no figure '$key' in $path"
        finish
    }
    return [dict get $figures $key]
}

lassign $argv mode slow_file fast_file

# ----------------------------------------------------------------------------
# Clock insertion and skew over both levels
# ----------------------------------------------------------------------------

if {$mode eq "clock"} {
    set slow [read_figures $slow_file]
    lassign [require $slow registers $slow_file] registers top tile
    judge [expr {$top > 0 && $tile > 0}] "$registers registers timed, $top in the top and $tile in the tiles"
    lassign [require $slow insertion_max $slow_file] latest late_pin
    lassign [require $slow insertion_min $slow_file] earliest early_pin
    set skew [require $slow skew $slow_file]
    judge [expr {$latest <= $target(insertion_ps)}] \
        [format "insertion delay %.1f ps at %s, limit %.0f ps" $latest $late_pin $target(insertion_ps)]
    judge [expr {$skew <= $target(skew_ps)}] \
        [format "skew %.1f ps from %s (%.1f ps) to %s, limit %.0f ps" \
            $skew $early_pin $earliest $late_pin $target(skew_ps)]
    foreach level {top tile} {
        if {[dict exists $slow "level $level"]} {
            lassign [dict get $slow "level $level"] low high
            puts [format "note  %s registers clocked from %.1f to %.1f ps" $level $low $high]
        }
    }
    finish
}

# ----------------------------------------------------------------------------
# Broadcast and stall paths into every tile
# ----------------------------------------------------------------------------

if {$mode ne "paths"} {
    puts stderr "usage: tclsh flat_judge.tcl clock SLOW | paths SLOW FAST"
    exit 2
}

set slow [read_figures $slow_file]
set fast [read_figures $fast_file]

# slack of each tile's worst path, ps
set slow_corner [dict get $slow corner]
set fast_corner [dict get $fast corner]
puts [format "%-10s %12s %12s %12s %12s %12s %12s" tile \
    "bc setup $slow_corner" "bc hold $slow_corner" "bc hold $fast_corner" \
    "st setup $slow_corner" "st hold $slow_corner" "st hold $fast_corner"]
for {set tile 0} {$tile < $target(tiles)} {incr tile} {
    set row [list u_tile_$tile]
    foreach group {broadcast stall} {
        foreach {figures check} [list $slow setup $slow hold $fast hold] {
            set key "path $group u_tile_$tile $check"
            lappend row [expr {[dict exists $figures $key] ? [lindex [dict get $figures $key] 0] : "missing"}]
        }
    }
    puts [format "%-10s %12s %12s %12s %12s %12s %12s" {*}$row]
}

foreach group {broadcast stall} {
    foreach {figures check file} [list $slow setup $slow_file $slow hold $slow_file $fast hold $fast_file] {
        set corner [dict get $figures corner]
        set worst  inf
        set where  ""
        set missing {}
        set failing {}
        for {set tile 0} {$tile < $target(tiles)} {incr tile} {
            set key "path $group u_tile_$tile $check"
            if {![dict exists $figures $key] || [lindex [dict get $figures $key] 0] eq "none"} {
                lappend missing u_tile_$tile
                continue
            }
            lassign [dict get $figures $key] slack endpoint
            if {$slack < $worst} {
                set worst $slack
                set where $endpoint
            }
            if {$slack < 0} {
                lappend failing u_tile_$tile
            }
        }
        judge [expr {[llength $missing] == 0}] \
            "$group paths found into [expr {$target(tiles) - [llength $missing]}] of $target(tiles) tiles, $check at $corner"
        if {[llength $missing] == 0} {
            judge [expr {[llength $failing] == 0}] \
                [format "%s %s at %s: worst slack %.1f ps at %s, %d tiles below zero" \
                    $group $check $corner $worst $where [llength $failing]]
        }
    }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# The budgets must count from a register of the top, ranked over the top's
# own registers and none of the tiles'.
foreach figures [list $slow $fast] file [list $slow_file $fast_file] {
    set corner [dict get $figures corner]
    lassign [require $figures reference $file] pin registers mean early late
    lassign [require $figures registers $file] all top tile
    judge [expr {![string match u_tile_* $pin] && $registers == $top}] \
        [format "budgets at %s count from %s at %.2f ps, against a mean of %.2f ps over %d registers, %d of them in the top" \
            $corner $pin [expr {($early + $late) / 2.0}] $mean $registers $top]
}

# ----------------------------------------------------------------------------
# Every port path
# ----------------------------------------------------------------------------

# Setup at the setup corner, hold at both hold corners (Malabo-ROI
# specification, section 9.1)
foreach figures [list $slow $fast] file [list $slow_file $fast_file] {
    set count [require $figures ports $file]
    foreach check {setup hold} {
        set found [expr {[dict exists $figures "port $check"] ? [dict size [dict get $figures "port $check"]] : 0}]
        judge [expr {$count > 0 && $found == $count}] \
            "$check figures for $found of $count ports at [dict get $figures corner]"
    }
}

proc port_paths {figures check} {
    if {![dict exists $figures "port $check"]} {
        return {}
    }
    set timed {}
    dict for {name entry} [dict get $figures "port $check"] {
        lassign $entry slack direction
        if {$slack ne "none"} {
            lappend timed [list $slack $name $direction]
        }
    }
    return [lsort -real -index 0 $timed]
}

foreach {figures check} [list $slow setup $slow hold $fast hold] {
    set corner [dict get $figures corner]
    set timed [port_paths $figures $check]
    if {[llength $timed] == 0} {
        judge 0 "no port path timed for $check at $corner"
        continue
    }
    set missed 0
    foreach entry $timed {
        lassign $entry slack name direction
        if {$slack < 0} {
            incr missed
            judge 0 [format "%s at %s on %s %s: %.2f ps" $check $corner $direction $name $slack]
        }
    }
    if {$missed == 0} {
        lassign [lindex $timed 0] slack name
        judge 1 [format "%s at %s on %d port paths: least %+.2f ps on %s" \
            $check $corner [llength $timed] $slack $name]
    }
}

foreach {figures check} [list $fast setup] {
    set timed [port_paths $figures $check]
    if {[llength $timed] > 0} {
        lassign [lindex $timed 0] slack name
        puts [format "note  %s at %s, no setup corner: least %+.2f ps on %s" \
            $check [dict get $figures corner] $slack $name]
    }
}

# Ports without a path, by the reason that the timing found. Any port
# without a reason fails.
foreach figures [list $slow $fast] {
    set corner [dict get $figures corner]
    set unjudged [dict create]
    foreach check {setup hold} {
        if {![dict exists $figures "port $check"]} {
            continue
        }
        dict for {name entry} [dict get $figures "port $check"] {
            lassign $entry slack direction why
            if {$slack eq "none"} {
                dict set unjudged $why $name 1
            }
        }
    }
    foreach {why text} {
        constant    "held constant by the mode"
        unconnected "connected to nothing"
        blocked     "reached only through a held port"
    } {
        if {[dict exists $unjudged $why]} {
            set names [dict keys [dict get $unjudged $why]]
            puts [format "note  %d ports without a path at %s, %s: %s" \
                [llength $names] $corner $text [join $names " "]]
        }
    }
    dict for {why names} $unjudged {
        if {$why ni {constant unconnected blocked}} {
            foreach name [dict keys $names] {
                judge 0 "no path at $corner on $name, and no reason found ($why)"
            }
        }
    }
}

foreach figures [list $slow $fast] file [list $slow_file $fast_file] {
    foreach check {setup hold} {
        if {[dict exists $figures "worst $check"]} {
            puts [format "note  whole design, worst %s slack at %s: %.1f ps" \
                $check [dict get $figures corner] [dict get $figures "worst $check"]]
        }
    }
}
finish
