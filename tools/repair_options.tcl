# ============================================================================
# repair_options.tcl    Router options of the timing repairs
# ============================================================================

# laypnr's hold repair also pads ends that already meet the margin, against
# coupling that no limit of the design asks for and that sign-off does not
# time. Where a design turns padding off, -hold_missed_only leaves it out.
set repair(hold_options) {}
if {[info exists repair(hold_padding)] && !$repair(hold_padding)} {
    set repair(hold_options) [list -hold_missed_only]
}
