# ============================================================================
# macro_markers.tcl    DRC markers of named rules inside macro outlines
# ============================================================================

# Arguments: DRC marker list, DEF, LEF of each macro, then -rules and the
# rules that may only fall inside the outline of one of those macros.
lassign $argv markers_file def_file
set lef_files {}
set rules {}
set target lef_files
foreach argument [lrange $argv 2 end] {
    if {$argument eq "-rules"} {
        set target rules
        continue
    }
    lappend $target $argument
}
if {[llength $lef_files] == 0 || [llength $rules] == 0} {
    puts "FAIL  usage: macro_markers.tcl MARKERS DEF LEF... -rules RULE..."
    exit 1
}

# ----------------------------------------------------------------------------
# Macro sizes and placements
# ----------------------------------------------------------------------------

set sizes [dict create]
foreach lef_file $lef_files {
    set channel [open $lef_file r]
    set macro ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line match name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line match width height]} {
            dict set sizes $macro [list $width $height]
        }
    }
    close $channel
}
if {[dict size $sizes] == 0} {
    puts "FAIL  no macro size in [join $lef_files {, }]"
    exit 1
}

set channel [open $def_file r]
set def_text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text match units]} {
    puts "FAIL  no units in $def_file"
    exit 1
}
set outlines {}
foreach line [split $def_text "\n"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $line match instance master x y orient]} {
        continue
    }
    if {![dict exists $sizes $master]} {
        continue
    }
    lassign [dict get $sizes $master] width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    set left   [expr {double($x) / $units}]
    set bottom [expr {double($y) / $units}]
    lappend outlines [list $instance $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}
if {[llength $outlines] == 0} {
    puts "FAIL  no instance of [join [dict keys $sizes] {, }] in $def_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

set channel [open $markers_file r]
set inside 0
set outside 0
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        puts "FAIL  line $number of $markers_file is not a marker: $line"
        exit 1
    }
    lassign $line rule x1 y1 x2 y2
    if {$rule ni $rules} {
        continue
    }
    set owner ""
    foreach outline $outlines {
        lassign $outline instance left bottom right top
        if {min($x1, $x2) >= $left && max($x1, $x2) <= $right
                && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
            set owner $instance
            break
        }
    }
    if {$owner eq ""} {
        incr outside
        puts "FAIL  $rule at ($x1, $y1) ($x2, $y2) lies outside every macro outline"
    } else {
        incr inside
    }
}
close $channel

puts "macro markers: $inside of [join $rules {, }] inside [llength $outlines] macro outlines, $outside outside"
exit [expr {$outside > 0}]
