# ============================================================================
# top_tree_after.tcl    Clock gates hung on the built tree
# ============================================================================

set block [ord::get_db_block]

# Nets of the tree that the tree builder put under a net, every level, with
# the net itself where nothing was built under it
proc tree_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] {*}[tree_nets [$output getNet]]
            }
        }
    }
    if {[llength $nets] == 0} {
        return [list $net]
    }
    return $nets
}

# A leaf net clocks flip-flops. The nets to the tiles' clock pins lie far up
# the tree, since the tiles are clocked earlier by their own insertion delay.
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The net that feeds the tree buffer driving this net, or the net itself at
# the root
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return $net
}

proc distance {iterm net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

# Late arrival of a net's driver at the slow corner, or nothing at the root
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Each gate's clock pin joins the latest net, on the path from the root to
# the leaf nearest to it, whose arrival does not put the gate's sinks later
# than the target: the mean register arrival at SS less the advance, with the
# gate's own delay to its sinks added. A gate that no net brings to its
# target stays on the leaf. Where a gate lies further than the reach (um) from its
# net's driver, all the gates of that net share a branch buffer at their
# centre, so that the far gates see a clock slew within the limit, and the
# buffer's delay counts in the choice. A branch buffer drives a run of at most
# the branch fanout, so that its delay stays near the one counted.
proc hang_gates {gates advances gate_delay master reach label} {
    global block cts mean_arrival

    set leaves [dict create]
    set hung [dict create]
    set targets [dict create]
    set branches {}
    foreach entry $gates {
        lassign $entry iterm net_name
        if {![dict exists $leaves $net_name]} {
            set found {}
            foreach net [tree_nets [$block findNet $net_name]] {
                if {[is_leaf $net]} {
                    lappend found $net
                }
            }
            dict set leaves $net_name $found
        }
        set nearest {}
        foreach net [dict get $leaves $net_name] {
            set gap [distance $iterm $net]
            if {$nearest eq {} || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $net]
            }
        }

        set advance [dict get $advances [[$iterm getInst] getName]]
        set target [expr {($mean_arrival - $advance) * $cts(late_derate)}]
        set net [lindex $nearest 1]
        set best {}
        while {1} {
            set arrival [driver_arrival $net]
            if {$arrival eq ""} {
                break
            }
            if {[distance $iterm $net] > $reach * 1000} {
                set arrival [expr {$arrival + $cts(branch_delay)}]
            }
            set due [expr {$arrival + $gate_delay}]
            set fits [expr {$due <= $target + $cts(target_tolerance)}]
            if {$best eq {} || ($fits && (![lindex $best 0] || $due > [lindex $best 2] + $gate_delay))} {
                set best [list $fits $net $arrival]
            }
            set parent [parent_net $net]
            if {$parent eq $net} {
                break
            }
            set net $parent
        }
        lassign $best fits net arrival
        dict set targets $iterm [expr {$target - $gate_delay}]
        set gap [distance $iterm $net]
        $iterm connect $net
        dict lappend hung [$net getName] [list $iterm $gap]
        set gate [$iterm getInst]
        if {$master ne ""} {
            $gate swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "Clock tree: %s gate %s on %s, %.1f um from its driver, sinks due at %.1f ps for %.1f" \
            $label [$gate getName] [$net getName] [expr {$gap / 1000.0}] [expr {$arrival + $gate_delay}] $target]
    }

    dict for {net_name entries} $hung {
        set far 0
        foreach entry $entries {
            if {[lindex $entry 1] > $reach * 1000} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }

        # Branch buffers of a net, each at the centre of a run of gates in
        # the order of their rows
        set placed {}
        foreach entry $entries {
            set iterm [lindex $entry 0]
            lassign [$iterm getAvgXY] found pin_x pin_y
            lappend placed [list $pin_y $pin_x $iterm]
        }
        set placed [lsort -real -index 0 $placed]
        set runs [expr {([llength $placed] + $cts(branch_fanout) - 1) / $cts(branch_fanout)}]
        set size [expr {([llength $placed] + $runs - 1) / $runs}]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set run [lrange $placed $first [expr {$first + $size - 1}]]
            set loads {}
            set x 0
            set y 0
            foreach item $run {
                lassign $item pin_y pin_x iterm
                lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                    -filter "name == [[$iterm getMTerm] getName]"]
                set x [expr {$x + $pin_x / 1000.0 / [llength $run]}]
                set y [expr {$y + $pin_y / 1000.0 / [llength $run]}]
            }
            set buffer [insert_buffer -buffer_cell $cts(root) -load_pins $loads -location [list $x $y] \
                -buffer_name ${label}_clock_buffer -net_name ${label}_clock_net]
            lappend branches [list $buffer $loads [dict get $targets [lindex $run 0 2]]]
            puts [format "Clock tree: %d %s gates of %s on a buffer at (%.1f, %.1f)" \
                [llength $run] $label $net_name $x $y]
        }
    }

    # Each branch buffer takes the size that brings its gates' clock pins
    # closest to their target, which the choice of net meets only to within
    # a level of the tree.
    estimate_parasitics -placement
    foreach branch $branches {
        lassign $branch buffer loads target
        set inst [$block findInst [get_full_name $buffer]]
        set best [best_master $inst $cts(branch_cells) $loads $target]
        puts [format "Clock tree: %s %s, gate clock pins at %.1f ps for %.1f" \
            [$inst getName] [lindex $best 1] [lindex $best 2] $target]
    }
}

