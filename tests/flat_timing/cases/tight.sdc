# ============================================================================
# tight.sdc : flat timing case, clock of 1.0 ns
# ============================================================================

create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay  0.2 -clock clk [get_ports in]
set_output_delay 0.2 -clock clk [get_ports out]
