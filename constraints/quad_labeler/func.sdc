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
# input.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# The bands carry no cells, so each output drives its whole band wire to the
# spine. The longest runs about 2.4 mm, from u_quad1's east-most record pins
# to the spine west of u_quad0 and across the 230 um band, and a routed band
# wire of about 1 mm measured 0.34 pF, which gives every output 0.82 pF.
set_load 0.82 [all_outputs]

# The top's cell at the far end allows the kit's 1.5 ns at the slow corner,
# and the band wire's own resistance adds about a tenth to the edge there.
set_max_transition 1.35 [all_outputs]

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
set slice_inputs   [get_ports {slice_valid slice_end slice_number[*] slice_split[*]}]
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
