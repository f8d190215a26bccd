# ============================================================================
# metal_route.tcl    Route of the changed nets, every other wire held
# ============================================================================

# The scratch DEF holds every other net as special wiring, which the router
# neither moves nor routes. Routed from the database, the other nets' wires
# and the clock trunks moved too.
source [file join [file dirname [file normalize [info script]]] stage_start.tcl]
read_physical_views
read_def $::env(METAL_SCRATCH)

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# The changed nets keep to metal(layers), under the clock layers: a
# change routed on the clock layers beside the trunks loads them, and every
# register of the top was then clocked up to 6 ps later (port skew +0.45 ps).
set change_layers [expr {[info exists metal(layers)] ? $metal(layers) : $design(signal_layers)}]
set_routing_layers -signal $change_layers -clock $design(clock_layers)
set_global_routing_layer_adjustment $change_layers $route(layer_adjustment)
global_route -verbose -congestion_report_file $report_dir/metal_congestion.rpt

# Spare outputs are open in the base, so other wires may lie over their
# pins. A spare whose pin the router cannot reach goes into the exclusion
# list, and the next run binds another spare in its place.
lassign [split $change_layers -] bottom_layer top_layer
set route_log {}
set failed [catch {
    tee -variable route_log [list detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_time_limit    $route(time_limit) \
        -output_drc           $report_dir/metal_route_drc.rpt \
        -verbose 1]
} message]
puts -nonewline $route_log
if {$failed} {
    set blocked {}
    foreach {line inst} [regexp -all -inline {No access point for (\S+)/\S+} $message\n$route_log] {
        if {[string match $spare(prefix)_* $inst]} {
            lappend blocked $inst
        }
    }
    if {[llength $blocked] == 0} {
        error $message
    }
    set file [open $::env(ECO_EXCLUDE) a]
    puts $file [join [lsort -unique $blocked] "\n"]
    close $file
    error "spare cells without pin access, now excluded in $::env(ECO_EXCLUDE): [lsort -unique $blocked]; bind again"
}

set violations 0
set drc_file [open $report_dir/metal_route_drc.rpt r]
foreach line [split [read $drc_file] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
        incr violations
    }
}
close $drc_file
puts "Routing: $violations violations on the changed nets"

write_def $::env(METAL_ROUTED)
