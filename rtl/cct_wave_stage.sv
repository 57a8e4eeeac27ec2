// ============================================================================
// cct_wave_stage.sv : one pipeline stage of the waveform bus
// ============================================================================

module cct_wave_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Never reset, so that a core reset does not interrupt the bus
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data  <= in_data;
  end

endmodule
