# ============================================================================
# view_sdc.tcl    Delivered constraints of one mode and corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(LAYOUT_THREADS)

set out_dir   $::env(LAYOUT_OUT)
set mode_sdc  $::env(LAYOUT_MODE_SDC)
set view_sdc  $::env(LAYOUT_VIEW_SDC)
set slack_out $::env(LAYOUT_VIEW_SLACK)

# As sign-off does, the parasitics are read before the constraints, so that
# the reference register that a budget counts from is chosen on the routed
# and extracted clock tree of this corner.
set design(register_flavours) $cts(register_flavours)
read_db $out_dir/6_final.odb
read_timing_views
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]

# ----------------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------------

# The tiles and register files are left out, as in the mean that the
# budgets count from.
set arrivals {}
set earliest Inf
set latest  -Inf
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e20 || abs($early) > 1e20} {
        continue
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
}
if {[llength $arrivals] == 0} {
    error "no register of $design(top) has a clock arrival in $mode_sdc"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

set raw_sdc $view_sdc.raw
write_sdc -digits 4 $raw_sdc

# ----------------------------------------------------------------------------
# Budgets against their reference registers
# ----------------------------------------------------------------------------

# A port delay with a reference pin counts from that register's clock
# arrival, and the timer removes the pessimism of the clock path that the
# port's path shares with that register (CRPR). Each budget is therefore
# kept as the timer holds it, with a literal -reference_pin naming the
# register clock pin that the project's constraints chose in this session,
# so that any timer reads the file without a script of the project. As a
# number from the clock port, a budget would lose that credit, up to 45 ps.
# The header gives each reference pin's early and late arrival, which a view
# without the register (the Liberty view) adds to the budget instead: the
# late one to an input's -max and an output's -min, the early one to the
# others.
set references {}
set kept {}
set budgets 0
set source [open $raw_sdc r]
foreach line [split [read $source] "\n"] {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    lappend kept $line
    if {![regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins (\{[^{}]*\}|\S+)\] (.*)$} \
            $line -> kind value before pin_name after]} {
        error "a budget without a reference register: $line"
    }
    if {[regexp -- {-clock_fall} $line]} {
        error "a budget against the falling edge: $line"
    }
    set options " $before $after "
    if {![string match "* -max *" $options] && ![string match "* -min *" $options]} {
        error "a budget without -min or -max: $line"
    }
    set pin_name [string trim $pin_name "{}"]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1 || ![sta::is_clock $pin]} {
        error "the reference of a budget is no register clock pin: $line"
    }
    incr budgets
    dict set references $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $source
file delete $raw_sdc

foreach line $kept {
    if {[string match "*at_mean_arrival*" $line] || [regexp {^\s*source } $line]} {
        error "the constraints still need a script: $line"
    }
}

# The timer's setting that the file needs, as this session has it
if {!$::sta_crpr_enabled} {
    error "clock reconvergence pessimism removal is off in the session that writes the constraints"
}
set crpr_mode $::sta_crpr_mode

set output [open $view_sdc w]
puts $output "# [file tail $view_sdc]: generated by flow/view_sdc.tcl from $mode_sdc on the routed $design(top) at $corner; port budgets against reference registers"
puts $output "# Read with the routed netlist, the parasitics of $corner ($design(top)_[string tolower $corner].spef) and the Liberty views of $corner."
puts $output "# Timer setting: clock reconvergence pessimism removal on, as sign-off times (OpenSTA and OpenROAD: set sta_crpr_enabled 1, the default,"
puts $output "# with sta_crpr_mode $crpr_mode, the default). Each port then has the routed database's slack; with it off, a port loses the clock path"
puts $output "# that its reference register shares with the register at the port's other end."
dict for {pin_name times} $references {
    lassign $times early late
    puts $output [format "# Reference arrival at %s: {%s} early %.4f ps, late %.4f ps from the %s edge at its port." \
        $corner $pin_name $early $late $clock_name]
}
puts $output [format "# Register clock arrival at %s: %.2f to %.2f ps, mean %.2f ps over %d registers." \
    $corner $earliest $latest $mean [llength $arrivals]]
puts $output "# $budgets port budgets. Times in ps and capacitance in fF, for this corner alone."
puts $output [join $kept "\n"]
close $output

# ----------------------------------------------------------------------------
# Port slack for the check of the delivered file
# ----------------------------------------------------------------------------

# Each port's worst slack with these constraints, with and without the
# credit for shared clock paths, which a plain number cannot give
set figures [open $slack_out w]
puts $figures [format "clock %s %.4f %.4f %.4f %d" $corner $earliest $mean $latest [llength $arrivals]]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port $ports {
        puts $figures [list slack [expr {$crpr ? "shared" : "plain"}] [get_full_name $port] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
}
close $figures
