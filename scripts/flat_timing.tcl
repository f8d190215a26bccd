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
# Netlists, constraints and parasitics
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

# Clocks are propagated from here on, so the port budgets of the SDC
# count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics last: a load set after them would be timed without them.
if {$top_spef ne "none"} {
    read_spef $top_spef
}
if {$tile_spef ne "none"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

set figures [open $figures_file w]
puts $figures "corner $corner"
puts $figures "parasitics [expr {$top_spef eq {none} || $tile_spef eq {none} ? {incomplete} : {read}}]"
puts $figures "netlists $top_netlist $tile_netlist"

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
close $figures
puts "figures written to $figures_file"
