// ============================================================================
// quad_scan_tb.sv : scan shift through the partition's chains
// ============================================================================

`timescale 1ns / 1ps

module quad_scan_tb;

  import cct_pkg::*;

  localparam int CHAINS = SCAN_QUAD_CHAINS;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                lengths [CHAINS];
  logic              start;
  logic              done;
  int                errors;

  // Shift mode: the top holds the partition's reset released in scan test
  quad_labeler dut (
    .clk_core     (clk_core),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_valid   ('0),
    .lane_data    ('0),
    .lane_ready   (),
    .slice_valid  (1'b0),
    .slice_ready  (),
    .slice_number ('0),
    .slice_split  ('0),
    .frag_valid   (),
    .frag_ready   (1'b0),
    .frag_last    (),
    .frag_data    (),
    .equiv_valid  (),
    .equiv_ready  (1'b0),
    .equiv_data   ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .lengths  (lengths),
    .start    (start),
    .done     (done),
    .errors   (errors)
  );

  // Shift clock of 40 ns
  initial begin
    clk_core = 1'b0;
    forever #20.0 clk_core = !clk_core;
  end

  initial begin
    string map;
    int    found [$];
    start = 1'b0;
    if (!$value$plusargs("chains=%s", map))
      $fatal(1, "no chain map given (+chains=FILE)");
    read_map(map, "quad_labeler", CHAINS, found);
    foreach (lengths[chain])
      lengths[chain] = found[chain];
    start = 1'b1;
    wait (done);
    if (errors == 0)
      $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    else
      $display("SCAN_SHIFT FAIL %0d errors", errors);
    $finish;
  end

  `include "scan_map.svh"

endmodule
