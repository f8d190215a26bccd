# ============================================================================
# malabo_roi_flow.sdc    Top layout constraints, scan inputs left free
# ============================================================================

# Each port counts from a register on the harder side of the mean arrival
# at every corner loaded, so that no port is timed more kindly than in
# sign-off.
source [file join [file dirname [info script]] .. flow port_references.tcl]
source [file join [file dirname [info script]] malabo_roi.sdc]

# scan_en and test_mode are constant in the functional mode and switch only in
# scan shift at 10 ns. They stay free here so that hold repair sees the shift
# paths, and their setup to 891 ps is not asked for.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Tile input budgets
# The tile is closed against an input delay after the mean clock arrival at
# its registers for each group of its inputs (Malabo-ROI specification,
# section 9.2). Its timing view gives the top the whole period instead, so
# a repair of the top could spend time that the tile's budget does not
# grant. Once the tree is built, each group is timed against its budget:
# the capture side of the check already holds the tile's clock pin, so the
# delay adds the tile's insertion budget and gives back the uncertainty,
# less a margin for the difference between these estimates and the flat
# timing. Sign-off times the tile's view itself, and the flat timing check
# compares the budgets.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach variable {TILE_INSERTION_PS TILE_BUDGET_MARGIN_PS BROADCAST_PS STALL_PS LOAD_PS ROI_POP_PS CONTROL_PS} {
        if {![info exists ::env($variable)]} {
            error "malabo_roi_flow.sdc: $variable is not set"
        }
    }
    set tile_setup_uncertainty 27
    foreach {budget tile_inputs} {BROADCAST_PS {bc_*} STALL_PS {stall} LOAD_PS {ld_*}
                                  ROI_POP_PS {roi_pop} CONTROL_PS {rst_n}} {
        set_max_delay [expr {$::env($budget) + $::env(TILE_INSERTION_PS) + $tile_setup_uncertainty
                             - $::env(TILE_BUDGET_MARGIN_PS)}] -to [get_pins u_tile_*/$tile_inputs]
    }
}
