# ============================================================================
# views_stock.tcl    Delivered views read by a stock open timer
# ============================================================================

# Runs in sta or openroad, as an integrator would read the views: the kit's
# Liberty of the corner, the block views of the level below, the routed
# netlist, the parasitics and the constraints, and nothing of the flow.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl

set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)
set figures [open $::env(CHECK_FIGURES).new w]

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

# openroad links the netlist against LEF masters, sta needs none
if {[info commands read_lef] ne ""} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $design(flavours) {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $design(macros) {
        read_lef $lef_dir/$macro.lef
    }
    foreach block_lef $design(block_lefs) {
        read_lef $block_lef
    }
}

# Both register flavours, as the routed netlists hold them
set late_flavours [expr {[info exists design(late_flavours)] ? $design(late_flavours) : {}}]
foreach flavour [concat $cts(register_flavours) $late_flavours] {
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
foreach flavour [concat $design(flavours) $late_flavours] {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
}
foreach macro $design(macros) {
    read_liberty $library_dir/$macro.lib
}
foreach block_lib $design(block_libs) {
    read_liberty [block_view $block_lib $corner]
}

read_verilog $netlist
link_design $design(top)
puts $figures [list corner $corner]

# A cell without a view would be linked as an empty box and hide its paths
set boxes {}
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    if {[get_lib_cells -quiet -of_objects $instance] in {{} NULL}} {
        lappend boxes [get_full_name $instance]
    }
}
if {[llength $boxes] > 0} {
    error "[llength $boxes] cells of $netlist have no Liberty view, such as [lrange $boxes 0 4]"
}

read_spef $spef
read_sdc $sdc

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

puts $figures [list timer [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}] $::sta_crpr_enabled]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $figures [list slack stock [get_full_name $port] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $figures
file rename -force $::env(CHECK_FIGURES).new $::env(CHECK_FIGURES)
