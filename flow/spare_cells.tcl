# ============================================================================
# spare_cells.tcl    Spare cell groups, placed after the first placement
# ============================================================================

# Sourced by global_place.tcl after the placement for wire length and before
# scan stitching. Each group holds the level's fixed mix of spare cells
# (spare(mix)) and one tie cell, whose net ties every spare input. Outputs
# stay open. The groups sit where the logic is: their centres are spread
# over the placed logic cells, one group for each share of them, and a group
# is added wherever a logic cell would still be farther than spare(reach)
# from every centre. Each cell of a group goes to the free sites nearest the
# group's centre and is fixed there (FIRM), so the timed placement that follows and every
# later stage work round it. The gates and tie cells are dont_touch. The
# flip-flops are left free, since the tree builder stops at a dont_touch
# flip-flop; each is clocked from the root clock net, its scan enable is
# the scan enable net, and scan_stitch.tcl puts it on a chain like every
# other scan flop, so that only its D is tied.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    global spare_dbu
    return [expr {double($value) / $spare_dbu}]
}

proc spare_dbu_of {value} {
    global spare_dbu
    return [expr {round($value * $spare_dbu)}]
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

# A logic cell is a standard cell with a signal pin: macros, tiles and taps
# are not.
proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

# The cells are counted in bins of spare(bin) um, each taken at its centre
# with its count as weight, which keeps the search short at the top's size.
# A cell that the first placement left over a macro or a tile is not
# counted: legalization moves it off.
set spare_macros {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc spare_over_macro {x y} {
    global spare_macros
    foreach macro $spare_macros {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set spare_bin [spare_dbu_of $spare(bin)]
array unset spare_bins
set spare_logic_count 0
set spare_over 0
foreach inst [$spare_block getInsts] {
    if {![spare_is_logic $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_over_macro $x $y]} {
        incr spare_over
        continue
    }
    set bx [expr {$x / $spare_bin}]
    set by [expr {$y / $spare_bin}]
    incr spare_bins($bx,$by)
    incr spare_logic_count
}
# The pins of the level's register files count as logic too, since a change
# at a register file needs its spares beside the pins, each bin of them once,
# so that they draw the groups no more than the cells do.
set spare_pins 0
foreach inst [$spare_block getInsts] {
    if {![info exists design(macros)] || [[$inst getMaster] getName] ni $design(macros)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set bx [expr {(([$box xMin] + [$box xMax]) / 2) / $spare_bin}]
        set by [expr {(([$box yMin] + [$box yMax]) / 2) / $spare_bin}]
        if {![info exists spare_bins($bx,$by)]} {
            set spare_bins($bx,$by) 1
        }
        incr spare_pins
    }
}

set spare_points {}
foreach key [lsort [array names spare_bins]] {
    lassign [split $key ,] bx by
    lappend spare_points [list [expr {$bx * $spare_bin + $spare_bin / 2}] \
        [expr {$by * $spare_bin + $spare_bin / 2}] $spare_bins($key)]
}
if {$spare_logic_count == 0} {
    error "spare cells: no placed logic cells"
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

# Index of the centre nearest a point, and its distance
proc spare_nearest {centres x y} {
    set best -1
    set best_distance inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

# Farthest-point start: the first centre at the logic cell nearest the mean,
# each next one at the logic cell farthest from the centres so far. Then a
# few rounds move each centre to the cell nearest the mean of the cells
# nearest it, so that a centre never falls between two blocks of logic.
# Points are {x y count}.
proc spare_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0
    foreach point $points {
        lassign $point x y w
        set sum_x [expr {$sum_x + $w * $x}]
        set sum_y [expr {$sum_y + $w * $y}]
        incr sum_w $w
    }
    return [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
}

proc spare_centres {points count rounds} {
    lassign [spare_mean $points] mean_x mean_y
    set first [lindex [spare_nearest $points $mean_x $mean_y] 0]
    set centres [list [lindex $points $first]]

    set distances {}
    foreach point $points {
        lassign $point x y
        lassign [lindex $centres 0] cx cy
        lappend distances [expr {hypot($x - $cx, $y - $cy)}]
    }
    while {[llength $centres] < $count} {
        set far 0
        set far_distance -1
        set index 0
        foreach distance $distances {
            if {$distance > $far_distance} {
                set far_distance $distance
                set far $index
            }
            incr index
        }
        set centre [lindex $points $far]
        lappend centres $centre
        lassign $centre cx cy
        set updated {}
        foreach point $points distance $distances {
            lassign $point x y
            lappend updated [expr {min($distance, hypot($x - $cx, $y - $cy))}]
        }
        set distances $updated
    }

    for {set round 0} {$round < $rounds} {incr round} {
        array unset members
        foreach point $points {
            lassign $point x y
            lappend members([lindex [spare_nearest $centres $x $y] 0]) $point
        }
        set moved {}
        set index 0
        foreach centre $centres {
            if {![info exists members($index)]} {
                lappend moved $centre
            } else {
                set nearest [spare_nearest $members($index) {*}[spare_mean $members($index)]]
                lappend moved [lindex $members($index) [lindex $nearest 0]]
            }
            incr index
        }
        set centres $moved
    }
    return $centres
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Each row's blocked stretches: fixed cells (taps, macros, tiles), hard
# placement blockages and regions, whose rows belong to their own groups.
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_rows [lsort -integer -index 2 $spare_rows]

set spare_obstacles {}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM COVER LOCKED}} {
        set box [$inst getBBox]
        lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# blocked(row index) is a list of {x0 x1}
array unset spare_blocked
set row_index 0
foreach entry $spare_rows {
    lassign $entry row rx0 ry0 rx1 ry1
    set spare_blocked($row_index) {}
    incr row_index
}
proc spare_block_rect {x0 y0 x1 y1} {
    global spare_rows spare_blocked
    # the rows are sorted by their foot: find the first that ends above y0
    set low 0
    set high [llength $spare_rows]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $spare_rows $middle 4] <= $y0} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set row_index $low} {$row_index < [llength $spare_rows]} {incr row_index} {
        lassign [lindex $spare_rows $row_index] row rx0 ry0 rx1 ry1
        if {$ry0 >= $y1} {
            break
        }
        if {$rx0 < $x1 && $rx1 > $x0} {
            lappend spare_blocked($row_index) [list $x0 $x1]
        }
    }
}
foreach rect $spare_obstacles {
    spare_block_rect {*}$rect
}

# The x nearest want, on the row's sites, where width fits in the row and
# clear of its blocked stretches, or {} where none does
proc spare_fit {row_index want width} {
    global spare_rows spare_blocked
    lassign [lindex $spare_rows $row_index] row rx0 ry0 rx1 ry1
    set site [[$row getSite] getWidth]
    set gaps {}
    set x $rx0
    foreach span [lsort -integer -index 0 $spare_blocked($row_index)] {
        lassign $span b0 b1
        if {$b0 > $x} {
            lappend gaps [list $x $b0]
        }
        set x [expr {max($x, $b1)}]
    }
    if {$x < $rx1} {
        lappend gaps [list $x $rx1]
    }
    set best {}
    set best_distance inf
    foreach gap $gaps {
        lassign $gap g0 g1
        # first and last site origins in the gap
        set first [expr {$rx0 + int(ceil(double($g0 - $rx0) / $site)) * $site}]
        set last  [expr {$rx0 + int(floor(double($g1 - $width - $rx0) / $site)) * $site}]
        if {$last < $first} {
            continue
        }
        set x [expr {$rx0 + round(double($want - $rx0) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {abs($x - $want)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $x
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set spare_masters {}
foreach {name count} $spare(mix) {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_masters $master
    }
}
set spare_tie_master [$spare_db findMaster $spare(tie)]
if {$spare_tie_master eq "NULL"} {
    error "spare cells: no tie cell $spare(tie)"
}

set spare_clock_port  [$spare_block findBTerm $spare(clock)]
set spare_enable_port [$spare_block findBTerm $scan(enable)]
if {$spare_clock_port eq "NULL" || $spare_enable_port eq "NULL"} {
    error "spare cells: no port $spare(clock) or $scan(enable)"
}
set spare_clock_net  [$spare_clock_port getNet]
set spare_enable_net [$spare_enable_port getNet]

# A short name for each cell of the mix: nand2 for NAND2x1_ASAP7_75t_R
proc spare_kind {master} {
    regsub {x[0-9p]+f?_.*$} [$master getName] {} kind
    return [string tolower $kind]
}

# Places one cell at the free sites nearest a point, fixed, in its row's
# orientation, and marks its sites taken. Returns the distance moved.
proc spare_put {inst cx cy} {
    global spare_rows
    set width [[$inst getMaster] getWidth]
    set want [expr {$cx - $width / 2}]
    set best_row -1
    set best_x {}
    set best_distance inf
    set row_index 0
    foreach entry $spare_rows {
        lassign $entry row rx0 ry0 rx1 ry1
        set dy [expr {abs(($ry0 + $ry1) / 2 - $cy)}]
        if {$dy < $best_distance} {
            set x [spare_fit $row_index $want $width]
            if {$x ne ""} {
                set distance [expr {hypot($dy, $x - $want)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_row $row_index
                    set best_x $x
                }
            }
        }
        incr row_index
    }
    if {$best_row < 0} {
        error "spare cells: no free sites for [$inst getName]"
    }
    lassign [lindex $spare_rows $best_row] row rx0 ry0 rx1 ry1
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x $ry0
    $inst setPlacementStatus FIRM
    spare_block_rect $best_x $ry0 [expr {$best_x + $width}] $ry1
    return $best_distance
}

# Makes one group around a centre, each cell at the free sites nearest it,
# the tie cell first, and returns the centre of the group as laid
proc spare_place_group {cx cy} {
    global spare spare_masters spare_tie_master spare_block spare_clock_net \
        spare_enable_net spare_cells spare_group spare_farthest_place
    set prefix [format "%s_g%02d" $spare(prefix) $spare_group]

    set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
    $tie_net setSigType SIGNAL
    set tie [odb::dbInst_create $spare_block $spare_tie_master ${prefix}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    set cells [list $tie]

    array set copies {}
    foreach master $spare_masters {
        set kind [spare_kind $master]
        if {![info exists copies($kind)]} {
            set copies($kind) 0
        }
        set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$copies($kind)]
        incr copies($kind)
        lappend cells $inst
        incr spare_cells

        if {[$master isSequential]} {
            [$inst findITerm $spare(flop_data)] connect $tie_net
            [$inst findITerm $spare(flop_clock)] connect $spare_clock_net
            [$inst findITerm $spare(flop_enable)] connect $spare_enable_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach inst $cells {
        set moved [spare_put $inst $cx $cy]
        set spare_farthest_place [expr {max($spare_farthest_place, $moved)}]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    incr spare_group
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Groups for the share of the logic cells that the level's setting gives,
# spare(groups), then one more at the farthest logic cell for as long as any
# lies farther than the reach from every group as laid.
set spare_cells 0
set spare_group 0
set spare_farthest_place 0
set spare_laid {}
foreach centre [spare_centres $spare_points $spare(groups) $spare(rounds)] {
    lappend spare_laid [spare_place_group {*}[lrange $centre 0 1]]
}
# A logic cell that a group laid for it still leaves out of reach (one in a
# gap too narrow for free sites) is not tried again, and is left to the
# floorplan check.
set spare_reach [spare_dbu_of $spare(reach)]
set spare_added 0
array set spare_tried {}
while 1 {
    set far {}
    set far_distance -1
    foreach point $spare_points {
        lassign $point x y
        if {[info exists spare_tried($x,$y)]} {
            continue
        }
        set distance [lindex [spare_nearest $spare_laid $x $y] 1]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far $point
        }
    }
    if {$far_distance <= $spare_reach} {
        break
    }
    lassign $far x y
    set spare_tried($x,$y) 1
    lappend spare_laid [spare_place_group $x $y]
    incr spare_added
}
set spare_out_of_reach 0
foreach point $spare_points {
    lassign $point x y
    if {[lindex [spare_nearest $spare_laid $x $y] 1] > $spare_reach} {
        incr spare_out_of_reach [lindex $point 2]
    }
}

puts [format "Spare cells: %d groups (%d added for reach) of %d cells and a tie, %d spare cells for %d logic cells in %d bins (%.2f%%)" \
    $spare_group $spare_added [llength $spare_masters] $spare_cells $spare_logic_count [llength $spare_points] \
    [expr {100.0 * $spare_cells / $spare_logic_count}]]
puts "Spare cells: $spare_over logic cells over a macro not counted, $spare_pins register file pins counted"
puts [format "Spare cells: %d logic cells beyond the reach of %.1f um, farthest spare cell %.1f um from its group's centre" \
    $spare_out_of_reach $spare(reach) [spare_um $spare_farthest_place]]

# The stitching that follows shares this scope
unset -nocomplain inst iterm box bx by key row blockage region entry rx0 ry0 rx1 ry1 row_index rect \
    name count copy master centre x y point distance far far_distance
