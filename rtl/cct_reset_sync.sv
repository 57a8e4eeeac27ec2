// ============================================================================
// cct_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module cct_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test holds the reset inactive so that every flop is controlled by scan
  assign rst_out_n = test_mode | stage2;

endmodule