# Average late arrival at a list of pins
proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The master, of those given, that brings the pins' late arrival closest to
# the target, left on the instance: {miss master arrival}
proc best_master {inst masters pins target} {
    set best {}
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set arrival [mean_pin_arrival $pins]
        if {$best eq {} || abs($arrival - $target) < [lindex $best 0]} {
            set best [list [expr {abs($arrival - $target)}] $master $arrival]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return $best
}

# Arrivals of the built tree at the slow corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_arrival [mean_clock_arrival [lindex $cts(clock) 0] SS]
puts [format "Clock tree: mean register arrival %.1f ps at SS" $mean_arrival]

# Register files
# A register file's write clock at the end of a leaf came about 30 ps (FF)
# after the flops that write it, against the file's hold time of 50 ps, and
# its inputs took 1,396 hold buffers. Its write gate hangs higher up the tree.
# Setup into the files at SS has over 130 ps to give. ICGx1 gave about 200 ps
# of clock slew at a macro's 25 fF pin, so the gate is the strong one.
set advances [dict create]
foreach entry $memory_gates {
    set gate [[[lindex $entry 0] getInst] getName]
    foreach {pattern advance} $cts(memory_advance) {
        if {[string match $pattern $gate]} {
            dict set advances $gate $advance
        }
    }
    if {![dict exists $advances $gate]} {
        error "register file gate $gate has no advance"
    }
}
hang_gates $memory_gates $advances $cts(memory_gate_delay) $cts(memory_gate) $cts(memory_reach) memory

# Intake data registers
# The intake data gates hang on a net of their own, whose root buffer sits
# at their centre, and the tree builder builds a tree for that net alone.
# Each gate drives its six registers without a tree of its own. The root is
# then tapped from the tree so that the registers are clocked the advance
# before the mean, which takes hold buffers off the hit ports. The skew of
# 100 ps across both levels and the port skew bound the advance (run 029).
set x 0
set y 0
set sinks {}
foreach entry $early_gates {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $early_gates]}]
    set y [expr {$y + $pin_y / [llength $early_gates]}]
    foreach load [[[[$iterm getInst] findITerm $cts(gate_output_pin)] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
}
set x [expr {round($x)}]
set y [expr {round($y)}]

set intake_net [odb::dbNet_create $block intake_clock_net]
$intake_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root)] intake_clock_root]
$root setLocation $x $y
$root setPlacementStatus PLACED
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $intake_net
    } elseif {[$iterm isInputSignal]} {
        set root_input $iterm
    }
}
foreach entry $early_gates {
    set iterm [lindex $entry 0]
    $iterm connect $intake_net
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $cts(early_gate)]
}

