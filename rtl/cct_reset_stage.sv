// ============================================================================
// cct_reset_stage.sv : registered copy of a synchronized reset
// ============================================================================

module cct_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held;

  // The input is already synchronous, so one flop releases one edge later
  // with no metastability of its own
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

  assign rst_out_n = test_mode | held;

endmodule
