# ============================================================================
# metal_eco.tcl    New cones bound to spare cells of the routed top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Pins of each signal net, to find the nets whose pins the change touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names PIN/[$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_before [net_pins]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare gate is free while its output is open, a spare flip-flop while its
# D is on its group's tie net, the input net that the group's tie cell
# drives.
proc tie_net_of {inst} {
    global spare
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $spare(tie) && [$other isOutputSignal]} {
                return $net
            }
        }
    }
    return NULL
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
    set file [open $::env(ECO_EXCLUDE) r]
    set excluded [split [string trim [read $file]] "\n"]
    close $file
}

array set free {}
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $spare(prefix)_* [$inst getName]] || [$master getName] eq $spare(tie)} {
        continue
    }
    incr spare_count
    if {[lsearch -exact $excluded [$inst getName]] >= 0} {
        continue
    }
    set tie [tie_net_of $inst]
    if {$tie eq "NULL"} {
        continue
    }
    if {[$master isSequential]} {
        set data [$inst findITerm $spare(flop_data)]
        if {[$data getNet] ne $tie} {
            continue
        }
    } else {
        set open 1
        foreach iterm [output_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} {
            continue
        }
    }
    lappend free([$master getName]) $inst
}
set free_count 0
foreach master [lsort [array names free]] {
    incr free_count [llength $free($master)]
    puts [format "Spares: %4d free %s" [llength $free($master)] $master]
}
puts "Spares: $free_count of $spare_count free, [llength $excluded] excluded"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set new_nets {}
set cells {}
set connects {}
set registers {}
set file [open $::env(ECO_EDITS) r]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net      { lappend new_nets [lindex $fields 1] }
        cell     { lappend cells [lrange $fields 1 end] }
        connect  { lappend connects [lrange $fields 1 end] }
        register { dict set registers [lindex $fields 1] [lindex $fields 2] }
        default  { error "unknown edit: $line" }
    }
}
close $file
puts "ECO: [llength $cells] cells to bind, [llength $connects] register inputs to connect again"

# ----------------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------------

# Each new cell is drawn to the drivers of the nets that it reads and to the
# readers of the net that it drives: start cells, register pins and the other
# new cells, bound or not. A few rounds of medians give every unbound cell
# a place, and the cell whose nearest free spare of its type lies closest is
# bound to it, until all are.
proc source_place {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [centre [$iterm getBBox]]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [centre [$bterm getBBox]]]
        }
    }
    return {}
}

proc is_output {master_name pin} {
    set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "$master_name has no pin $pin"
    }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc pin_place {reader} {
    set slash [string last / $reader]
    set inst [[ord::get_db_block] findInst [string range $reader 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $reader"
    }
    return [centre [[$inst findITerm [string range $reader [expr {$slash + 1}] end]] getBBox]]
}

# readers of each net that the edits name: new cells by name, register pins
# as instance/pin, and the new cell that drives it. A spare flip-flop's
# clock and scan pins stay as they are, so they read nothing new.
set readers [dict create]
set driver_of [dict create]
foreach cell $cells {
    set sequential [[[ord::get_db] findMaster [lindex $cell 1]] isSequential]
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin net_name
        if {[is_output [lindex $cell 1] $pin]} {
            dict set driver_of $net_name [lindex $cell 0]
        } elseif {!$sequential || $pin eq $spare(flop_data)} {
            dict lappend readers $net_name [lindex $cell 0]
        }
    }
}
foreach connect $connects {
    lassign $connect name pin net_name
    dict lappend readers $net_name $name/$pin
}

# anchors of each new cell: side (in or out) and a fixed place or a cell
set anchors [dict create]
foreach cell $cells {
    set name [lindex $cell 0]
    set sequential [[[ord::get_db] findMaster [lindex $cell 1]] isSequential]
    set drawn {}
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin net_name
        if {[is_output [lindex $cell 1] $pin]} {
            if {![dict exists $readers $net_name]} {
                continue
            }
            foreach other [dict get $readers $net_name] {
                if {[string first / $other] >= 0} {
                    lappend drawn [list out fixed [pin_place $other]]
                } else {
                    lappend drawn [list out cell $other]
                }
            }
        } elseif {!$sequential} {
            if {[dict exists $driver_of $net_name]} {
                lappend drawn [list in cell [dict get $driver_of $net_name]]
            } else {
                foreach spot [source_place $net_name] {
                    lappend drawn [list in fixed $spot]
                }
            }
        }
    }
    dict set anchors $name $drawn
}

