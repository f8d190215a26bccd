# ============================================================================
# spare_image.tcl    Picture of a level with its spare cells marked
# ============================================================================

# Every spare cell in one colour, and in another those that a change
# connected (IMAGE_USED, a file of instance names, one a line), with their
# nets. Cells and routing of the rest stay grey.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set used {}
if {[info exists ::env(IMAGE_USED)] && $::env(IMAGE_USED) ne ""} {
    set handle [open $::env(IMAGE_USED)]
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        if {[$block findInst $name] eq "NULL"} {
            error "no instance $name"
        }
        lappend used $name
    }
    close $handle
}

proc draw_spares {} {
    global used block
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name $::env(IMAGE_SPARES) -highlight 0
    foreach name $used {
        select -type Inst -name $name -highlight 1
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                select -type Net -name [$net getName] -highlight 1
            }
        }
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

gui::show draw_spares false
