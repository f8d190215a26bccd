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

if {[llength [all_clocks]] != 1} {
    error "$mode_sdc defines [llength [all_clocks]] clocks, and the budgets are resolved for one"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set period [get_property $clock period]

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
# Sign-off slack and arrival at every port
# ----------------------------------------------------------------------------

if {!$::sta_crpr_enabled} {
    error "clock reconvergence pessimism removal is off in the session that writes the constraints"
}
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set signoff {}
set port_arrivals {}
foreach port $ports {
    set name [get_full_name $port]
    dict set signoff $name [list [get_property $port slack_max] [get_property $port slack_min]]
    dict set port_arrivals $name [list \
        [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}] \
        [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]]
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

set raw_sdc $view_sdc.raw
write_sdc -digits 4 $raw_sdc
set source [open $raw_sdc r]
set lines [split [read $source] "\n"]
close $source
file delete $raw_sdc

set uncertainty(setup) 0.0
set uncertainty(hold)  0.0
foreach line $lines {
    if {[regexp {^set_clock_uncertainty (-setup |-hold )?(\S+) (\S+)$} $line -> side value target]} {
        if {$target ne $clock_name} {
            error "an uncertainty on another object than the clock: $line"
        }
        foreach check [expr {$side eq "" ? {setup hold} : [string trim $side " -"]}] {
            set uncertainty($check) $value
        }
    } elseif {[string match "set_clock_uncertainty *" $line]} {
        error "an uncertainty that the budgets can't take: $line"
    }
}

# ----------------------------------------------------------------------------
# Clock gates opened by case analysis
# ----------------------------------------------------------------------------

# A case analysis that holds a port at 1 is left out where, through buffers
# and inverters, the port holds an enable of a clock gate at 1. OpenSTA
# 3.1.0 then drops the kit gates' unconditional clock arc for a conditional
# one that holds, and that arc has no rising edge, so no register behind a
# gate would get a clock. Left free, the port lets every gate pass the
# clock, as held open, and is timed itself, where sign-off leaves it
# constant.
set block [ord::get_db_block]
set freed {}
foreach line $lines {
    if {![regexp {^set_case_analysis 1 \[get_ports \{?([^{}\s]+)\}?\]$} $line -> port_name]} {
        continue
    }
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set queue [list [list [$bterm getNet] 1]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net value
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT" || [$master isBlock]} {
                continue
            }
            set cell [get_lib_cells -quiet */[$master getName]]
            if {[llength $cell] != 1} {
                continue
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set next [expr {[get_property $cell is_inverter] ? 1 - $value : $value}]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next]
                    }
                }
                continue
            }
            set clocked 0
            set register 0
            set enable 0
            foreach lib_pin [get_lib_pins -of_objects $cell] {
                incr clocked  [get_property $lib_pin is_clock]
                incr register [get_property $lib_pin is_register_clock]
                if {[get_name $lib_pin] eq [[$iterm getMTerm] getName]} {
                    set enable [expr {![get_property $lib_pin is_clock]}]
                }
            }
            if {$clocked && !$register && $enable && $value == 1} {
                dict set freed $port_name 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Budgets as numbers from the clock port
# ----------------------------------------------------------------------------

# Sign-off counts a budget from the clock arrival at its reference register
# and, for an output, credits the clock path that the port's path shares
# with that register (CRPR). OpenSTA 3.1.0 counts an output's budget from
# the register's late arrival for setup and its early one for hold, without
# the credit, up to 48 ps more kindly. Each budget is therefore written as a
# number from the clk edge at its port, which every timer reads alike and
# without a script of the project. An input's number holds the reference
# arrival, which sign-off gives inputs no credit against. An output's is
# the one whose required time gives the port its sign-off slack against
# its latest (setup) or earliest (hold) arrival; a port without a timed
# path keeps the reference arrival alone.
set references {}
set budgets {}
set kept {}
foreach line $lines {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[regexp {^set_case_analysis 1 \[get_ports \{?([^{}\s]+)\}?\]$} $line -> port_name]
            && [dict exists $freed $port_name]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay } $line]} {
        lappend kept [list line $line]
        continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins (\{[^{}]*\}|\S+)\] (\[get_ports \{?([^{}\s]+)\}?\])$} \
            $line -> kind value options pin_name target port_name]} {
        error "a budget without a reference register, or on several ports: $line"
    }
    if {[regexp -- {-clock_fall|-rise|-fall} $line]} {
        error "a budget against one edge: $line"
    }
    set side [expr {[string match "* -max *" " $options "] ? "max" : [string match "* -min *" " $options "] ? "min" : ""}]
    if {$side eq ""} {
        error "a budget without -min or -max: $line"
    }
    set pin_name [string trim $pin_name "{}"]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1 || ![sta::is_clock $pin]} {
        error "the reference of a budget is no register clock pin: $line"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict set references $pin_name [list $early $late]

    lassign [dict get $signoff $port_name] slack_max slack_min
    lassign [dict get $port_arrivals $port_name] latest_arrival earliest_arrival
    switch -- $kind/$side {
        input/max  {set number [expr {$value + $late}]}
        input/min  {set number [expr {$value + $early}]}
        output/max {
            set number [expr {[finite $slack_max]
                ? $period - $uncertainty(setup) - ($slack_max + $latest_arrival)
                : $value - $early}]
        }
        output/min {
            set number [expr {[finite $slack_min]
                ? $uncertainty(hold) - ($earliest_arrival - $slack_min)
                : $value - $late}]
        }
    }
    dict set budgets $port_name,$side [list $kind [format %.4f $number] $options $target]
    lappend kept [list budget $port_name,$side]
}
foreach entry $kept {
    lassign $entry type content
    if {$type eq "line" && ([string match "*at_mean_arrival*" $content] || [regexp {^\s*source } $content])} {
        error "the constraints still need a script: $content"
    }
}

