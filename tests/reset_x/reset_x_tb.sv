// ============================================================================
// reset_x_tb.sv : control outputs known after reset, in four states
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  import cct_pkg::*;

  logic                   clk_core;
  logic                   pclk;
  logic                   rst_core_n;
  logic                   presetn;
  logic                   hit0_ready;
  logic                   hit1_ready;
  logic                   wave_out_valid;
  logic [127:0]           wave_out_data;
  logic                   cluster_valid;
  logic [63:0]            cluster_data;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_done;
  logic                   mbist_fail;
  int                     unknown;

  cct_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hit0_valid     (1'b0),
    .hit0_ready     (hit0_ready),
    .hit0_data      (64'd0),
    .hit1_valid     (1'b0),
    .hit1_ready     (hit1_ready),
    .hit1_data      (64'd0),
    .wave_in_valid  (1'b0),
    .wave_in_data   (128'd0),
    .wave_out_valid (wave_out_valid),
    .wave_out_data  (wave_out_data),
    .cluster_valid  (cluster_valid),
    .cluster_ready  (1'b1),
    .cluster_data   (cluster_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  initial begin
    clk_core = 1'b0;
    forever #4.8075 clk_core = !clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #20.0 pclk = !pclk;
  end

  // Order: hit0_ready hit1_ready cluster_valid wave_out_valid apb_pready
  // apb_pslverr mbist_done mbist_fail
  task automatic check(input string when, input logic [7:0] expected);
    logic [7:0] outputs;
    outputs = {hit0_ready, hit1_ready, cluster_valid, wave_out_valid, apb_pready, apb_pslverr, mbist_done, mbist_fail};
    if ($isunknown(outputs) || outputs !== expected) begin
      unknown++;
      $error("%s: control outputs %b, expected %b", when, outputs, expected);
    end
  endtask

  // Both resets at their minimum lengths from time 0; +no_reset leaves them
  // released, which must fail
  initial begin
    unknown = 0;
    rst_core_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    presetn = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    check("during reset", 8'b0000_0000);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge clk_core);
      #1;
      check($sformatf("cycle %0d after reset", cycle + 1), cycle < 2 ? 8'b0000_0000 : 8'b1100_0000);
    end
    if (unknown == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
