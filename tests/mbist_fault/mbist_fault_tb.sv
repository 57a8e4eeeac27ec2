// ============================================================================
// mbist_fault_tb.sv : memory test against one faulty macro
// ============================================================================

`timescale 1ns / 1ps

module mbist_fault_tb;

  import cct_pkg::*;

  localparam logic [11:0] REG_MBIST_FAIL = 12'h00C;
  localparam int          TEST_LIMIT     = 30000;

  logic                   clk_core;
  logic                   pclk;
  logic                   rst_core_n;
  logic                   presetn;
  logic                   apb_psel;
  logic                   apb_penable;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   mbist_en;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic                   hit0_ready;
  logic                   hit1_ready;
  logic                   wave_out_valid;
  logic [127:0]           wave_out_data;
  logic                   cluster_valid;
  logic [63:0]            cluster_data;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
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

  initial begin
    logic [31:0] expected;
    logic [31:0] fails;
    int          cycles;
    int          waits;
    logic        done;

    expected = '0;
    void'($value$plusargs("expect=%h", expected));
    rst_core_n = 1'b0;
    presetn = 1'b0;
    mbist_en = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;

    // Memory test from reset
    repeat (4) @(posedge pclk);
    #1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < TEST_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end

    // Fail bits over APB
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = REG_MBIST_FAIL;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    done = 1'b0;
    while (!done && waits < 1000) begin
      @(negedge pclk);
      done = apb_pready;
      fails = apb_prdata;
      @(posedge pclk);
      #1;
      waits++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    $display("memory test: %0d cycles, done %b, fail %b, MBIST_FAIL %h, expected %h", cycles, mbist_done, mbist_fail,
             fails, expected);
    if (mbist_done && done && fails == expected && mbist_fail == (expected != 0))
      $display("MBIST_FAULT PASS");
    else
      $display("MBIST_FAULT FAIL");
    $finish;
  end

endmodule
