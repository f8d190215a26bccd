# ============================================================================
# top_tree_before.tcl    Register files taken off the clock before the tree
# ============================================================================

# Each pin and its net are kept for top_tree_after.tcl
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $floorplan(outer_master) $floorplan(inner_master)]} {
        continue
    }
    foreach pin_name $cts(memory_clock_pins) {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $memory_clocks] register file clock pins taken off"