# The median of the anchors, axis by axis, gives the shortest wires. Where
# two middle values tie, the cell goes to its readers' side, so that the
# long wire lies ahead of it, where the repeaters take it, and the later
# gates of the cone stay short.
proc median_place {points outputs} {
    set place {}
    foreach axis {0 1} {
        set values [lsort -real [lmap spot $points {lindex $spot $axis}]]
        set count [llength $values]
        set low  [lindex $values [expr {($count - 1) / 2}]]
        set high [lindex $values [expr {$count / 2}]]
        if {$low == $high || [llength $outputs] == 0} {
            lappend place [expr {round(($low + $high) / 2.0)}]
            continue
        }
        set toward 0.0
        foreach spot $outputs {
            set toward [expr {$toward + [lindex $spot $axis]}]
        }
        set toward [expr {$toward / [llength $outputs]}]
        lappend place [expr {abs($toward - $low) <= abs($toward - $high) ? $low : $high}]
    }
    return $place
}

# A spare flip-flop starts a new cycle, so it is placed halfway between the
# start places of its D cone and the places of the logic that it feeds. A
# wire across the die is then cut into two halves with a cycle each.
proc cell_spec {name} {
    global cells
    foreach cell $cells {
        if {[lindex $cell 0] eq $name} {
            return $cell
        }
    }
    error "no new cell $name"
}

proc cone_points {net_name direction} {
    global driver_of readers
    set points {}
    set seen [dict create]
    set queue [list $net_name]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net_name]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        if {$direction eq "in"} {
            if {![dict exists $driver_of $net_name]} {
                lappend points {*}[source_place $net_name]
                continue
            }
            set cell [cell_spec [dict get $driver_of $net_name]]
            if {[[[ord::get_db] findMaster [lindex $cell 1]] isSequential]} {
                continue
            }
            foreach connection [lrange $cell 2 end] {
                lassign [split $connection =] pin input
                if {![is_output [lindex $cell 1] $pin]} {
                    lappend queue $input
                }
            }
            continue
        }
        if {![dict exists $readers $net_name]} {
            continue
        }
        foreach reader [dict get $readers $net_name] {
            if {[string first / $reader] >= 0} {
                lappend points [pin_place $reader]
                continue
            }
            set cell [cell_spec $reader]
            if {[[[ord::get_db] findMaster [lindex $cell 1]] isSequential]} {
                continue
            }
            foreach connection [lrange $cell 2 end] {
                lassign [split $connection =] pin other
                if {[is_output [lindex $cell 1] $pin]} {
                    lappend queue $other
                } elseif {![dict exists $driver_of $other]} {
                    lappend points {*}[source_place $other]
                }
            }
        }
    }
    return $points
}

