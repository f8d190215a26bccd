# ============================================================================
# equivalence.tcl    Writes an equivalence job against the RTL
# ============================================================================

# options, then the RTL sources
set options [dict create -hints {} -scan {} -box {}]
set words $argv
while {[string match -* [lindex $words 0]]} {
    set words [lassign $words key value]
    dict set options $key $value
}
set sources $words
# The job folder must be a real path, since the checker refuses links.
foreach key {-dir -top -netlist} {
    if {![dict exists $options $key]} {
        puts stderr "equivalence.tcl: $key is missing"
        exit 2
    }
}
set dir     [dict get $options -dir]
set top     [dict get $options -top]
set netlist [dict get $options -netlist]
set hints   [dict get $options -hints]
set scan    [dict get $options -scan]
set box     [dict get $options -box]

source [file join [file dirname [info script]] libraries.tcl]
set libraries $cell_libraries
if {$top eq "malabo_roi"} {
    lappend libraries {*}$macro_libraries
}

# ----------------------------------------------------------------------------
# Inputs, one folder below the job
# ----------------------------------------------------------------------------

file delete -force $dir
file mkdir $dir/in

# The scan outputs carry the chains, which the RTL lacks, so the proved copy
# of the netlist and the reference both leave them out.
set file [open $netlist r]
set text [read $file]
close $file
foreach port $scan {
    set header_end [string first ";" $text [string first "module $top" $text]]
    set header [string range $text 0 $header_end]
    set body   [string range $text $header_end+1 end]
    regsub -all "\\m$port\\M\\s*,\\s*" $header {} header
    regsub -all ",\\s*\\m$port\\M" $header {} header
    if {![regsub "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
        puts stderr "equivalence.tcl: no output $port in $netlist"
        exit 2
    }
    set text $header$body
}
set file [open $dir/in/$top.v w]
puts -nonewline $file $text
close $file

set reference [list gatesyn ref --top $top -o $dir/in/reference.v]
foreach library $libraries {
    lappend reference --lib $library
}
foreach port $scan {
    lappend reference --remove-port $port
}
if {$box ne ""} {
    lappend reference --blackbox $box
}
exec {*}$reference {*}$sources >@stdout 2>@stderr

if {$hints ne ""} {
    file copy $hints $dir/in/hints
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set constants {scan_en: 0, test_mode: 0}
set job [open $dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: settled"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {$constants}"
if {$hints ne ""} {
    puts $job "hints: \['in/hints'\]"
}
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
