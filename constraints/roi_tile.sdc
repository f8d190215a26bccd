# ============================================================================
# roi_tile.sdc    Tile clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The period and every port budget are the mode's own variables, since the
# budgets share each path with the top (Malabo-ROI specification, section 9.2).
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The layout flow brings its own choice of reference registers
# (port_references.tcl).
source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
    set input_reference  [port_reference clk input]
    set output_reference [port_reference clk output]
} else {
    set input_reference  [at_mean_arrival clk]
    set output_reference $input_reference
}

# ----------------------------------------------------------------------------
# Broadcast word and stall (spine centre)
# ----------------------------------------------------------------------------

set broadcast_inputs [get_ports {bc_valid bc_kind[*] bc_data[*] bc_bin[*] bc_index[*]}]

set_input_delay {*}$input_reference -max $::env(BROADCAST_PS) $broadcast_inputs
set_input_delay {*}$input_reference -min   0 $broadcast_inputs

# The top ties bin_id with tie cells beside each tile, so it arrives with the
# delay of a short local net and not of a spine-long path.
set_input_delay {*}$input_reference -max $::env(BIN_ID_PS) [get_ports {bin_id[*]}]
set_input_delay {*}$input_reference -min   0 [get_ports {bin_id[*]}]
set_input_delay {*}$input_reference -max $::env(STALL_PS) [get_ports stall]
set_input_delay {*}$input_reference -min   0 [get_ports stall]

# ----------------------------------------------------------------------------
# Load bus (column register in the spine)
# ----------------------------------------------------------------------------

set load_inputs [get_ports {ld_valid ld_bin[*] ld_count[*] ld_hits[*]}]

set_input_delay {*}$input_reference -max $::env(LOAD_PS) $load_inputs
set_input_delay {*}$input_reference -min   0 $load_inputs

# ----------------------------------------------------------------------------
# ROI output and merge grant
# ----------------------------------------------------------------------------

set_output_delay {*}$output_reference -max $::env(ROI_DATA_PS) [get_ports {roi_data[*]}]
set_output_delay {*}$output_reference -min   0 [get_ports {roi_data[*]}]

set_input_delay  {*}$input_reference -max $::env(ROI_POP_PS) [get_ports roi_pop]
set_input_delay  {*}$input_reference -min   0 [get_ports roi_pop]
set_output_delay {*}$output_reference -max $::env(ROI_FLAGS_PS) [get_ports {roi_valid roi_next}]
set_output_delay {*}$output_reference -min   0 [get_ports {roi_valid roi_next}]

# ----------------------------------------------------------------------------
# Status flags
# ----------------------------------------------------------------------------

set_output_delay {*}$output_reference -max $::env(FULL_PS) [get_ports full]
set_output_delay {*}$output_reference -min   0 [get_ports full]
set_output_delay {*}$output_reference -max $::env(IDLE_PS) [get_ports idle]
set_output_delay {*}$output_reference -min   0 [get_ports idle]

# ----------------------------------------------------------------------------
# Reset, scan and test
# ----------------------------------------------------------------------------

set control_inputs [get_ports {rst_n scan_en test_mode}]

set_input_delay  {*}$input_reference -max $::env(CONTROL_PS) $control_inputs
set_input_delay  {*}$input_reference -min   0 $control_inputs
set_input_delay  {*}$input_reference -max $::env(SCAN_IN_PS) [get_ports {scan_in[*]}]
set_input_delay  {*}$input_reference -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$output_reference -max $::env(SCAN_OUT_PS) [get_ports {scan_out[*]}]
set_output_delay {*}$output_reference -min   0 [get_ports {scan_out[*]}]