foreach cell $cells {
    if {![[[ord::get_db] findMaster [lindex $cell 1]] isSequential]} {
        continue
    }
    set data {}
    set output {}
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin net_name
        if {$pin eq $spare(flop_data)} {
            set data $net_name
        } elseif {[is_output [lindex $cell 1] $pin]} {
            set output $net_name
        }
    }
    set before [cone_points $data in]
    set after  [cone_points $output out]
    if {[llength $before] == 0 || [llength $after] == 0} {
        continue
    }
    lassign [median_place $before {}] x0 y0
    lassign [median_place $after {}] x1 y1
    set halfway [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict set anchors [lindex $cell 0] [list [list out fixed $halfway]]
    puts [format "ECO: %s placed halfway between (%.1f %.1f) and (%.1f %.1f) um" [lindex $cell 0] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

proc settle {places bound} {
    global anchors
    for {set round 0} {$round < 8} {incr round} {
        dict for {name spot} $places {
            if {[dict exists $bound $name]} {
                continue
            }
            set points {}
            set outputs {}
            foreach anchor [dict get $anchors $name] {
                lassign $anchor side kind value
                if {$kind eq "fixed"} {
                    set point $value
                } elseif {[dict exists $bound $value]} {
                    set point [dict get $bound $value place]
                } elseif {[dict get $places $value] ne {}} {
                    set point [dict get $places $value]
                } else {
                    continue
                }
                lappend points $point
                if {$side eq "out"} {
                    lappend outputs $point
                }
            }
            if {[llength $points] > 0} {
                dict set places $name [median_place $points $outputs]
            }
        }
    }
    return $places
}

proc nearest_free {master_name want} {
    global free
    set best -1
    set best_distance inf
    if {![info exists free($master_name)]} {
        return [list -1 inf]
    }
    set index 0
    foreach inst $free($master_name) {
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - [lindex $want 0]) + abs($y - [lindex $want 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

proc take_free {master_name inst} {
    global free
    set index [lsearch -exact $free($master_name) $inst]
    set free($master_name) [lreplace $free($master_name) $index $index]
}

set places [dict create]
set by_name [dict create]
foreach cell $cells {
    dict set places [lindex $cell 0] {}
    dict set by_name [lindex $cell 0] $cell
}

set bound [dict create]
set missed [dict create]
while {[dict size $bound] + [dict size $missed] < [llength $cells]} {
    set places [settle $places $bound]
    set pick {}
    set pick_distance inf
    dict for {name spot} $places {
        if {[dict exists $bound $name] || [dict exists $missed $name] || $spot eq {}} {
            continue
        }
        lassign [nearest_free [lindex [dict get $by_name $name] 1] $spot] index distance
        if {$index < 0} {
            dict set missed $name "no free spare [lindex [dict get $by_name $name] 1] for $name"
            continue
        }
        if {$distance < $pick_distance} {
            set pick_distance $distance
            set pick [list $name $index]
        }
    }
    if {$pick eq {}} {
        dict for {name spot} $places {
            if {![dict exists $bound $name] && ![dict exists $missed $name]} {
                dict set missed $name "$name connects to no start cell"
            }
        }
        break
    }
    lassign $pick name index
    set master_name [lindex [dict get $by_name $name] 1]
    set inst [lindex $free($master_name) $index]
    take_free $master_name $inst
    dict set bound $name [dict create inst $inst place [centre [$inst getBBox]] \
        cell [dict get $by_name $name] distance [expr {$pick_distance / double($dbu)}]]
}
dict for {name miss} $missed {
    puts "ECO: MISS $miss"
}
if {[dict size $missed] > 0} {
    error "[dict size $missed] new cells found no spare cell"
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# A net with a new reader farther than a hop from its driver, or with more
# than a hop of wire to its new readers in all, is driven through spare
# buffers, or pairs of spare inverters of one group. The first stage lies
# within half a hop of the driver, since the cone's gates are weak, and
# takes the readers beyond that. A hop of 80 um on the upper layers keeps
# each stage's slew near that of the cone's own gates.
set hop        [expr {round(80.0 * $dbu)}]
set first_hop  [expr {$hop / 2}]
set repeater_buffer   {}
set repeater_inverter {}
foreach master [array names free] {
    if {[string match BUF* $master]} {
        set repeater_buffer $master
    } elseif {[string match INV* $master]} {
        set repeater_inverter $master
    }
}

proc distance_between {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc spare_group {inst} {
    regsub {_[^_]+_[0-9]+$} [$inst getName] {} group
    return $group
}

# free repeaters: a buffer, or two inverters of one group
proc repeater_candidates {} {
    global free repeater_buffer repeater_inverter
    set candidates {}
    if {$repeater_buffer ne {} && [info exists free($repeater_buffer)]} {
        foreach inst $free($repeater_buffer) {
            lappend candidates [list [centre [$inst getBBox]] $inst]
        }
    }
    if {$repeater_inverter ne {} && [info exists free($repeater_inverter)]} {
        set by_group [dict create]
        foreach inst $free($repeater_inverter) {
            dict lappend by_group [spare_group $inst] $inst
        }
        dict for {group insts} $by_group {
            if {[llength $insts] >= 2} {
                lappend candidates [list [centre [[lindex $insts 0] getBBox]] [lrange $insts 0 1]]
            }
        }
    }
    return $candidates
}

# distance of a point from the segment between two places, in x and y
proc path_distance {point from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    lassign $point x y
    set dx [expr {double($x1 - $x0)}]
    set dy [expr {double($y1 - $y0)}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set t [expr {$length > 0 ? (($x - $x0) * $dx + ($y - $y0) * $dy) / $length : 0.0}]
    set t [expr {min(1.0, max(0.0, $t))}]
    return [expr {abs($x - ($x0 + $t * $dx)) + abs($y - ($y0 + $t * $dy))}]
}

proc net_driver_place {net_name} {
    global driver_of bound
    if {[dict exists $driver_of $net_name]} {
        return [dict get $bound [dict get $driver_of $net_name] place]
    }
    return [lindex [source_place $net_name] 0]
}

proc reader_place {reader} {
    global bound
    if {[string first / $reader] >= 0} {
        return [pin_place $reader]
    }
    return [dict get $bound $reader place]
}

# the pin of a new cell or register that reads a net moves to another net
proc move_reader {reader from to} {
    global bound connects
    if {[string first / $reader] < 0} {
        set entry [dict get $bound $reader]
        set cell [dict get $entry cell]
        set moved [lrange $cell 0 1]
        foreach connection [lrange $cell 2 end] {
            lassign [split $connection =] pin net_name
            if {$net_name eq $from && ![is_output [lindex $cell 1] $pin]} {
                set connection $pin=$to
            }
            lappend moved $connection
        }
        dict set entry cell $moved
        dict set bound $reader $entry
        return
    }
    set slash [string last / $reader]
    set name [string range $reader 0 [expr {$slash - 1}]]
    set pin [string range $reader [expr {$slash + 1}] end]
    set index [lsearch -exact $connects [list $name $pin $from]]
    lset connects $index [list $name $pin $to]
}

# The chain with the fewest stages, then the fewest inverter pairs, then
# the shortest path: each stage within a hop of the one before and nearer to
# the readers, the first within half a hop of the driver where one lies
# there, the last within a hop of the readers. Where none reaches, the
# chain that comes nearest is taken.
proc cost_less {first second} {
    foreach a $first b $second {
        if {$a < $b} {
            return 1
        }
        if {$a > $b} {
            return 0
        }
    }
    return 0
}

proc repeater_chain {start target candidates} {
    global hop first_hop
    set count [llength $candidates]
    set whole [distance_between $start $target]
    set limit $hop
    foreach candidate $candidates {
        set location [lindex $candidate 0]
        if {[distance_between $start $location] <= $first_hop && [distance_between $location $target] <= $whole} {
            set limit $first_hop
            break
        }
    }
    set cost [dict create]
    set previous [dict create]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $candidates $index] location insts
        set step [distance_between $start $location]
        if {$step <= $limit && [distance_between $location $target] <= $whole} {
            dict set cost $index [list 1 [expr {[llength $insts] - 1}] $step]
            dict set previous $index -1
        }
    }
    set done [dict create]
    set best -1
    set best_left inf
    while {1} {
        set pick -1
        dict for {index value} $cost {
            if {[dict exists $done $index]} {
                continue
            }
            if {$pick < 0 || [cost_less $value [dict get $cost $pick]]} {
                set pick $index
            }
        }
        if {$pick < 0} {
            break
        }
        dict set done $pick 1
        set here [lindex $candidates $pick 0]
        set left [distance_between $here $target]
        if {$left < $best_left} {
            set best_left $left
            set best $pick
        }
        if {$left <= $hop} {
            set best $pick
            break
        }
        lassign [dict get $cost $pick] stages pairs length
        for {set index 0} {$index < $count} {incr index} {
            if {[dict exists $done $index]} {
                continue
            }
            lassign [lindex $candidates $index] location insts
            set step [distance_between $here $location]
            if {$step > $hop || [distance_between $location $target] >= $left} {
                continue
            }
            set value [list [expr {$stages + 1}] [expr {$pairs + [llength $insts] - 1}] [expr {$length + $step}]]
            if {![dict exists $cost $index] || [cost_less $value [dict get $cost $index]]} {
                dict set cost $index $value
                dict set previous $index $pick
            }
        }
    }
    set chain {}
    for {set index $best} {$index >= 0} {set index [dict get $previous $index]} {
        set chain [linsert $chain 0 [lindex $candidates $index]]
    }
    return $chain
}

# Far readers within half a hop of one another share a chain, which ends
# at their centre.
proc clusters {members places} {
    global first_hop
    set count [llength $members]
    set group {}
    for {set index 0} {$index < $count} {incr index} {
        lappend group $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {[distance_between [lindex $places $first] [lindex $places $second]] > $first_hop} {
                continue
            }
            set old [lindex $group $second]
            set new [lindex $group $first]
            set group [lmap value $group {expr {$value == $old ? $new : $value}}]
        }
    }
    set result {}
    foreach label [lsort -unique -integer $group] {
        set names {}
        set x 0.0
        set y 0.0
        foreach index [lsearch -all -exact $group $label] {
            lappend names [lindex $members $index]
            set x [expr {$x + [lindex $places $index 0]}]
            set y [expr {$y + [lindex $places $index 1]}]
        }
        lappend result [list $names [list [expr {round($x / [llength $names])}] [expr {round($y / [llength $names])}]]]
    }
    return $result
}

set repeaters 0
set repeated_nets {}
set long_nets {}
foreach net_name [lsort [dict keys $readers]] {
    if {[string match 1'b* $net_name]} {
        continue
    }
    set start [net_driver_place $net_name]
    if {$start eq {}} {
        continue
    }
    set far {}
    set far_places {}
    set load 0
    set longest 0
    foreach reader [dict get $readers $net_name] {
        set location [reader_place $reader]
        set distance [distance_between $start $location]
        incr load $distance
        set longest [expr {max($longest, $distance)}]
        if {$distance > $first_hop} {
            lappend far $reader
            lappend far_places $location
        }
    }
    if {($load <= $hop && $longest <= $hop) || [llength $far] == 0} {
        continue
    }
    foreach cluster [clusters $far $far_places] {
        lassign $cluster members target
        set chain [repeater_chain $start $target [repeater_candidates]]
        set here $start
        set input $net_name
        foreach stage $chain {
            lassign $stage location insts
            foreach inst $insts {
                set master_name [[$inst getMaster] getName]
                take_free $master_name $inst
                set name eco_repeater_$repeaters
                set output eco_repeater_net_$repeaters
                incr repeaters
                lappend new_nets $output
                set mterms {}
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL"} {
                        lappend mterms [$mterm getName]=[expr {[$mterm getIoType] eq "OUTPUT" ? $output : $input}]
                    }
                }
                dict set bound $name [dict create inst $inst place $location \
                    cell [list $name $master_name {*}$mterms] \
                    distance [expr {[path_distance $location $start $target] / double($dbu)}]]
                dict set driver_of $output $name
                set input $output
            }
            set here $location
        }
        foreach reader $members {
            move_reader $reader $net_name $input
        }
        set length [expr {[distance_between $start $target] / double($dbu)}]
        if {[llength $chain] > 0} {
            lappend repeated_nets [list $net_name [llength $chain] $length [llength $members]]
        }
        set last_hop [expr {[distance_between $here $target] / double($dbu)}]
        if {$last_hop > $hop / double($dbu)} {
            lappend long_nets [list $net_name $last_hop]
        }
    }
}
foreach entry $repeated_nets {
    lassign $entry net_name stages length members
    puts [format "ECO: %s: %.1f um to %d of its readers, repeater stages: %d" $net_name $length $members $stages]
}
foreach entry $long_nets {
    lassign $entry net_name length
    puts [format "ECO: %s keeps a last stage of %.1f um, with no free repeater nearer" $net_name $length]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A spare flip-flop keeps its clock, scan enable and scan input. Its output
# already feeds the next scan input, so that net takes the new readers in
# place of the edit's own net.
set aliases [dict create]
dict for {name entry} $bound {
    set inst [dict get $entry inst]
    foreach connection [lrange [dict get $entry cell] 2 end] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set aliases $net_name [[$iterm getNet] getName]
            puts "ECO: $net_name is the scan net [[$iterm getNet] getName] of [$inst getName]/$pin"
        }
    }
}

proc design_net {name} {
    global aliases
    if {[dict exists $aliases $name]} {
        set name [dict get $aliases $name]
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

foreach name $new_nets {
    if {![dict exists $aliases $name]} {
        odb::dbNet_create $block $name
    }
}

# The spare and its tie net are dont_touch, which also bars new connections,
# so both are freed for the edit and marked again after it. Of a flip-flop
# only D and the output are taken from the edit.
set marked_nets {}
set marked_cells {}
dict for {name entry} $bound {
    set inst [dict get $entry inst]
    set tie [tie_net_of $inst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked_cells $inst
    }
    if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend marked_nets $tie
    }
    foreach connection [lrange [dict get $entry cell] 2 end] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        if {$net_name eq "1'b0"} {
            continue
        }
        if {[[$inst getMaster] isSequential] && $pin ne $spare(flop_data) && ![$iterm isOutputSignal]} {
            set kept [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
            if {$kept ne $net_name} {
                puts "ECO: [$inst getName]/$pin stays on $kept, not $net_name"
            }
            continue
        }
        if {$net_name eq "1'b1"} {
            error "$name/$pin is tied high, and the spare groups have only low ties"
        }
        if {[$iterm isOutputSignal] && [dict exists $aliases $net_name]} {
            continue
        }
        $iterm disconnect
        $iterm connect [design_net $net_name]
    }
}

foreach connect $connects {
    lassign $connect name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [design_net $net_name]
}

foreach inst $marked_cells {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $marked_nets] {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# No cell may have moved or changed. The wires of each net whose pins changed
# are taken off, for the router to lay them again.
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
        error "cell [$inst getName] was added, moved or changed"
    }
}

set changed {}
dict for {name names} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}
puts "ECO: [llength $changed] nets whose pins changed"

write_def $out_dir/5_3_patched.def
write_db  $out_dir/5_3_patched.odb

set file [open $out_dir/metal_nets.txt w]
puts $file [join $changed "\n"]
close $file

# each spare flip-flop with the register of the changed design that it holds
set file [open $out_dir/metal_registers.txt w]
dict for {name register} $registers {
    puts $file "[[dict get $bound $name inst] getName] $register"
}
close $file

# register inputs that the change drives: those connected again and the D
# of each spare flip-flop taken
set file [open $out_dir/metal_ends.txt w]
foreach connect $connects {
    puts $file [lindex $connect 0]/[lindex $connect 1]
}
dict for {name register} $registers {
    puts $file [[dict get $bound $name inst] getName]/$spare(flop_data)
}
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Each bound spare with its distance from the centre that its cell wanted,
# noted where that is beyond the spare groups' reach, and each scan net that
# a spare flip-flop's output brings into the new logic
set reach [expr {round($spare(reach) * $dbu)}]
set report [open $report_dir/spare_cells.txt w]
puts $report [format "%-15s %-24s %-32s %9s %9s %11s  %s" cell type spare x_um y_um distance_um note]
set by_type [dict create]
dict for {name entry} $bound {
    set inst [dict get $entry inst]
    lassign [centre [$inst getBBox]] x y
    set distance [dict get $entry distance]
    set note [expr {$distance * $dbu > $reach ? "beyond the reach of $spare(reach) um" : ""}]
    puts $report [format "%-15s %-24s %-32s %9.3f %9.3f %11.3f  %s" $name [[$inst getMaster] getName] \
        [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance $note]
    dict incr by_type [[$inst getMaster] getName]
}
dict for {net_name scan_net} $aliases {
    puts $report "$net_name is the scan net $scan_net, which keeps its scan input and takes the new readers"
}
foreach entry $repeated_nets {
    lassign $entry net_name stages length members
    puts $report [format "%s: %.1f um to %d of its readers, repeater stages: %d" $net_name $length $members $stages]
}
foreach entry $long_nets {
    lassign $entry net_name length
    puts $report [format "%s keeps a last stage of %.1f um, with no free repeater nearer" $net_name $length]
}
close $report
dict for {type count} $by_type {
    puts [format "ECO: %4d spare %s used" $count $type]
}
puts "ECO: [dict size $bound] spare cells bound, [llength $changed] nets to route"
