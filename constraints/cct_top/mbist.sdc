# ============================================================================
# mbist.sdc : cct_top memory-test mode
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period 9.615
set apb_period  40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]

# The run-time SRAM Liberty drops the macros' 0.04 ns pin limit, which no cell
# meets, so this limit holds their address and mask pins instead.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Memory-test mode: scan test is off
set_case_analysis 0 [get_ports test_mode]
# No scan shift
set_case_analysis 0 [get_ports scan_en]
# The March C- controller drives every collar at speed
set_case_analysis 1 [get_ports mbist_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

# Hit streams
set hit_inputs  [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_input_delay  {*}$core_outside -max 4.3 $hit_inputs
set_input_delay  {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 4.3 $hit_outputs
set_output_delay {*}$core_outside -min 0.0 $hit_outputs

# Waveform pass-through
set wave_inputs  [get_ports {wave_in_valid wave_in_data[*]}]
set wave_outputs [get_ports {wave_out_valid wave_out_data[*]}]
set_input_delay  {*}$core_outside -max 4.8 $wave_inputs
set_input_delay  {*}$core_outside -min 0.0 $wave_inputs
set_output_delay {*}$core_outside -max 4.8 $wave_outputs
set_output_delay {*}$core_outside -min 0.0 $wave_outputs

# Cluster records
set cluster_inputs  [get_ports cluster_ready]
set cluster_outputs [get_ports {cluster_valid cluster_data[*]}]
set_input_delay  {*}$core_outside -max 3.8 $cluster_inputs
set_input_delay  {*}$core_outside -min 0.0 $cluster_inputs
set_output_delay {*}$core_outside -max 3.8 $cluster_outputs
set_output_delay {*}$core_outside -min 0.0 $cluster_outputs

# Test and memory-test status, which have no budget of their own and take
# the pass-through's
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay  {*}$core_outside -max 4.8 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 4.8 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through a two-flop
# synchronizer of their own domain, whose first stage may go metastable on
# the release and is resolved by the second. Both stages must only see the
# release within one period of each other, so the delay is bounded from the
# pin itself. The input delays are therefore taken from the ideal clock edge,
# because one taken at the registers' mean arrival would charge the whole
# tree latency to a path that set_max_delay times without it.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock pclk     0.0 [get_ports presetn]

# The core reset is bounded by one core period to its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The APB reset is bounded by one pclk period in the same way.
set_max_delay $apb_period  -ignore_clock_latency -from [get_ports presetn]
# Neither reset has a hold check, since its release is synchronized.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk_core and pclk are asynchronous. Every crossing is a four-phase handshake
# whose control bits pass two-flop synchronizers and whose data is held stable
# meanwhile. Core to APB paths are bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# APB to core paths are bounded by one core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Core to APB paths have no hold check, since the data is held stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# APB to core paths have no hold check for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