# A gate whose registers lie far apart, or far from the gate, drives them
# through a buffer at their centre, which keeps their clock slew within the
# limit. The header registers of a beat are placed beside the logic that
# reads them, up to 60 um from the others of their gate, and with the header
# pins beside the valid pin a gate stood 90 um from its six header registers
# (run 036).
set spread 0
foreach entry $early_gates {
    set gated [[[lindex $entry 0] getInst] findITerm $cts(gate_output_pin)]
    lassign [$gated getAvgXY] found gate_x gate_y
    set loads {}
    set xs {}
    set ys {}
    foreach load [[$gated getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [$load getAvgXY] found pin_x pin_y
        lappend xs [expr {$pin_x / 1000.0}]
        lappend ys [expr {$pin_y / 1000.0}]
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set span_xs [concat $xs [expr {$gate_x / 1000.0}]]
    set span_ys [concat $ys [expr {$gate_y / 1000.0}]]
    set span [expr {max([tcl::mathfunc::max {*}$span_xs] - [tcl::mathfunc::min {*}$span_xs],
                        [tcl::mathfunc::max {*}$span_ys] - [tcl::mathfunc::min {*}$span_ys])}]
    if {$span <= $cts(early_span)} {
        continue
    }
    insert_buffer -buffer_cell $cts(early_buffer) -load_pins $loads \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        -buffer_name intake_spread_buffer -net_name intake_spread_net
    incr spread
}
puts "Clock tree: $spread intake data gates drive their registers through a buffer"

# Taps: the leaf nearest to the root and the nets above it. The root takes
# the latest tap and the size that do not clock the registers later than the
# target.
set nearest {}
foreach net [tree_nets [$block findNet [lindex $early_gates 0 1]]] {
    if {![is_leaf $net]} {
        continue
    }
    set gap [distance $root_input $net]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $net]
    }
}
set tap_nets [list [lindex $nearest 1]]
for {set level 0} {$level < $cts(tap_levels)} {incr level} {
    set parent [parent_net [lindex $tap_nets end]]
    if {$parent eq [lindex $tap_nets end]} {
        break
    }
    lappend tap_nets $parent
}
$root_input connect [lindex $tap_nets 0]

clock_tree_synthesis -clk_nets [$intake_net getName] \
    -buf_list $cts(buffers) \
    -root_buf $cts(root) \
    {*}$cts(router_options)
set_propagated_clock [all_clocks]

set target [expr {($mean_arrival - $cts(early_advance)) * $cts(late_derate)}]
set best {}
foreach net $tap_nets {
    $root_input disconnect
    $root_input connect $net
    estimate_parasitics -placement
    set found [best_master $root $cts(branch_cells) $sinks $target]
    puts [format "Clock tree: intake root on %s as %s, registers at %.1f ps" \
        [$net getName] [lindex $found 1] [lindex $found 2]]
    set fits [expr {[lindex $found 2] <= $target + $cts(target_tolerance)}]
    if {$best eq {} || ($fits && ![lindex $best 0]) || ($fits == [lindex $best 0] && [lindex $found 0] < [lindex $best 1])} {
        set best [concat [list $fits] $found [list $net]]
    }
}
lassign $best fits miss master arrival net
$root_input disconnect
$root_input connect $net
$root swapMaster [[ord::get_db] findMaster $master]
estimate_parasitics -placement

# The tree's levels lie 30 to 50 ps apart at SS. Where the tap is early,
# buffers in front of the root take up the rest, each kept only if it
# brings the registers closer to the target.
set delays 0
while {$arrival < $target - $cts(target_tolerance)} {
    set root_pin [get_pins [$root getName]/[[$root_input getMTerm] getName]]
    set delay [insert_buffer -buffer_cell $cts(root) -load_pins $root_pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name intake_clock_delay -net_name intake_clock_delay_net]
    set delay_inst [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
    set found [best_master $delay_inst $cts(branch_cells) $sinks $target]
    if {[lindex $found 0] >= abs($arrival - $target)} {
        set delay_net [$root_input getNet]
        $root_input disconnect
        $root_input connect $net
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
    }
    set arrival [lindex $found 2]
    set net [$root_input getNet]
    incr delays
    puts [format "Clock tree: intake delay buffer %s %s, registers at %.1f ps" \
        [$delay_inst getName] [lindex $found 1] $arrival]
}
set late [lmap pin $sinks {get_property $pin arrival_max_rise}]
puts [format "Clock tree: %d intake data gates on a tree of their own, root %s at (%.1f, %.1f) on %s, registers %.1f to %.1f ps for %.1f" \
    [llength $early_gates] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$net getName] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $target]
