# ============================================================================
# port_references.tcl    Port budget references for the layout flow
# ============================================================================

# Sign-off times each corner in a session of its own, and counts the port
# budgets from the register nearest that corner's mean clock arrival. The
# flow times the slow and fast corners together, where no one register lies
# at both means, so each kind of port takes a register on the side of both
# means that its critical checks find harder: an input one no earlier than
# the slow mean (setup) and no later than the fast mean (hold), an output
# one the other way round. The register that comes nearest to that, and
# then nearest both means, is taken. With one corner loaded, before the tree, or in a timer without the
# arrival search of the budgets' own script, this is the sign-off reference.
source /opt/signoff/sdc.tcl

proc port_reference {clock kind} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [at_mean_arrival $clock]
    }
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] < 2} {
        return [at_mean_arrival $clock]
    }

    # slow and fast corners by their mean arrival
    set means {}
    dict for {corner pins} $found {
        lappend means [list [::clock_arrival::mean $pins] $corner]
    }
    set means [lsort -real -index 0 $means]
    lassign [lindex $means 0] fast_mean fast
    lassign [lindex $means end] slow_mean slow

    # how much more kindly than at the mean the register would time the
    # port's critical checks, then how far it lies from the means
    set sign [expr {$kind eq "input" ? 1 : -1}]
    set best {}
    dict for {pin slow_time} [dict get $found $slow] {
        if {![dict exists $found $fast $pin]} {
            continue
        }
        set slow_gap [expr {$slow_time - $slow_mean}]
        set fast_gap [expr {[dict get $found $fast $pin] - $fast_mean}]
        set kinder [expr {max(0.0, -$sign * $slow_gap, $sign * $fast_gap)}]
        set gap [expr {max(abs($slow_gap), abs($fast_gap))}]
        if {$best eq {} || $kinder < [lindex $best 0]
                || ($kinder == [lindex $best 0] && $gap < [lindex $best 1])} {
            set best [list $kinder $gap $pin $slow_gap $fast_gap]
        }
    }
    if {$best eq {}} {
        error "port_reference: no register of $clock has a clock arrival at $slow and $fast"
    }
    lassign $best kinder gap pin slow_gap fast_gap
    puts [format "Port reference for %ss: %s, %+.3f ps from the mean at %s, %+.3f ps at %s, %.3f ps kinder" \
        $kind [get_full_name $pin] $slow_gap $slow $fast_gap $fast $kinder]
    return [list -clock $clock -reference_pin $pin]
}