# ----------------------------------------------------------------------------
# Reading of the stock timers
# ----------------------------------------------------------------------------

# The stock timers time some paths faster than sign-off: they take gate
# inputs that carry one signal as switching one at a time, and their port
# drivers and wire delays differ by a fraction of a ps. The file is read in
# sta as the views check reads it, and each budget of a port that sta gives
# more slack than sign-off is tightened by that much, rounded up to the
# file's digits; tightening a budget only takes slack from its port and
# from paths through it. The layout tool's timer reads those ports that
# much less kindly than sign-off.
proc write_constraints {path header} {
    global kept budgets
    set output [open $path w]
    puts $output [join $header "\n"]
    foreach entry $kept {
        lassign $entry type content
        if {$type eq "line"} {
            puts $output $content
        } else {
            lassign [dict get $budgets $content] kind number options target
            puts $output "set_${kind}_delay $number $options $target"
        }
    }
    close $output
}

set stock_figures $view_sdc.stock
write_constraints $view_sdc {}
if {[catch {
    exec env CHECK_NETLIST=$out_dir/6_final.v CHECK_SPEF=$out_dir/6_final.spef CHECK_SDC=$view_sdc \
        CHECK_FIGURES=$stock_figures sta -no_splash -threads $::env(LAYOUT_THREADS) \
        -exit [file join $flow_dir .. scripts views_stock.tcl] > $view_sdc.stock.log 2>@1
} message]} {
    error "sta could not read $view_sdc ($view_sdc.stock.log): $message"
}
set stock {}
set source [open $stock_figures r]
foreach line [split [read $source] "\n"] {
    if {[lindex $line 0] eq "slack"} {
        dict set stock [lindex $line 2] [lrange $line 3 4]
    }
}
close $source

set tightened {}
set largest 0.0
dict for {port_name times} $signoff {
    if {![dict exists $stock $port_name]} {
        error "sta gives no slack for $port_name"
    }
    foreach side {max min} want $times have [dict get $stock $port_name] {
        if {![finite $want]} {
            continue
        }
        if {![finite $have]} {
            error "sta leaves $port_name untimed ($side), where sign-off gives it [format %.4f $want] ps"
        }
        set excess [expr {ceil(($have - $want) * 1e4) / 1e4}]
        if {$excess <= 0} {
            continue
        }
        if {![dict exists $budgets $port_name,$side]} {
            error "sta gives $port_name [format %.4f $excess] ps more $side slack than sign-off, and the port has no budget"
        }
        set entry [dict get $budgets $port_name,$side]
        set number [lindex $entry 1]
        lset entry 1 [format %.4f [expr {$side eq "max" ? $number + $excess : $number - $excess}]]
        dict set budgets $port_name,$side $entry
        dict set tightened $port_name $side $excess
        set largest [expr {max($largest, $excess)}]
    }
}
file delete $stock_figures

# ----------------------------------------------------------------------------
# Delivered file
# ----------------------------------------------------------------------------

set header {}
lappend header "# [file tail $view_sdc]: generated by flow/view_sdc.tcl from $mode_sdc on the routed $design(top) at $corner; port budgets as numbers from the $clock_name edge at its port"
lappend header "# Read with the routed netlist, the parasitics of $corner ($design(top)_[string tolower $corner].spef) and the Liberty views of $corner."
lappend header "# Each budget holds the clock arrival of the reference register that sign-off counts it from and, for an output, sign-off's credit"
lappend header "# for the clock path that the port shares with that register, so that any timer reads the routed database's slack at the port,"
lappend header "# with clock reconvergence pessimism removal on or off."
dict for {pin_name times} $references {
    lassign $times early late
    lappend header [format "# Reference register at %s: {%s}, early %.4f ps, late %.4f ps from the %s edge at its port." \
        $corner $pin_name $early $late $clock_name]
}
lappend header [format "# Register clock arrival at %s: %.2f to %.2f ps, mean %.2f ps over %d registers." \
    $corner $earliest $latest $mean [llength $arrivals]]
set count 0
dict for {port_name sides} $tightened {
    incr count [dict size $sides]
}
lappend header [format "# %d budgets tightened by up to %.4f ps, where OpenSTA 3.1.0 (sta, openroad) times the port's path faster than sign-off;" \
    $count $largest]
lappend header "# the layout tool's timer reads those ports that much less kindly than sign-off."
foreach port_name [dict keys $freed] {
    lappend header "# $port_name is held at 1 in this mode but left free here, because held it would stop the clock at the kit's clock gates in OpenSTA 3.1.0."
}
lappend header "# [dict size $budgets] port budgets. Times in ps and capacitance in fF, for this corner alone."
write_constraints $view_sdc $header

# ----------------------------------------------------------------------------
# Port slack for the check of the delivered file
# ----------------------------------------------------------------------------

# Each port's sign-off slack, the tightening of its budgets and the ports
# left free
set figures [open $slack_out w]
puts $figures [format "clock %s %.4f %.4f %.4f %d" $corner $earliest $mean $latest [llength $arrivals]]
dict for {port_name times} $signoff {
    puts $figures [list slack shared $port_name {*}$times]
}
dict for {port_name sides} $tightened {
    puts $figures [list tightened $port_name \
        [expr {[dict exists $sides max] ? [dict get $sides max] : 0.0}] \
        [expr {[dict exists $sides min] ? [dict get $sides min] : 0.0}]]
}
foreach port_name [dict keys $freed] {
    puts $figures [list free $port_name]
}
close $figures
