# ============================================================================
# libraries.tcl    Kit views, corner Liberty and wire models
# ============================================================================

set platform     $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform/lib/NLDM
set lef_dir      $platform/lef

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global design lef_dir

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

# ----------------------------------------------------------------------------
# Liberty of one corner, cells kept out of repair, wire models
# ----------------------------------------------------------------------------

# Placement times at the slow corner alone. From the clock tree on, a stage
# sets corners to {SS FF} before it reads the views, so that setup and hold
# are repaired together. The tile's views are written one corner a session.
set corner SS
if {[info exists ::env(LAYOUT_CORNER)]} {
    set corner $::env(LAYOUT_CORNER)
}
set corners [list $corner]

# Block views of one corner: the slow view's file name with the corner's
# suffix, as the tile's views are written
proc block_view {file corner} {
    regsub {_ss\.lib$} $file "_[string tolower $corner].lib" view
    return $view
}

# Flavours that only the repair on the extracted wires takes. They are
# open once that stage has opened them, and in every session whose design
# already holds such a cell.
proc open_late_flavours {} {
    global design
    if {![info exists design(late_flavours)]} {
        return {}
    }
    if {[info exists design(late_flavours_open)] && $design(late_flavours_open)} {
        return $design(late_flavours)
    }
    set found {}
    set chip [[ord::get_db] getChip]
    set block [expr {$chip eq "NULL" ? "NULL" : [$chip getBlock]}]
    if {$block ne "NULL"} {
        foreach flavour $design(late_flavours) {
            foreach inst [$block getInsts] {
                if {[string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
                    lappend found $flavour
                    break
                }
            }
        }
    }
    return $found
}

# The cell views of the late flavours, read into a loaded design
proc open_flavours_for_repair {} {
    global design lef_dir
    foreach flavour $design(late_flavours) {
        if {[[ord::get_db] findLib asap7sc7p5t_28_${flavour}_1x_220121a] eq "NULL"} {
            read_lef -library $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
    }
    set design(late_flavours_open) 1
}

proc read_timing_views {} {
    global design library_dir platform corners

    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {$several ? [list -corner $corner] : {}}]

        # Sequential cells first, so that their library sets the units
        foreach flavour [concat $design(register_flavours) [open_late_flavours]] {
            read_liberty {*}$scene $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
        }
        foreach flavour [concat $design(flavours) [open_late_flavours]] {
            read_liberty {*}$scene $library_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
        }

        # The register files have a typical view only, which serves every corner
        foreach macro $design(macros) {
            read_liberty {*}$scene $library_dir/$macro.lib
        }
        foreach block_lib $design(block_libs) {
            read_liberty {*}$scene [block_view $block_lib $corner]
        }
    }

    # DFFHQx4 has no scan twin, and neither latches nor negative-edge or
    # set/reset flops belong in a design of rising-edge scan flops.
    set_dont_use {
        *x1p*_ASAP7_75t_*
        *xp*_ASAP7_75t_*
        DFFHQx4_ASAP7_75t_*
        DFFL*_ASAP7_75t_*
        DFFASRHQN*_ASAP7_75t_*
        SDFL*_ASAP7_75t_*
        ICG*_ASAP7_75t_*
        DHL*_ASAP7_75t_*
        DLL*_ASAP7_75t_*
    }

    # The kit gives M8 and M9 no resistance, which the grid's analysis needs;
    # these are the values of its extraction rules.
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
