# ============================================================================
# roi_tile_func.sdc    Tile functional modes
# ============================================================================

# Scan shift and the clock-gate override are off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] roi_tile.sdc]
