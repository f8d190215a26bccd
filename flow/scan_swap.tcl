# ============================================================================
# scan_swap.tcl    Every flop to the kit's scan flop
# ============================================================================

# The timer's own scan replacement does not work on this kit, so each
# DFFHQNxN is rebuilt as SDFHxN with the same nets. Both cells give only QN,
# so the function is kept and the chains invert at every flop.

set block       [ord::get_db_block]
set db          [ord::get_db]
set enable_net  [[$block findBTerm $scan(enable)] getNet]
set swapped     0
set others      {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
        if {[$master isSequential] && ![string match ICG* $name]} {
            lappend others "[$inst getName] ($name)"
        }
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive} for [$inst getName]"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    set scan_inst [odb::dbInst_create $block $scan_master ${inst_name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $others] > 0} {
    error "registers without a scan equivalent:\n[join $others \n]"
}
puts "Scan flops: $swapped swapped, scan inputs open until stitching"
