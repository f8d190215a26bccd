# ============================================================================
# malabo_roi.sdc    Top clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The period is the mode's own variable: 891 ps in func, 831 ps in func30.
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers. The layout
# flow brings its own choice of reference registers (port_references.tcl).
source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
    set input_reference  [port_reference clk input]
    set output_reference [port_reference clk output]
} else {
    set input_reference  [at_mean_arrival clk]
    set output_reference $input_reference
}

# ----------------------------------------------------------------------------
# Outer and inner hit streams (west edge)
# ----------------------------------------------------------------------------

set hit_inputs  [get_ports {ohit_data[*] ohit_valid ihit_data[*] ihit_valid}]
set hit_outputs [get_ports {ohit_ready ihit_ready}]

set_input_delay  {*}$input_reference -max 400 $hit_inputs
set_input_delay  {*}$input_reference -min   0 $hit_inputs
set_output_delay {*}$output_reference -max 400 $hit_outputs
set_output_delay {*}$output_reference -min   0 $hit_outputs

# ----------------------------------------------------------------------------
# Crossing strobe, orbit reset and reset (south edge)
# ----------------------------------------------------------------------------

set crossing_inputs [get_ports {xing_strobe orbit_rst rst_n}]

set_input_delay {*}$input_reference -max 355 $crossing_inputs
set_input_delay {*}$input_reference -min   0 $crossing_inputs

# ----------------------------------------------------------------------------
# ROI stream and status (east edge)
# ----------------------------------------------------------------------------

set roi_inputs  [get_ports roi_ready]
set roi_outputs [get_ports {roi_data[*] roi_valid stat_err[*]}]

set_input_delay  {*}$input_reference -max 445 $roi_inputs
set_input_delay  {*}$input_reference -min   0 $roi_inputs
set_output_delay {*}$output_reference -max 445 $roi_outputs
set_output_delay {*}$output_reference -min   0 $roi_outputs

# ----------------------------------------------------------------------------
# Scan and test (south edge)
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$input_reference -max 355 $scan_inputs
set_input_delay  {*}$input_reference -min   0 $scan_inputs
set_output_delay {*}$output_reference -max 355 $scan_outputs
set_output_delay {*}$output_reference -min   0 $scan_outputs
