// ============================================================================
// cct_top.sv : Athyrium-CCT charge-cluster trigger top
// ============================================================================

module cct_top
  import cct_pkg::*;
(
  // Core clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Hit streams
  input  logic                   hit0_valid,
  output logic                   hit0_ready,
  input  logic [63:0]            hit0_data,
  input  logic                   hit1_valid,
  output logic                   hit1_ready,
  input  logic [63:0]            hit1_data,

  // Waveform pass-through
  input  logic                   wave_in_valid,
  input  logic [127:0]           wave_in_data,
  output logic                   wave_out_valid,
  output logic [127:0]           wave_out_data,

  // Cluster records
  output logic                   cluster_valid,
  input  logic                   cluster_ready,
  output logic [63:0]            cluster_data,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

endmodule
