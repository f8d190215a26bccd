# ============================================================================
# slvt_share.tcl    SLVT share of the standard cells at each level
# ============================================================================

# Taps, fillers and decaps are not counted, since they carry no logic, nor
# are macros and hardened blocks, which count at their own level.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh slvt_share.tcl LIMIT_PCT LEVEL=DEF ..."
    exit 2
}
set limit [lindex $argv 0]
set failed 0
set passed 0

foreach entry [lrange $argv 1 end] {
    lassign [split $entry =] level def_file
    if {![file readable $def_file]} {
        puts "FAIL  $level: no DEF $def_file"
        incr failed
        continue
    }

    set file [open $def_file r]
    set text [read $file]
    close $file
    set first [string first "\nCOMPONENTS " $text]
    set last  [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < $first} {
        puts "FAIL  $level: no COMPONENTS section in $def_file"
        incr failed
        continue
    }
    regexp {\nCOMPONENTS (\d+) ;} $text -> declared

    # cells by threshold flavour
    array unset count
    foreach flavour {R L SL} {
        set count($flavour) 0
    }
    set components 0
    set physical   0
    set other      0
    foreach line [split [string range $text $first $last] "\n"] {
        if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            continue
        }
        incr components
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr physical
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            incr count($flavour)
        } else {
            incr other
        }
    }
    if {$components != $declared} {
        puts "FAIL  $level: $components components read, $declared declared in $def_file"
        incr failed
        continue
    }
    set cells [expr {$count(R) + $count(L) + $count(SL)}]
    if {$cells == 0} {
        puts "FAIL  $level: no standard cells in $def_file"
        incr failed
        continue
    }

    set share [expr {100.0 * $count(SL) / $cells}]
    set line [format "%-10s  %6d SLVT of %6d cells, %5.1f%%, limit %s%%  (RVT %d, LVT %d; %d taps, fillers and decaps, %d macros and blocks not counted)" \
        $level $count(SL) $cells $share $limit $count(R) $count(L) $physical $other]
    if {$share <= $limit} {
        puts "pass  $line"
        incr passed
    } else {
        puts "FAIL  $line"
        incr failed
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
