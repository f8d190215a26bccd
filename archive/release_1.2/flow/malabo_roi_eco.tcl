# ============================================================================
# malabo_roi_eco.tcl    Settings of the top's functional ECO
# ============================================================================

# Margins as in the routed top's own repair stage
set change(setup_margin)  10
set change(hold_margin)   6
set change(repair_rounds) 3
