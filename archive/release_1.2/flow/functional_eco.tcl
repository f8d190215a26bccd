# ============================================================================
# functional_eco.tcl    New register cones into the routed top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
source $::env(ECO_SETTINGS)
read_db $::env(ECO_START)
read_timing_views

set block [ord::get_db_block]
set edits_file $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill gives way to the new cells and is placed again at the end. Every other
# cell keeps its place, which is compared once the new cells are legal.
remove_fillers
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start_places] cells at the start"

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed database"
    }
    return $inst
}

# A constant input takes a tie cell of its own beside the gate.
proc constant_net {value cell_name} {
    global eco_ties
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set name ${cell_name}_tie
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend eco_ties $tie
    return $net
}

set new_insts {}
set eco_ties {}
set endpoint_names {}
set edits [open $edits_file r]
foreach line [split [read $edits] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields kind name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            foreach connection [lrange $fields 3 end] {
                lassign [split $connection =] pin net_name
                if {$net_name eq "1'b0" || $net_name eq "1'b1"} {
                    set net [constant_net [string index $net_name end] $name]
                } else {
                    set net [find_net $net_name]
                }
                [$inst findITerm $pin] connect $net
            }
            lappend new_insts $inst
        }
        connect {
            lassign $fields kind name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [find_net $net_name]
            lappend endpoint_names $name
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $edits
set new_insts [concat $new_insts $eco_ties]
puts "ECO: [llength $new_insts] cells added, [llength $endpoint_names] register inputs connected again"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to, found
# over a few rounds since new cells connect to each other, and is then made
# legal with every start cell locked.
foreach inst $new_insts {
    set place([$inst getName]) {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[info exists place($name)]} {
                    if {$place($name) eq {}} {
                        continue
                    }
                    lassign $place($name) x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            set place([$inst getName]) [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_insts {
    if {$place([$inst getName]) eq {}} {
        error "no place found for [$inst getName]"
    }
    $inst setLocation {*}$place([$inst getName])
    $inst setPlacementStatus PLACED
}

# Only new and resized cells move: every start cell is locked while the
# legaliser runs, and any start cell that moved stops the stage.
proc legalize_new_cells {} {
    global start_places start_status report_dir
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    check_legal_placement $report_dir/eco_placement_faults.rpt

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
            puts "ECO: start cell $name moved"
            incr moved
        }
    }
    if {$moved > 0} {
        error "$moved start cells moved"
    }
}

legalize_new_cells


# ----------------------------------------------------------------------------
# Routing and repair of the new cells
# ----------------------------------------------------------------------------

# The wires of each net whose pins changed or moved are taken off and routed
# anew; the router keeps every other wire.
proc route_changed_nets {pins_before} {
    global design route report_dir
    set block [ord::get_db_block]
    global_connect
    set rerouted {}
    dict for {name places} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    puts "ECO: [llength $rerouted] nets to route"
    global_route -end_incremental
    check_supplies

    lassign [split $design(signal_layers) -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_time_limit    $route(time_limit) \
        -output_drc           $report_dir/eco_route_drc.rpt \
        -verbose 1
    return $rerouted
}

set rerouted [route_changed_nets $pins_before]

# The new cells come from synthesis sized for area. Each round times the
# routed design on extracted wires and repairs with every start cell and
# net untouchable, so only the new cells are sized or buffered.
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
for {set round 1} {$round <= $change(repair_rounds)} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/eco_round.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/eco_round.spef
    }
    set ::clock_tree_built 1
    read_constraints $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]

    set setup 1e9
    set hold  1e9
    foreach name $endpoint_names {
        set pin [get_pins $name/D]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts [format "ECO: round %d, changed registers' setup %.1f ps, hold %.1f ps, design setup %.1f ps" \
        $round $setup $hold [worst_slack -max]]
    if {$setup >= $change(setup_margin) && $hold >= $change(hold_margin)} {
        break
    }

    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $new_names]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets -of_objects [get_cells $new_names]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $new_names] -filter "direction == input"]]
    unset_dont_touch [get_nets eco_net_*]

    set pins_before [net_pins]
    global_route -start_incremental
    repair_timing -setup -setup_margin $change(setup_margin) -skip_last_gasp -remap
    repair_timing -hold -hold_margin $change(hold_margin)
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]

    foreach inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_names [$inst getName]] < 0} {
            lappend new_names [$inst getName]
            lappend new_insts $inst
        }
    }
    legalize_new_cells
    set rerouted [lsort -unique [concat $rerouted [route_changed_nets $pins_before]]]
}

write_db $out_dir/5_3_eco.odb

set placed [open $report_dir/eco_cells.txt w]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $placed [format "%-24s %-24s %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $placed
set nets_file [open $report_dir/eco_nets.txt w]
puts $nets_file [join $rerouted "\n"]
close $nets_file
puts "ECO: [llength $new_insts] cells added, [llength $rerouted] nets routed"
