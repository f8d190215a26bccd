# ============================================================================
# views_database.tcl    Routed database read with the delivered views
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(LAYOUT_SETTINGS)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(LAYOUT_THREADS)

# delivered files of one corner and mode
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set sdc      $::env(CHECK_SDC)
set lef      [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
set figures  [open $::env(CHECK_FIGURES).new w]

set design(register_flavours) $cts(register_flavours)
read_db $database
read_timing_views

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_text {box} {
    return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

puts $figures [list corner $corner]

# ----------------------------------------------------------------------------
# Outline and pins of the routed database
# ----------------------------------------------------------------------------

set die [$block getDieArea]
puts $figures [list die [um [$die dx]] [um [$die dy]]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $figures [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] {*}[box_text $box]]
        }
    }
}

# ----------------------------------------------------------------------------
# Delivered LEF
# ----------------------------------------------------------------------------

if {$lef ne ""} {
    read_lef -library $lef
    set master [[ord::get_db] findMaster $design(top)]
    if {$master eq "NULL"} {
        error "$lef holds no macro $design(top)"
    }
    puts $figures [list lef_size [um [$master getWidth]] [um [$master getHeight]]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $figures [list lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] {*}[box_text $box]]
            }
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        dict incr obstructed [[$box getTechLayer] getName]
    }
    puts $figures [list lef_obstructions {*}[lsort [dict keys $obstructed]]]
}

# ----------------------------------------------------------------------------
# Delivered parasitics
# ----------------------------------------------------------------------------

# A driver that the file leaves out must have no load, like the spare
# outputs of full adders.
read_spef $spef
tee -variable log -quiet {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend loaded $pin_name
    } else {
        incr unloaded
    }
}
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    error "no annotation report for $spef"
}
regexp {Found (\d+) partially unannotated drivers} $log -> partial
puts $figures [list annotation $unannotated $partial $unloaded [llength $loaded] {*}[lrange $loaded 0 9]]

# ----------------------------------------------------------------------------
# Delivered constraints
# ----------------------------------------------------------------------------

# Nothing else is sourced, so they are read as any timer reads them, and a
# name that matches nothing stops the run. The slack is taken with clock
# reconvergence pessimism removal on, as sign-off times, and again with it
# off, which the file must not need.
read_constraints $sdc
foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $figures [list slack [expr {$crpr ? "shared" : "plain"}] [get_full_name $port] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
}
close $figures
file rename -force $::env(CHECK_FIGURES).new $::env(CHECK_FIGURES)
