// ============================================================================
// top_scan_tb.sv : scan shift through every chain of the top
// ============================================================================

`timescale 1ns / 1ps

module top_scan_tb;

  import cct_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                lengths [CHAINS];
  logic              start;
  logic              done;
  int                errors;

  // Shift mode: test_mode and scan_en high, memory test idle. Both clocks
  // take the one shift clock in phase, as the tester gives them.
  cct_top dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .hit0_valid     (1'b0),
    .hit0_ready     (),
    .hit0_data      ('0),
    .hit1_valid     (1'b0),
    .hit1_ready     (),
    .hit1_data      ('0),
    .wave_in_valid  (1'b0),
    .wave_in_data   ('0),
    .wave_out_valid (),
    .wave_out_data  (),
    .cluster_valid  (),
    .cluster_ready  (1'b0),
    .cluster_data   (),
    .pclk           (clk),
    .presetn        (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .lengths  (lengths),
    .start    (start),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    clk = 1'b0;
    forever #20.0 clk = !clk;
  end

  // Chains 0 to SCAN_TOP_CHAINS - 1 are the top's own. Chain i of u_quad<q>
  // follows at SCAN_TOP_CHAINS + SCAN_QUAD_CHAINS x q + i.
  initial begin
    string top_map;
    string quad_map;
    int    top_found [$];
    int    quad_found [$];
    start = 1'b0;
    if (!$value$plusargs("chains=%s", top_map) || !$value$plusargs("quad_chains=%s", quad_map))
      $fatal(1, "no chain maps given (+chains=FILE +quad_chains=FILE)");
    read_map(top_map, "cct_top", SCAN_TOP_CHAINS, top_found);
    read_map(quad_map, "quad_labeler", SCAN_QUAD_CHAINS, quad_found);
    for (int chain = 0; chain < SCAN_TOP_CHAINS; chain++)
      lengths[chain] = top_found[chain];
    for (int quad = 0; quad < 4; quad++)
      for (int chain = 0; chain < SCAN_QUAD_CHAINS; chain++)
        lengths[SCAN_TOP_CHAINS + SCAN_QUAD_CHAINS * quad + chain] = quad_found[chain];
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
