// ============================================================================
// cct_mem_collar.sv : memory-test collar around one SRAM macro
// ============================================================================

module cct_mem_collar #(
  parameter int DEPTH   = 512,
  parameter int TEST_AW = 9,
  localparam int AW     = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,

  // Functional side
  input  logic               func_csb0,
  input  logic               func_web0,
  input  logic [AW-1:0]      func_addr0,
  input  logic [31:0]        func_din0,
  input  logic               func_csb1,
  input  logic [AW-1:0]      func_addr1,
  output logic [31:0]        func_dout1,

  // Memory-test broadcast
  input  logic               bist_mode,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic               bist_data,
  input  logic [TEST_AW-1:0] bist_addr,
  output logic               bist_fail
);

  // ==========================================================================
  // Test-side registers
  // ==========================================================================

  // Each port has its own select and address copy, so that the port-1 flops
  // can sit at the macro's port-1 corner. The keep attribute stops synthesis
  // from joining the equal copies.
  (* keep *) logic          owned0;
  (* keep *) logic          owned1;
  (* keep *) logic [AW-1:0] test_addr0;
  (* keep *) logic [AW-1:0] test_addr1;

  logic          in_range;
  logic          test_csb0;
  logic          test_web0;
  logic          test_csb1;
  logic          test_din;

  // A shallower macro takes part only in the low part of the address range
  assign in_range = (bist_addr >> AW) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned0    <= 1'b0;
      owned1    <= 1'b0;
      test_csb0 <= 1'b1;
      test_web0 <= 1'b1;
      test_csb1 <= 1'b1;
    end else begin
      owned0    <= bist_mode;
      owned1    <= bist_mode;
      test_csb0 <= !(in_range && (bist_read || bist_write));
      test_web0 <= !bist_write;
      test_csb1 <= !(in_range && bist_read);
    end
  end

  always_ff @(posedge clk) begin
    test_addr0 <= bist_addr[AW-1:0];
    test_addr1 <= bist_addr[AW-1:0];
    test_din   <= bist_data;
  end

  // ==========================================================================
  // Macro input muxes
  // ==========================================================================

  logic          macro_csb0;
  logic          macro_web0;
  logic [AW-1:0] macro_addr0;
  logic [31:0]   macro_din0;
  logic [31:0]   macro_dout0;
  logic          macro_csb1;
  logic [AW-1:0] macro_addr1;
  logic [31:0]   macro_dout1;

  assign macro_csb0  = owned0 ? test_csb0 : func_csb0;
  assign macro_web0  = owned0 ? test_web0 : func_web0;
  assign macro_addr0 = owned0 ? test_addr0 : func_addr0;
  assign macro_din0  = owned0 ? {32{test_din}} : func_din0;
  assign macro_csb1  = owned1 ? test_csb1 : func_csb1;
  assign macro_addr1 = owned1 ? test_addr1 : func_addr1;

  // ==========================================================================
  // Macro
  // ==========================================================================

  if (DEPTH == 512) begin : g_sram512
    cct_sram_512x32 u_sram (
      .clk    (clk),
      .csb0   (macro_csb0),
      .web0   (macro_web0),
      .wmask0 (4'b1111),
      .addr0  (macro_addr0),
      .din0   (macro_din0),
      .dout0  (macro_dout0),
      .csb1   (macro_csb1),
      .addr1  (macro_addr1),
      .dout1  (macro_dout1)
    );
  end else begin : g_sram256
    cct_sram_256x32 u_sram (
      .clk    (clk),
      .csb0   (macro_csb0),
      .web0   (macro_web0),
      .wmask0 (4'b1111),
      .addr0  (macro_addr0),
      .din0   (macro_din0),
      .dout0  (macro_dout0),
      .csb1   (macro_csb1),
      .addr1  (macro_addr1),
      .dout1  (macro_dout1)
    );
  end

  // ==========================================================================
  // Capture row
  // ==========================================================================

  // Read data leaves the macro after the falling edge and is taken at the
  // next rising edge. These flops are placed along the data-out edge.
  logic [31:0] capture_dout0;
  logic [31:0] capture_dout1;

  always_ff @(posedge clk) begin
    capture_dout0 <= macro_dout0;
    capture_dout1 <= macro_dout1;
  end

  assign func_dout1 = capture_dout1;

  // ==========================================================================
  // Compare and fail bit
  // ==========================================================================

  // The test register holds a read in the first cycle, the macro's own input
  // register in the second, and the capture row in the third.
  logic [2:1] compare_valid;
  logic [2:1] compare_data;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[1], !test_csb1};
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= {compare_data[1], test_din};
  end

  assign mismatch = (capture_dout0 != {32{compare_data[2]}})
                 || (capture_dout1 != {32{compare_data[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (compare_valid[2] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
