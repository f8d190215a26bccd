# ============================================================================
# top_tree_before.tcl    Register file clock gates taken off before the tree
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
