// ============================================================================
// quad_reset_tb.sv : partition control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module quad_reset_tb;

  import cct_pkg::*;

  logic                        clk_core;
  logic                        rst_n;
  logic                        lane_ready;
  logic                        slice_ready;
  logic                        frag_valid;
  logic                        frag_last;
  logic [QUAD_LANES-1:0]       equiv_valid;
  logic [SCAN_QUAD_CHAINS-1:0] scan_out;
  int                          errors;

  quad_labeler dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .lane_valid   ('0),
    .lane_data    ('0),
    .lane_ready   (lane_ready),
    .slice_valid  (1'b0),
    .slice_ready  (slice_ready),
    .slice_number ('0),
    .slice_split  ('0),
    .frag_valid   (frag_valid),
    .frag_ready   (1'b1),
    .frag_last    (frag_last),
    .frag_data    (),
    .equiv_valid  (equiv_valid),
    .equiv_ready  (1'b1),
    .equiv_data   ()
  );

  initial begin
    clk_core = 1'b0;
    forever #4.8075 clk_core = !clk_core;
  end

  // Readies must be known, and valids known and low, with no traffic. In
  // reset the readies are low as well.
  task automatic check(input string when, input logic in_reset);
    logic [1:0]          readies;
    logic [QUAD_LANES:0] valids;
    readies = {lane_ready, slice_ready};
    valids  = {frag_valid, equiv_valid};
    if ($isunknown(readies) || (in_reset && readies !== '0) || valids !== '0) begin
      errors++;
      $error("%s: lane_ready %b slice_ready %b frag_valid %b equiv_valid %b",
             when, lane_ready, slice_ready, frag_valid, equiv_valid);
    end
  endtask

  // The reset is held for its minimum of 4 edges from time 0. +no_reset
  // leaves it released, which must fail.
  initial begin
    errors = 0;
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (4) @(posedge clk_core);
    #1;
    check("during reset", !$test$plusargs("no_reset"));
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge clk_core);
      #1;
      check($sformatf("cycle %0d after reset", cycle + 1), 1'b0);
    end
    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
