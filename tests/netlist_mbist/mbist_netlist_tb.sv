// ============================================================================
// mbist_netlist_tb.sv : memory test of the top's netlist
// ============================================================================

`timescale 1ns / 1ps

module mbist_netlist_tb;

  import cct_pkg::*;

  localparam int          LIMIT       = 12000;
  localparam int          MACROS      = 10;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FAIL   = 12'h00C;
  localparam int          APB_WAIT    = 64;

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
  logic [SCAN_CHAINS-1:0] scan_out;
  int                     errors;

  cct_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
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
    .cluster_ready  (1'b1),
    .cluster_data   (),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     ('0),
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

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #4.8075 clk_core = !clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #20.0 pclk = !pclk;
  end

  // ----------------------------------------------------------------------------
  // Stuck read data
  // ----------------------------------------------------------------------------

  // +stuck=N holds the read data of macro N (numbered as for the fail bits)
  // at zero on port 0, or on port 1 with +stuck_port=1, which March C- must
  // find in its first r1 element. A faulty macro model (+fault=TEXT) is the
  // other way in. The test expects every fail bit low unless +expect_fault=N
  // names the macro.
  int stuck;
  int stuck_port;
  int expect_fault;

  initial begin
    if (!$value$plusargs("stuck=%d", stuck))
      stuck = -1;
    if (!$value$plusargs("stuck_port=%d", stuck_port))
      stuck_port = 0;
    if (stuck < -1 || stuck >= MACROS || !(stuck_port inside {0, 1}))
      $fatal(1, "no macro %0d on port %0d", stuck, stuck_port);
    case ({stuck_port[0], 4'(stuck)})
      {1'b0, 4'd0}: force dut.\u_collar_bank0_lo.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd1}: force dut.\u_collar_bank0_hi.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd2}: force dut.\u_collar_bank1_lo.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd3}: force dut.\u_collar_bank1_hi.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd4}: force dut.\u_collar_bank2_lo.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd5}: force dut.\u_collar_bank2_hi.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd6}: force dut.\u_collar_bank3_lo.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd7}: force dut.\u_collar_bank3_hi.g_sram512.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd8}: force dut.\u_collar_queue_lo.g_sram256.u_sram.u_macro .dout0 = '0;
      {1'b0, 4'd9}: force dut.\u_collar_queue_hi.g_sram256.u_sram.u_macro .dout0 = '0;
      {1'b1, 4'd0}: force dut.\u_collar_bank0_lo.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd1}: force dut.\u_collar_bank0_hi.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd2}: force dut.\u_collar_bank1_lo.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd3}: force dut.\u_collar_bank1_hi.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd4}: force dut.\u_collar_bank2_lo.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd5}: force dut.\u_collar_bank2_hi.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd6}: force dut.\u_collar_bank3_lo.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd7}: force dut.\u_collar_bank3_hi.g_sram512.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd8}: force dut.\u_collar_queue_lo.g_sram256.u_sram.u_macro .dout1 = '0;
      {1'b1, 4'd9}: force dut.\u_collar_queue_hi.g_sram256.u_sram.u_macro .dout1 = '0;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------
  // APB read
  // ----------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT);
    value = apb_prdata;
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("APB read of %h: no pready in %0d pclk cycles", address, APB_WAIT);
    end else if (apb_pslverr !== 1'b0) begin
      errors++;
      $error("APB read of %h: pslverr %b", address, apb_pslverr);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------

  initial begin
    logic [31:0]       status;
    logic [31:0]       fail_bits;
    logic [MACROS-1:0] expected;
    int                cycles;
    int                limit;

    errors      = 0;
    if (!$value$plusargs("limit=%d", limit))
      limit = LIMIT;
    if (!$value$plusargs("expect_fault=%d", expect_fault))
      expect_fault = -1;
    expected    = expect_fault < 0 ? '0 : MACROS'(1) << expect_fault;
    rst_core_n  = 1'b0;
    presetn     = 1'b0;
    mbist_en    = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
    repeat (8) @(posedge pclk);
    #1;
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    repeat (8) @(posedge clk_core);

    // The count starts at the first edge that sees mbist_en high
    @(negedge clk_core);
    mbist_en = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      #1;
    end while (mbist_done !== 1'b1 && cycles < 3 * LIMIT);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (mbist_done !== 1'b1) begin
      errors++;
      $error("mbist_done not seen in %0d cycles", cycles);
    end else if (cycles > limit) begin
      errors++;
      $error("the memory test took %0d cycles, over the limit of %0d", cycles, limit);
    end
    if (mbist_fail !== |expected) begin
      errors++;
      $error("mbist_fail is %b, expected %b", mbist_fail, |expected);
    end

    // STATUS bit 0 is done and bit 1 fail. MBIST_FAIL holds a bit a macro.
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_FAIL, fail_bits);
    $display("FIGURE mbist_fail_bits %b", fail_bits[MACROS-1:0]);
    if (status[1:0] !== {|expected, 1'b1}) begin
      errors++;
      $error("STATUS reads %h, expected done 1 and fail %b", status, |expected);
    end
    if (fail_bits !== 32'(expected)) begin
      errors++;
      $error("MBIST_FAIL reads %h, expected %h", fail_bits, 32'(expected));
    end

    if (errors == 0)
      $display("MBIST_NETLIST PASS");
    else
      $display("MBIST_NETLIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
