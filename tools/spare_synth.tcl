# ============================================================================
# spare_synth.tcl    ECO cone mapped onto the spare types alone
# ============================================================================

# top, output netlist, cone source, file of spare types (cell and count)
lassign $argv top netlist source types_file

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

foreach library $cell_libraries {
    read_liberty $library
}

# Every cell but the spare types is barred, tie cells too: a constant input
# of a spare gate is taken from its group's tie net in the layout.
set file [open $types_file r]
set spare_types {}
foreach line [split [read $file] "\n"] {
    if {[llength $line] > 0} {
        lappend spare_types [lindex $line 0]
    }
}
close $file

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $spare_types $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# No clock: the cone is built for area, the fewest spare cells.
read_rtl -top $top $source
link_design $top
synthesize -goal area
report_cell_usage -flat
write_netlist -noattr $netlist
