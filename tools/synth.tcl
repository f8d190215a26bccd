# ============================================================================
# synth.tcl    Synthesis of one level at SS
# ============================================================================

# top, output folder, constraints, sources
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

foreach library $cell_libraries {
    read_liberty $library
}
if {$top eq "malabo_roi"} {
    foreach library $macro_libraries {
        read_liberty $library
    }
}

read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flip-flop maps to DFFHQN, which layout swaps for the SDFH scan flop.
# DFFHQx4 has no scan twin, and the x1p and xp sizes are barred by the kit.
set_dont_use {
    DFFHQx4_* DFFL* DFFASRH* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped when constant,
# so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

if {$top eq "malabo_roi"} {
    read_rtl -top $top -blackbox roi_tile $sources

    # Each column stage keeps its OR into the word from the west, so that
    # one ROI word crosses any cut of the spine and not one word a column.
    set_keep_hierarchy -in_place merge_column
} else {
    read_rtl -top $top $sources
}
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the clock is
# ideal here: an estimated tree would hand the inputs its latency as slack.
set_clock_latency 0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates of the RTL stay as written, the always-enabled ones too.
set written_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $written_gates]} {
    set_dont_touch $written_gates
}
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_estimate -path_count 3
report_cell_usage -flat
report_checks -path_count 5

# Inferred clock gates tie their test enable low. Each is tied to test_mode
# instead, as the RTL's gates are, or scan shift would not clock their
# registers, and a tie cell that then drives nothing is dropped.
write_netlist $out_dir/$top.mapped.v
set file [open $out_dir/$top.mapped.v r]
set text [read $file]
close $file

set gate {(ICGx1_ASAP7_75t_R\s+clockgate\S*\s*\([^;]*\.SE\()([^)]*)(\))}
set tied [lsort -unique [lmap {whole head net tail} [regexp -all -inline $gate $text] {set net}]]
regsub -all $gate $text {\1test_mode\3} text
foreach net $tied {
    if {[regexp -all "\\($net\\)" $text] == 1} {
        regsub "\\s*TIELOx1_ASAP7_75t_R\\s+\\S+\\s*\\(\\s*\\.L\\($net\\)\\s*\\);" $text {} text
        regsub "\\s*wire $net;" $text {} text
    }
}
puts "inferred clock gates tied to test_mode: [regexp -all {clockgate\S*\s*\(} $text]"

set file [open $out_dir/$top.v w]
puts -nonewline $file $text
close $file
file delete $out_dir/$top.mapped.v

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set cells [get_cells *]
set counts [dict create total 0 R 0 L 0 SL 0 other 0]
set area 0.0
foreach cell $cells {
    set name [get_property $cell ref_name]
    dict incr counts total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    catch {set area [expr {$area + [get_property $cell area]}]}
}
set total [dict get $counts total]
set file [open $out_dir/figures.txt w]
puts $file [format "%-14s %s"   top           $top]
puts $file [format "%-14s %d"   cells         $total]
puts $file [format "%-14s %.1f" area_um2      $area]
puts $file [format "%-14s %.1f" worst_slack_ps [worst_slack -max]]
foreach flavour {R L SL other} {
    puts $file [format "%-14s %d (%.1f%%)" cells_$flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
}
close $file
