# ============================================================================
# flat_timing.tcl    Both levels timed flat at one corner
# ============================================================================

proc stop {text} {
    puts stderr "flat_timing.tcl: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} {
        stop "no file $path ($name)"
    }
    return $path
}

set corner       [input FLAT_CORNER]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set sdc_file     [input_file FLAT_SDC]
set figures_file [input FLAT_FIGURES]
set paths_file   [input FLAT_PATHS]
set top_spef     [input FLAT_TOP_SPEF]
set tile_spef    [input FLAT_TILE_SPEF]
foreach spef [list $top_spef $tile_spef] {
    if {$spef ne "none" && ![file readable $spef]} {
        stop "no parasitics $spef"
    }
}

set tile_count    16
set tile_pattern  u_tile_%d
set broadcast     {broadcast.*}
set stall_source  {stall_source.*}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach flavour {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}

# the register files have a typical view only
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $library_dir/fakeregfile_32x46.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design malabo_roi]} {
    stop "the netlists do not link"
}

set tiles {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set name [format $tile_pattern $tile]
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "roi_tile"} {
        stop "no tile instance $name"
    }
    lappend tiles $name
}

# Parasitics come before the constraints, as in sign-off, because the
# reference register of the port budgets is chosen on the clock arrivals
# that the SDC finds when it is read.
if {$top_spef ne "none"} {
    read_spef $top_spef
}
if {$tile_spef ne "none"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# The SDC calls this in place of its stock choice, which would take the mean
# over the tiles' registers as well. Every budget counts from the top's own
# register nearest the mean of the top's registers, where each register
# stands at the midpoint of its early and late arrival. Tile registers and
# the register files are left out, as in the delivered constraints.
proc port_reference {clock kind} {
    global reference
    if {[info exists reference(words)]} {
        return $reference(words)
    }
    set_propagated_clock [get_clocks $clock]
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name]
                || ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no clock arrival at $name"
        }
        lappend registers [list [expr {($early + $late) / 2.0}] $name $early $late $pin]
    }
    if {[llength $registers] == 0} {
        stop "no register of the top for the port budgets"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
    set ranked [lmap entry $registers {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]
    lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset middle name early late pin
    set reference(figures) [format "reference %s registers %d mean %.2f early %.2f late %.2f" \
        $name [llength $registers] $mean $early $late]
    set reference(words) [list -clock $clock -reference_pin $pin]
    return $reference(words)
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![info exists reference(figures)]} {
    stop "$sdc_file asked for no port reference"
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

set figures [open $figures_file w]
puts $figures "corner $corner"
puts $figures "parasitics [expr {$top_spef eq {none} || $tile_spef eq {none} ? {incomplete} : {read}}]"
puts $figures "netlists $top_netlist $tile_netlist"
puts $figures $reference(figures)

# Latest rising arrival at each flop's clock pin, from the clock port, with
# the late derate on every arrival. The register files are no flops of the
# tree and are not counted.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    set level [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
    lappend arrivals [list $arrival $level [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
    stop "no register clock pins"
}
set sorted [lsort -real -index 0 $arrivals]
foreach level {top tile} {
    set count($level) 0
}
foreach entry $sorted {
    lassign $entry arrival level
    if {$count($level) == 0} {
        set level_min($level) $arrival
    }
    set level_max($level) $arrival
    incr count($level)
}
lassign [lindex $sorted 0]   earliest early_level early_pin
lassign [lindex $sorted end] latest   late_level  late_pin
puts $figures [format "clock registers %d top %d tile %d" [llength $sorted] $count(top) $count(tile)]
puts $figures [format "clock insertion_max %.1f %s" $latest $late_pin]
puts $figures [format "clock insertion_min %.1f %s" $earliest $early_pin]
puts $figures [format "clock skew %.1f" [expr {$latest - $earliest}]]
foreach level {top tile} {
    if {$count($level) > 0} {
        puts $figures [format "clock level %s %.1f %.1f" $level $level_min($level) $level_max($level)]
    }
}

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------

# Each group of tile ports has one budget in the tile's constraints. Its
# worst path in each tile gives the slack and the time at which the path
# crosses the tile's edge, after the mean clock arrival at that tile's
# registers: at the tile's first cell for an input, at its last for an
# output. These give each budget's share of its path (Malabo-ROI
# specification, section 9.2).
foreach entry $arrivals {
    lassign $entry arrival level name
    if {$level eq "tile"} {
        dict lappend tile_clock [lindex [split $name /] 0] $arrival
    }
}
set tile_groups {
    BROADCAST_PS input  {bc_*}
    STALL_PS     input  {stall}
    LOAD_PS      input  {ld_*}
    ROI_POP_PS   input  {roi_pop}
    CONTROL_PS   input  {rst_n}
    ROI_DATA_PS  output {roi_data*}
    ROI_FLAGS_PS output {roi_valid roi_next}
    FULL_PS      output {full}
    IDLE_PS      output {idle}
}
foreach {budget direction ports} $tile_groups {
    set worst {}
    foreach tile $tiles {
        set clocks [dict get $tile_clock $tile]
        set mean [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
        set pins [get_pins [lmap port $ports {string cat $tile / $port}]]
        set found [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] == 0} {
            stop "no path through the $ports pins of $tile"
        }
        set path [lindex $found 0]
        set crossing {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set inside [string match $tile/* $name]
            if {$direction eq "input" && $inside && $crossing eq {}} {
                set crossing [get_property $point arrival]
            } elseif {$direction eq "output" && $inside} {
                set crossing [get_property $point arrival]
            }
        }
        if {$crossing eq {}} {
            stop "the worst path through the $ports pins of $tile never enters the tile"
        }
        set slack [get_property $path slack]
        set after [expr {$crossing - $mean}]
        if {$worst eq {} || $slack < [lindex $worst 1]} {
            set worst [list $after $slack $tile]
        }
    }
    lassign $worst after slack tile
    puts $figures [format "tile_budget %s %s %.1f %.1f %s" $budget $direction $after $slack $tile]
}

# ----------------------------------------------------------------------------
# Broadcast and stall paths into every tile
# ----------------------------------------------------------------------------

set from_broadcast [get_cells $broadcast]
set from_stall     [get_cells $stall_source]
if {[llength $from_broadcast] == 0 || [llength $from_stall] == 0} {
    stop "no broadcast or stall register in the top"
}

set paths [open $paths_file w]
foreach tile $tiles {
    foreach {group sources through} [list \
            broadcast $from_broadcast [get_pins $tile/bc_*] \
            stall     $from_stall     [get_pins $tile/stall]] {
        foreach check {setup hold} delay {max min} {
            set found [find_timing_paths -from $sources -through $through -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $found] == 0} {
                puts $figures "path $group $tile $check none"
                continue
            }
            set path [lindex $found 0]
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $figures [format "path %s %s %s %.1f %s" $group $tile $check $slack $endpoint]
            puts $paths "==== $group into $tile, $check at $corner"
            with_output_to_variable text [list report_checks -from $sources -through $through \
                -path_delay $delay -format full_clock -digits 1]
            puts $paths $text
        }
    }
}

# ----------------------------------------------------------------------------
# Every port path
# ----------------------------------------------------------------------------

# Each port's slack is read from the timed graph, which is exact for a port
# with a path. A search from every port would retime the whole design each
# time, so only the least and the failing paths are searched for and
# reported. A held or unconnected port reads a slack against a required time
# of zero, and a port whose paths are all blocked reads INF, so neither is
# taken as a path.
proc unconnected {port} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    if {[get_property $port direction] eq "input"} {
        set edges [$vertex out_edge_iterator]
    } else {
        set edges [$vertex in_edge_iterator]
    }
    set any [$edges has_next]
    $edges finish
    return [expr {!$any}]
}

set ports [concat [all_inputs -no_clocks] [all_outputs]]
set port_lines {}
set reason [dict create]
set held {}
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
        dict set reason $name constant
        if {$direction eq "input"} {
            lappend held $port
        }
    } elseif {[unconnected $port]} {
        dict set reason $name unconnected
    }
    foreach check {setup hold} delay {max min} {
        set slack [get_property $port slack_$delay]
        if {[dict exists $reason $name] || ![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend port_lines [list $name $direction $check none]
            continue
        }
        lappend port_lines [list $name $direction $check [format %.2f $slack]]
    }
}

foreach check {setup hold} delay {max min} {
    set least {}
    set reported {}
    foreach entry $port_lines {
        lassign $entry name direction entry_check slack
        if {$entry_check ne $check || $slack eq "none"} {
            continue
        }
        if {$least eq {} || $slack < [lindex $least 0]} {
            set least [list $slack $name $direction]
        }
        if {$slack < 0} {
            lappend reported [list $name $direction]
        }
    }
    if {$least ne {}} {
        lappend reported [lrange $least 1 2]
    }
    foreach entry [lsort -unique $reported] {
        lassign $entry name direction
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        puts $paths "==== $name, $check at $corner"
        with_output_to_variable text [list report_checks $side [get_ports $name] \
            -path_delay $delay -format full_clock_expanded -digits 2]
        puts $paths $text
    }
}
close $paths

# ----------------------------------------------------------------------------
# Worst paths of the whole design
# ----------------------------------------------------------------------------

foreach check {setup hold} delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 1]
    if {![regexp {worst slack\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
        stop "unread worst slack: $text"
    }
    puts $figures "worst $check $slack"
}

# ----------------------------------------------------------------------------
# Ports without a path
# ----------------------------------------------------------------------------

# A port that reaches its registers only through a port held by the mode,
# as the scan inputs do in func, gets its paths back once the held ports are
# free. This retimes the design, so it comes after every other figure.
if {[llength $held] > 0} {
    unset_case_analysis $held
    foreach entry $port_lines {
        lassign $entry name direction check slack
        if {$slack ne "none" || [dict exists $reason $name]} {
            continue
        }
        set freed [get_property [get_ports $name] [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $freed] && abs($freed) < 1e20} {
            dict set reason $name blocked
        }
    }
}

puts $figures "ports [llength $ports]"
foreach entry $port_lines {
    lassign $entry name direction check slack
    if {$slack eq "none"} {
        append slack " " [expr {[dict exists $reason $name] ? [dict get $reason $name] : "unexplained"}]
    }
    puts $figures "port $name $direction $check $slack"
}
puts $figures "end"
close $figures
puts "figures written to $figures_file"
