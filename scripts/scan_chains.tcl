# ============================================================================
# scan_chains.tcl    Scan chain lengths and inversions from a netlist
# ============================================================================

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST CHAINS OUTPUT ?MODULE=TABLE ...?"
    exit 2
}
lassign $argv netlist chains output
set block_tables [lrange $argv 3 end]

proc stop {text} {
    puts stderr "scan_chains.tcl: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Chains of the hardened blocks
# ----------------------------------------------------------------------------

# A row holds the chain, its flops and its inversions

set blocks {}
foreach entry $block_tables {
    lassign [split $entry =] module table
    if {![file readable $table]} {
        stop "no chain table $table for $module"
    }
    set file [open $table r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> chain length inversions]} {
            set block_chain($module,$chain) [list $length $inversions]
        }
    }
    close $file
    lappend blocks $module
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {![file readable $netlist]} {
    stop "no netlist $netlist"
}
set file [open $netlist r]
set text [read $file]
close $file

# One instance a statement: CELL NAME (.PIN(NET), .BUS({NET, ...}), ...);
# Escaped names end at a space, so a net is an escaped name or plain text.
set net_pattern {\\\S+ |[^(){},\s]+}
set instances 0
foreach statement [split [string map [list ";\n" "\x01"] $text] "\x01"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} \
            $statement -> cell name connections]} {
        continue
    }
    if {$cell in {module input output wire inout assign}} {
        continue
    }
    set name [string trim $name]
    set cell_of($name) $cell
    incr instances
    foreach {match pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $connections] {
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
            set bits [regexp -all -inline $net_pattern [string range $value 1 end-1]]
            set width [llength $bits]
            for {set index 0} {$index < $width} {incr index} {
                set net [string trim [lindex $bits $index]]
                set bit [expr {$width - 1 - $index}]
                set pin_net($name,$pin\[$bit\]) $net
                lappend loads($net) [list $name "$pin\[$bit\]"]
            }
        } elseif {$value ne ""} {
            set pin_net($name,$pin) $value
            lappend loads($value) [list $name $pin]
        }
    }
}
if {$instances == 0} {
    stop "no instances read from $netlist"
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Where a net leads along a chain: scan inputs of flops and of hardened
# blocks, or a scan output port, reached through buffers and inverters. Each
# target carries the inversions on its way, and branches into functional
# logic end without one.
proc chain_targets {net} {
    global loads cell_of blocks pin_net
    set targets {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend targets [list port $net $inversions]
        }
        if {![info exists loads($net)]} {
            continue
        }
        foreach load $loads($net) {
            lassign $load name pin
            set cell $cell_of($name)
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend targets [list flop $name $inversions]
            } elseif {$cell in $blocks && [regexp {^scan_in\[(\d+)\]$} $pin -> half]} {
                lappend targets [list block $name $inversions $half]
            } elseif {[regexp {^(BUF|HB|INV)} $cell] && $pin eq "A" && [info exists pin_net($name,Y)]} {
                set step [expr {[string match INV* $cell] ? 1 : 0}]
                lappend pending [list $pin_net($name,Y) [expr {$inversions + $step}]]
            }
        }
    }
    return $targets
}

set rows {}
set faults 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net        "scan_in\[$chain\]"
    set end_net    "scan_out\[$chain\]"
    set length     0
    set inversions 0
    set route      {}
    array unset visited
    set ended 0
    while {!$ended} {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            puts "chain $chain: [llength $targets] scan targets from net $net after $length flops"
            incr faults
            break
        }
        lassign [lindex $targets 0] kind name passed half
        incr inversions $passed
        if {$kind eq "port"} {
            if {$name ne $end_net} {
                puts "chain $chain: ends at $name after $length flops"
                incr faults
                break
            }
            set ended 1
            break
        }
        if {[info exists visited($name)]} {
            puts "chain $chain: loop at $name"
            incr faults
            break
        }
        set visited($name) 1
        if {$kind eq "flop"} {
            incr length
            incr inversions
            set out_pin QN
        } else {
            set module $cell_of($name)
            if {![info exists block_chain($module,$half)]} {
                stop "no chain $half of $module in its table"
            }
            lassign $block_chain($module,$half) block_length block_inversions
            incr length $block_length
            incr inversions $block_inversions
            lappend route "$name/$half"
            set out_pin "scan_out\[$half\]"
        }
        if {![info exists pin_net($name,$out_pin)]} {
            puts "chain $chain: $name has no net on $out_pin"
            incr faults
            break
        }
        set net $pin_net($name,$out_pin)
    }
    if {$ended} {
        lappend rows [list $chain $length $inversions]
        puts [format "chain %2d: %5d flops, %5d inversions, through {%s}" $chain $length $inversions $route]
    }
}

if {$faults > 0} {
    puts "$faults of $chains chains broken"
    exit 1
}

set file [open $output w]
foreach row $rows {
    puts $file [join $row " "]
}
close $file
puts "$chains chains written to $output"
