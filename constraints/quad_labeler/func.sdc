# ============================================================================
# func.sdc : quadrant labeler, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 9.615 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode; its paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Every port faces a flop of the top across one band, so a buffer drives each
# input and a band wire with one flop loads each output.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# One budget set holds for all four instances. The top delivers each input
# 5.0 ns after its clock edge and needs each output 5.5 ns before the next.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk_core]
set input_max  5.0
set output_max 5.5

set reset_inputs   [get_ports rst_n]
set lane_inputs    [get_ports {lane_valid[*] lane_data[*]}]
set slice_inputs   [get_ports {slice_valid slice_number[*] slice_split[*]}]
set record_readies [get_ports {frag_ready equiv_ready}]
set scan_inputs    [get_ports {scan_in[*]}]

set lane_outputs   [get_ports {lane_ready slice_ready}]
set frag_outputs   [get_ports {frag_valid frag_last frag_data[*]}]
set equiv_outputs  [get_ports {equiv_valid[*] equiv_data[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# Reset
set_input_delay  {*}$outside -max $input_max  $reset_inputs
set_input_delay  {*}$outside -min 0.0         $reset_inputs

# Hit lanes and slice markers
set_input_delay  {*}$outside -max $input_max  $lane_inputs
set_input_delay  {*}$outside -min 0.0         $lane_inputs
set_input_delay  {*}$outside -max $input_max  $slice_inputs
set_input_delay  {*}$outside -min 0.0         $slice_inputs
set_output_delay {*}$outside -max $output_max $lane_outputs
set_output_delay {*}$outside -min 0.0         $lane_outputs

# Fragment and equivalence records
set_input_delay  {*}$outside -max $input_max  $record_readies
set_input_delay  {*}$outside -min 0.0         $record_readies
set_output_delay {*}$outside -max $output_max $frag_outputs
set_output_delay {*}$outside -min 0.0         $frag_outputs
set_output_delay {*}$outside -max $output_max $equiv_outputs
set_output_delay {*}$outside -min 0.0         $equiv_outputs

# Scan chains
set_input_delay  {*}$outside -max $input_max  $scan_inputs
set_input_delay  {*}$outside -min 0.0         $scan_inputs
set_output_delay {*}$outside -max $output_max $scan_outputs
set_output_delay {*}$outside -min 0.0         $scan_outputs
