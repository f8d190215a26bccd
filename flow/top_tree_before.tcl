# ============================================================================
# top_tree_before.tcl    Clock gates taken off before the tree
# ============================================================================

# Each register file clock pin has a gate of its own beside the macro. The
# gate's clock pin comes off its net, so that the tree builder sees neither
# the gate nor the macro behind it, and the pin and its net are kept for
# top_tree_after.tcl.
set memory_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $floorplan(outer_master) $floorplan(inner_master)]} {
        continue
    }
    foreach pin_name $cts(memory_clock_pins) {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "register file pin [$inst getName]/$pin_name has no clock gate of its own"
        }
        set clock [[$driver getInst] findITerm $cts(gate_clock_pin)]
        lappend memory_gates [list $clock [[$clock getNet] getName]]
        $clock disconnect
    }
}
puts "Clock tree: [llength $memory_gates] register file clock gates taken off"

# Intake data registers
# The gates of the registers that take the hit streams' data come off the
# clock too, and get a tree of their own after the main tree is built
# (top_tree_after.tcl). The tree builder would put two levels of buffers
# under each gate, balanced against the rest, which clocked these registers
# up to 14 ps (FF) after the mean, so that every hit port needed hold buffers.
set early_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm $cts(gate_clock_pin)]
    set gated [[$inst findITerm $cts(gate_output_pin)] getNet]
    if {[$clock getNet] eq "NULL" || $gated eq "NULL"} {
        continue
    }
    set loads 0
    set early 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {[regexp $cts(early_registers) [[$iterm getInst] getName]]} {
            incr early
        }
    }
    if {$early == 0} {
        continue
    }
    if {$early != $loads} {
        error "clock gate [$inst getName] clocks intake data registers and [expr {$loads - $early}] other pins"
    }
    lappend early_gates [list $clock [[$clock getNet] getName]]
    $clock disconnect
}
puts "Clock tree: [llength $early_gates] intake data clock gates taken off"
