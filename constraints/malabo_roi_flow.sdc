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
