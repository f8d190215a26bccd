# ============================================================================
# views_liberty.tcl    Delivered Liberty view timed on its own
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

# delivered files of one corner
set liberty  $::env(CHECK_LIB)
set lef      $::env(CHECK_LEF)
set sdc      $::env(CHECK_SDC)
set wrapper  $::env(CHECK_WRAPPER)
set figures  [open $::env(CHECK_FIGURES).new w]

# The kit's cells of the corner give the port drivers that the constraints
# name, and the instance links to the delivered LEF. A top reads the tile's
# view too, which its own view never uses.
set design(register_flavours) $cts(register_flavours)
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef
read_timing_views
read_liberty $liberty

set library [file rootname [file tail $liberty]]
set cell [get_lib_cells -quiet $library/$design(top)]
if {[llength $cell] != 1} {
    error "$liberty holds no cell $design(top) in library $library"
}
puts $figures [list corner $corner]

# ----------------------------------------------------------------------------
# Pins of the view
# ----------------------------------------------------------------------------

set buses {}
set scalars {}
foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    set direction [get_property $port direction]
    puts $figures [list lib_pin $name $direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        lappend scalars $name
        dict set directions $name $direction
    }
}

# ----------------------------------------------------------------------------
# A design of one instance
# ----------------------------------------------------------------------------

set declarations {}
set connections {}
foreach name $scalars {
    lappend declarations "    [dict get $directions $name] $name;"
    lappend connections ".$name\($name\)"
}
dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend declarations "    [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
}
set ports [concat $scalars [dict keys $buses]]

set output [open $wrapper w]
puts $output "module views_check ([join $ports {, }]);"
puts $output [join $declarations "\n"]
puts $output "    $design(top) view ([join $connections {, }]);"
puts $output "endmodule"
close $output

read_verilog $wrapper
link_design views_check

# ----------------------------------------------------------------------------
# Port slack through the view
# ----------------------------------------------------------------------------

# The view's arcs carry no derate, so the constraints' on-chip derates act
# on them as they act on the cells of the routed database. The delivered
# budgets count from the clock port, so the view reads them as they are and
# is judged against the routed database read with the same file.
read_constraints $sdc
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $figures [list slack view [get_full_name $port] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $figures
file rename -force $::env(CHECK_FIGURES).new $::env(CHECK_FIGURES)
