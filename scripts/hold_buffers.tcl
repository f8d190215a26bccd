# ============================================================================
# hold_buffers.tcl    Hold buffers of a routed database by path group
# ============================================================================

# Each chain of hold buffers is followed back through buffers and inverters
# to the pin that launches it, and forward to the pins that capture it. A
# pin of a macro or hardened block counts by its master and port, a top cell
# by the module instance that holds it, and a port of the design by its name.

set database $::env(HOLD_DATABASE)
set report   $::env(HOLD_REPORT)
read_db $database
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc base_name {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    return $name
}

proc group_of_iterm {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return "[$master getName] [base_name [[$iterm getMTerm] getName]]"
    }
    set parts [split [$inst getName] "./"]
    if {[llength $parts] > 1} {
        return "top [base_name [lindex $parts 0]]"
    }
    return "top (flat) [base_name [$inst getName]]"
}

proc group_of_bterm {bterm} {
    return "port [base_name [$bterm getName]]"
}

# Launch of a net, through repeaters
proc launch_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [group_of_bterm $bterm]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [group_of_iterm $driver]
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return "undriven"
        }
        set net $next
    }
    return "too deep"
}

# Captures of a net, through repeaters. A scan input of a flop or of a
# hardened block is marked as such.
proc captures_of {net} {
    set groups {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend groups [group_of_bterm $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$pin eq "SI" || [regexp {^scan_in\[} $pin]} {
                lappend groups "[group_of_iterm $iterm] (scan in)"
            } else {
                lappend groups [group_of_iterm $iterm]
            }
        }
    }
    return [lsort -unique $groups]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first class that a group fits, in this order
set class_names {
    "scan shift"
    "hit ports"
    "other input ports"
    "register file inputs"
    "merge columns"
    "output ports"
    "tile inputs"
    "other"
}

proc class_of {launch captures} {
    set scan 1
    foreach capture $captures {
        if {![string match "* (scan in)" $capture]} {
            set scan 0
        }
    }
    if {$scan} {
        return "scan shift"
    }
    if {[regexp {^port [io]hit_} $launch]} {
        return "hit ports"
    }
    if {[string match "port *" $launch]} {
        return "other input ports"
    }
    foreach capture $captures {
        if {[string match "fakeregfile_*" $capture]} {
            return "register file inputs"
        }
    }
    set columns 1
    foreach capture $captures {
        if {$capture ne "top g_column"} {
            set columns 0
        }
    }
    if {$columns} {
        return "merge columns"
    }
    foreach capture $captures {
        if {[string match "port *" $capture]} {
            return "output ports"
        }
    }
    foreach capture $captures {
        if {[string match "roi_tile *" $capture]} {
            return "tile inputs"
        }
    }
    return "other"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set total 0
array set buffers {}
array set class_count {}
foreach name $class_names {
    set class_count($name) 0
}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $input_net eq "NULL" || $output_net eq "" || $output_net eq "NULL"} {
        puts stderr "hold buffer [$inst getName] is not connected"
        exit 1
    }
    set launch   [launch_of $input_net]
    set captures [captures_of $output_net]
    set key "$launch -> [join $captures {, }]"
    if {![info exists buffers($key)]} {
        set buffers($key) 0
    }
    incr buffers($key)
    incr class_count([class_of $launch $captures])
}

if {$total == 0} {
    puts stderr "no hold buffer in $database"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file "database  $database"
puts $file ""
puts $file [format "%-8s  %-6s  %s" buffers share class]
foreach name $class_names {
    puts $file [format "%-8d  %5.1f%%  %s" $class_count($name) \
        [expr {100.0 * $class_count($name) / $total}] $name]
}
puts $file [format "%-8d  %5.1f%%  %s" $total 100.0 "in all"]
puts $file ""

set rows {}
foreach key [array names buffers] {
    lappend rows [list $buffers($key) $key]
}
puts $file [format "%-8s  %s" buffers "launch -> capture"]
foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] {
    puts $file [format "%-8d  %s" {*}$row]
}
close $file
puts "hold buffers: $total, report $report"
