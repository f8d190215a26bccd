# ============================================================================
# checks.tcl    Checks that stop the layout flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer only warns where a constraint names nothing, so every such
# warning of read_sdc is raised to an error here.
proc read_constraints {files} {
    foreach file $files {
        tee -variable log -quiet [list read_sdc $file]
        puts -nonewline $log
        set misses {}
        foreach line [split $log "\n"] {
            # Timing that the constraints start can print library warnings
            if {[regexp {STA-1122} $line]} {
                continue
            }
            if {[regexp {not found|does nothing|matches nothing|is empty|no objects|no such} $line]} {
                lappend misses $line
            }
        }
        if {[llength $misses] > 0} {
            error "constraints in $file match nothing:\n[join $misses \n]"
        }
    }
}

proc check_constraints {} {
    tee -variable log -quiet {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    puts -nonewline $log
    if {[regexp {Warning} $log]} {
        error "timing setup is incomplete: unconstrained endpoints, unclocked registers, loops or unreached generated clocks"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc block_instances {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    return $blocks
}

# True when a coordinate lies on one of the layer's tracks across its
# preferred direction
proc on_track {layer coordinate} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set count [$grid getNumGridPatternsY]
        set getter getGridPatternY
    } else {
        set count [$grid getNumGridPatternsX]
        set getter getGridPatternX
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [$grid $getter $index] origin lines step
        set offset [expr {$coordinate - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
            return 1
        }
    }
    return 0
}

# Every macro must be fixed, inside the core, on the manufacturing grid with
# each signal pin on a track of its layer, and clear of every other macro.
proc check_macros {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set grid   [$tech getManufacturingGrid]
    set core   [$block getCoreArea]
    set faults {}

    set blocks [block_instances]
    foreach inst $blocks {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        set origin [$inst getLocation]
        if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid at $origin"
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            } else {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
            if {![on_track $layer $centre]} {
                incr off_track
            }
        }
        if {$off_track > 0} {
            lappend faults "$name has $off_track pins off the tracks"
        }
    }

    set count [llength $blocks]
    for {set i 0} {$i < $count} {incr i} {
        set box_a [[lindex $blocks $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set box_b [[lindex $blocks $j] getBBox]
            if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
                    && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
                lappend faults "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
            }
        }
    }

    if {[llength $faults] > 0} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "Macros: $count legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid's connectivity is judged only where the cells stand in the rows:
# before placement, and after legalization.
proc check_supplies {{with_grid 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        set shown [lrange $faults 0 19]
        error "[llength $faults] supply pins are not on their supply:\n[join $shown \n]"
    }

    if {!$with_grid} {
        puts "Supplies: every pin on its net"
        return
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "supply net $net is not connected: $message"
        }
    }
    puts "Supplies: every pin on its net, grid connected"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc check_legal_placement {report} {
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        error "placement is not legal: $message"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
    }
}
