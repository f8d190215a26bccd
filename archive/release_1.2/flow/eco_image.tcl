# ============================================================================
# eco_image.tcl    Picture of the cells that an ECO added
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The window holds every added cell with a margin around it
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match $::env(IMAGE_CELLS) [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {[llength $xs] == 0} {
    error "no cell matches $::env(IMAGE_CELLS)"
}
set margin [expr {$::env(IMAGE_MARGIN) * [$block getDbUnitsPerMicron]}]
set area [list \
    [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double([$block getDbUnitsPerMicron])}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double([$block getDbUnitsPerMicron])}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double([$block getDbUnitsPerMicron])}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double([$block getDbUnitsPerMicron])}]]

proc draw_cells {} {
    global area
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name $::env(IMAGE_CELLS) -highlight 0
    select -type Net -name $::env(IMAGE_NETS) -highlight 1
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

gui::show draw_cells false
