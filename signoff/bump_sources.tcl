# ============================================================================
# bump_sources.tcl    Writes the top's bump feed points into its configuration
# ============================================================================

# Bumps stand 50 um apart on each rail, VDD centred at (12.5 + 50i, 12.5 + 50j)
# and VSS 25 um further in both directions. Each 16 um pad feeds the M9 straps
# of its net that lie wholly under it, at the pad's centre.
set pitch     50.0
set pad       16.0
set first     [dict create VDD 12.5 VSS 37.5]

lassign $argv def_file toml_file

# ----------------------------------------------------------------------------
# Die and M9 straps from the DEF
# ----------------------------------------------------------------------------

set file [open $def_file r]
set text [read $file]
close $file

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
set width  [expr {double($x1 - $x0) / $units}]
set height [expr {double($y1 - $y0) / $units}]

set special [string range $text [string first "\nSPECIALNETS" $text] [string first "\nEND SPECIALNETS" $text]]
set straps [dict create VDD {} VSS {}]
set net {}
foreach line [split $special "\n"] {
    regexp {^\s*- (\S+)} $line -> net
    if {[dict exists $straps $net] &&
        [regexp {M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> strap_width x ya xb yb] &&
        $x == $xb} {
        dict lappend straps $net [list [expr {double($x) / $units}] [expr {double($strap_width) / $units}]]
    }
}
foreach net {VDD VSS} {
    if {![llength [dict get $straps $net]]} {
        puts stderr "bump_sources.tcl: no M9 strap of $net in $def_file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set lines {}
foreach net {VDD VSS} {
    set points {}
    for {set x [dict get $first $net]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
        for {set y [dict get $first $net]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
            foreach strap [dict get $straps $net] {
                lassign $strap strap_x strap_width
                if {abs($strap_x - $x) + $strap_width / 2 <= $pad / 2} {
                    lappend points [format {["M9", %.3f, %.1f]} $strap_x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        puts stderr "bump_sources.tcl: no $net strap lies under a bump"
        exit 1
    }
    lappend lines "sources.$net = \["
    foreach point $points {
        lappend lines "    $point,"
    }
    lappend lines "\]"
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

set begin "# bump feed points: written by signoff/bump_sources.tcl from the placed DEF"
set end   "# end of bump feed points"
set file [open $toml_file r]
set toml [read $file]
close $file
set from [string first $begin $toml]
set to   [string first $end $toml]
if {$from < 0 || $to < $from} {
    puts stderr "bump_sources.tcl: $toml_file has no feed-point section"
    exit 1
}
set toml [string cat [string range $toml 0 [expr {$from - 1}]] $begin "\n" [join $lines "\n"] "\n" [string range $toml $to end]]
set file [open $toml_file w]
puts -nonewline $file $toml
close $file
puts "bump feed points: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on M9, die $width x $height um"
