# ============================================================================
# port_buffers.tcl    Input port buffers kept through the repairs
# ============================================================================

# Every input port that switches drives its logic through a buffer of its
# own (clock_tree.tcl, buffer_ports). A setup repair that rebuilds a cone of
# logic may hang a new gate on the port's own net beside that buffer, as
# one did on ihit_data[250] (run 037). After the last repair of a level,
# in the global route stage of the tile and in the ECO stage of the top,
# every such gate on an input port's net gets a buffer of
# repair(port_buffer) beside it, and the port's other loads stay as they
# were. Clock ports are left alone. The step runs that late because a
# buffer added after the tree stage changed the repairs that followed it
# (run 037).
proc restore_port_buffers {} {
    global repair
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_nets [get_full_name [get_nets -quiet -of_objects $source]]
        }
    }
    set restored {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] in $clock_nets} {
            continue
        }
        set logic {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend logic [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $logic] == 0} {
            continue
        }
        set first [$block findInst [get_full_name [get_cells -of_objects [lindex $logic 0]]]]
        lassign [$first getLocation] x y
        insert_buffer -buffer_cell $repair(port_buffer) -load_pins $logic \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name port_buffer -net_name port_buffer_net
        lappend restored [$bterm getName]
    }
    puts "Port buffers: [llength $restored] input ports given a buffer in front of logic that a repair hung on them: $restored"
}
