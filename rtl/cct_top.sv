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

  localparam int LANES = QUAD_LANES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  cct_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Each partition has its own reset register beside its pins, so the core
  // synchronizer drives no wire across the quadrant block. The partitions
  // leave reset one edge after the top's units, before any lane word.
  logic [3:0] quad_rst_n;

  for (genvar q = 0; q < 4; q++) begin : g_quad_reset
    cct_reset_stage u_stage (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (quad_rst_n[q])
    );
  end

  // Merge, the output stage and the collars have reset registers of their own
  // as well. None of them drives a port that must rise at a fixed edge
  // after the reset, so the edge of delay costs nothing.
  logic merge_rst_n;
  logic output_rst_n;
  logic store_collar_rst_n;

  cct_reset_stage u_merge_reset_stage (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (merge_rst_n)
  );

  cct_reset_stage u_output_reset_stage (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (output_rst_n)
  );

  cct_reset_stage u_store_collar_reset_stage (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (store_collar_rst_n)
  );

  cct_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ==========================================================================
  // Waveform pass-through
  // ==========================================================================

  logic         wave_mid_valid;
  logic [127:0] wave_mid_data;

  cct_wave_stage u_wave_stage1 (
    .clk       (clk_core),
    .in_valid  (wave_in_valid),
    .in_data   (wave_in_data),
    .out_valid (wave_mid_valid),
    .out_data  (wave_mid_data)
  );

  cct_wave_stage u_wave_stage2 (
    .clk       (clk_core),
    .in_valid  (wave_mid_valid),
    .in_data   (wave_mid_data),
    .out_valid (wave_out_valid),
    .out_data  (wave_out_data)
  );

  // ==========================================================================
  // Hit store
  // ==========================================================================

  logic                      func_enable;
  logic                      flush_req;
  logic [31:0]               idle_limit;
  logic [1:0]                ev_accepted;
  logic [1:0]                ev_parity_drop;
  logic [1:0]                ev_late_drop;
  logic                      store_empty;
  logic [8:0]                free_pages;
  logic [3:0]                ev_dispatched;

  logic [3:0]                store_csb0;
  logic [3:0]                store_web0;
  logic [4*9-1:0]            store_addr0;
  logic [4*64-1:0]           store_din0;
  logic [3:0]                store_csb1;
  logic [4*9-1:0]            store_addr1;
  logic [4*64-1:0]           store_dout1;

  logic [4*LANES-1:0]        lane_valid;
  logic [4*LANE_W*LANES-1:0] lane_data;
  logic [3:0]                lane_ready;
  logic [3:0]                slice_valid;
  logic [3:0]                slice_ready;
  logic [4*SLICE_W-1:0]      slice_number;
  logic [4*SPLIT_W-1:0]      slice_split;
  logic [3:0]                slice_end;

  // The functional units stand still while the memory test owns the macros
  assign func_enable = !mbist_en;

  cct_hit_store u_hit_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .func_enable    (func_enable),
    .hit0_valid     (hit0_valid),
    .hit0_ready     (hit0_ready),
    .hit0_data      (hit0_data),
    .hit1_valid     (hit1_valid),
    .hit1_ready     (hit1_ready),
    .hit1_data      (hit1_data),
    .flush_req      (flush_req),
    .idle_limit     (idle_limit),
    .ev_accepted    (ev_accepted),
    .ev_parity_drop (ev_parity_drop),
    .ev_late_drop   (ev_late_drop),
    .store_empty    (store_empty),
    .free_pages     (free_pages),
    .ev_dispatched  (ev_dispatched),
    .mem_csb0       (store_csb0),
    .mem_web0       (store_web0),
    .mem_addr0      (store_addr0),
    .mem_din0       (store_din0),
    .mem_csb1       (store_csb1),
    .mem_addr1      (store_addr1),
    .mem_dout1      (store_dout1),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_ready     (lane_ready),
    .slice_valid    (slice_valid),
    .slice_ready    (slice_ready),
    .slice_number   (slice_number),
    .slice_split    (slice_split),
    .slice_end      (slice_end)
  );

  // ==========================================================================
  // Quadrant labelers
  // ==========================================================================

  logic [3:0]                 frag_valid;
  logic [3:0]                 frag_ready;
  logic [3:0]                 frag_last;
  logic [4*FRAG_W-1:0]        frag_data;
  logic [4*LANES-1:0]         equiv_valid;
  logic [3:0]                 equiv_ready;
  logic [4*EQUIV_W*LANES-1:0] equiv_data;

  quad_labeler u_quad0 (
    .clk_core     (clk_core),
    .rst_n        (quad_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SCAN_TOP_CHAINS+0*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .scan_out     (scan_out[SCAN_TOP_CHAINS+0*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .lane_valid   (lane_valid[0*LANES +: LANES]),
    .lane_data    (lane_data[0*LANE_W*LANES +: LANE_W*LANES]),
    .lane_ready   (lane_ready[0]),
    .slice_valid  (slice_valid[0]),
    .slice_ready  (slice_ready[0]),
    .slice_number (slice_number[0*SLICE_W +: SLICE_W]),
    .slice_split  (slice_split[0*SPLIT_W +: SPLIT_W]),
    .slice_end    (slice_end[0]),
    .frag_valid   (frag_valid[0]),
    .frag_ready   (frag_ready[0]),
    .frag_last    (frag_last[0]),
    .frag_data    (frag_data[0*FRAG_W +: FRAG_W]),
    .equiv_valid  (equiv_valid[0*LANES +: LANES]),
    .equiv_ready  (equiv_ready[0]),
    .equiv_data   (equiv_data[0*EQUIV_W*LANES +: EQUIV_W*LANES])
  );

  quad_labeler u_quad1 (
    .clk_core     (clk_core),
    .rst_n        (quad_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SCAN_TOP_CHAINS+1*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .scan_out     (scan_out[SCAN_TOP_CHAINS+1*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .lane_valid   (lane_valid[1*LANES +: LANES]),
    .lane_data    (lane_data[1*LANE_W*LANES +: LANE_W*LANES]),
    .lane_ready   (lane_ready[1]),
    .slice_valid  (slice_valid[1]),
    .slice_ready  (slice_ready[1]),
    .slice_number (slice_number[1*SLICE_W +: SLICE_W]),
    .slice_split  (slice_split[1*SPLIT_W +: SPLIT_W]),
    .slice_end    (slice_end[1]),
    .frag_valid   (frag_valid[1]),
    .frag_ready   (frag_ready[1]),
    .frag_last    (frag_last[1]),
    .frag_data    (frag_data[1*FRAG_W +: FRAG_W]),
    .equiv_valid  (equiv_valid[1*LANES +: LANES]),
    .equiv_ready  (equiv_ready[1]),
    .equiv_data   (equiv_data[1*EQUIV_W*LANES +: EQUIV_W*LANES])
  );

  quad_labeler u_quad2 (
    .clk_core     (clk_core),
    .rst_n        (quad_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SCAN_TOP_CHAINS+2*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .scan_out     (scan_out[SCAN_TOP_CHAINS+2*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .lane_valid   (lane_valid[2*LANES +: LANES]),
    .lane_data    (lane_data[2*LANE_W*LANES +: LANE_W*LANES]),
    .lane_ready   (lane_ready[2]),
    .slice_valid  (slice_valid[2]),
    .slice_ready  (slice_ready[2]),
    .slice_number (slice_number[2*SLICE_W +: SLICE_W]),
    .slice_split  (slice_split[2*SPLIT_W +: SPLIT_W]),
    .slice_end    (slice_end[2]),
    .frag_valid   (frag_valid[2]),
    .frag_ready   (frag_ready[2]),
    .frag_last    (frag_last[2]),
    .frag_data    (frag_data[2*FRAG_W +: FRAG_W]),
    .equiv_valid  (equiv_valid[2*LANES +: LANES]),
    .equiv_ready  (equiv_ready[2]),
    .equiv_data   (equiv_data[2*EQUIV_W*LANES +: EQUIV_W*LANES])
  );

  quad_labeler u_quad3 (
    .clk_core     (clk_core),
    .rst_n        (quad_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SCAN_TOP_CHAINS+3*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .scan_out     (scan_out[SCAN_TOP_CHAINS+3*SCAN_QUAD_CHAINS +: SCAN_QUAD_CHAINS]),
    .lane_valid   (lane_valid[3*LANES +: LANES]),
    .lane_data    (lane_data[3*LANE_W*LANES +: LANE_W*LANES]),
    .lane_ready   (lane_ready[3]),
    .slice_valid  (slice_valid[3]),
    .slice_ready  (slice_ready[3]),
    .slice_number (slice_number[3*SLICE_W +: SLICE_W]),
    .slice_split  (slice_split[3*SPLIT_W +: SPLIT_W]),
    .slice_end    (slice_end[3]),
    .frag_valid   (frag_valid[3]),
    .frag_ready   (frag_ready[3]),
    .frag_last    (frag_last[3]),
    .frag_data    (frag_data[3*FRAG_W +: FRAG_W]),
    .equiv_valid  (equiv_valid[3*LANES +: LANES]),
    .equiv_ready  (equiv_ready[3]),
    .equiv_data   (equiv_data[3*EQUIV_W*LANES +: EQUIV_W*LANES])
  );

  // Chains of the top's own flops are stitched by the flow
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic                  cl_valid;
  logic                  cl_ready;
  logic [CHARGE_W-1:0]   cl_charge;
  logic [COUNT_W-1:0]    cl_count;
  logic [TS_W-1:0]       cl_first;
  logic [DURATION_W-1:0] cl_duration;
  logic [4:0]            cl_row_min;
  logic [4:0]            cl_row_max;
  logic [4:0]            cl_col_min;
  logic [4:0]            cl_col_max;
  logic [17:0]           ev_label_drops;
  logic                  ev_merge_split;

  cct_merge u_merge (
    .clk            (clk_core),
    .rst_n          (merge_rst_n),
    .scan_en        (scan_en),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_last      (frag_last),
    .frag_data      (frag_data),
    .equiv_valid    (equiv_valid),
    .equiv_ready    (equiv_ready),
    .equiv_data     (equiv_data),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_charge      (cl_charge),
    .cl_count       (cl_count),
    .cl_first       (cl_first),
    .cl_duration    (cl_duration),
    .cl_row_min     (cl_row_min),
    .cl_row_max     (cl_row_max),
    .cl_col_min     (cl_col_min),
    .cl_col_max     (cl_col_max),
    .ev_label_drops (ev_label_drops),
    .ev_merge_split (ev_merge_split)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic        queue_csb0;
  logic        queue_web0;
  logic [7:0]  queue_addr0;
  logic [63:0] queue_din0;
  logic        queue_csb1;
  logic [7:0]  queue_addr1;
  logic [63:0] queue_dout1;
  logic        ev_cluster_out;

  cct_output u_output (
    .clk            (clk_core),
    .rst_n          (output_rst_n),
    .func_enable    (func_enable),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_charge      (cl_charge),
    .cl_count       (cl_count),
    .cl_first       (cl_first),
    .cl_duration    (cl_duration),
    .cl_row_min     (cl_row_min),
    .cl_row_max     (cl_row_max),
    .cl_col_min     (cl_col_min),
    .cl_col_max     (cl_col_max),
    .mem_csb0       (queue_csb0),
    .mem_web0       (queue_web0),
    .mem_addr0      (queue_addr0),
    .mem_din0       (queue_din0),
    .mem_csb1       (queue_csb1),
    .mem_addr1      (queue_addr1),
    .mem_dout1      (queue_dout1),
    .cluster_valid  (cluster_valid),
    .cluster_ready  (cluster_ready),
    .cluster_data   (cluster_data),
    .ev_cluster_out (ev_cluster_out)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  logic       bist_mode;
  logic       bist_write;
  logic       bist_read;
  logic       bist_data;
  logic [8:0] bist_addr;
  logic [9:0] bist_fail;

  cct_mbist_ctrl u_mbist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mbist_en   (mbist_en),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .fail_bits  (bist_fail),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  // ==========================================================================
  // Collars
  // ==========================================================================

  // Macro 2b is bank b's low word, 2b+1 its high word, 8 and 9 the queue's

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank0_lo (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[0]),
    .func_web0  (store_web0[0]),
    .func_addr0 (store_addr0[8:0]),
    .func_din0  (store_din0[31:0]),
    .func_csb1  (store_csb1[0]),
    .func_addr1 (store_addr1[8:0]),
    .func_dout1 (store_dout1[31:0]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[0])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank0_hi (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[0]),
    .func_web0  (store_web0[0]),
    .func_addr0 (store_addr0[8:0]),
    .func_din0  (store_din0[63:32]),
    .func_csb1  (store_csb1[0]),
    .func_addr1 (store_addr1[8:0]),
    .func_dout1 (store_dout1[63:32]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[1])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank1_lo (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[1]),
    .func_web0  (store_web0[1]),
    .func_addr0 (store_addr0[17:9]),
    .func_din0  (store_din0[95:64]),
    .func_csb1  (store_csb1[1]),
    .func_addr1 (store_addr1[17:9]),
    .func_dout1 (store_dout1[95:64]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[2])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank1_hi (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[1]),
    .func_web0  (store_web0[1]),
    .func_addr0 (store_addr0[17:9]),
    .func_din0  (store_din0[127:96]),
    .func_csb1  (store_csb1[1]),
    .func_addr1 (store_addr1[17:9]),
    .func_dout1 (store_dout1[127:96]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[3])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank2_lo (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[2]),
    .func_web0  (store_web0[2]),
    .func_addr0 (store_addr0[26:18]),
    .func_din0  (store_din0[159:128]),
    .func_csb1  (store_csb1[2]),
    .func_addr1 (store_addr1[26:18]),
    .func_dout1 (store_dout1[159:128]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[4])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank2_hi (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[2]),
    .func_web0  (store_web0[2]),
    .func_addr0 (store_addr0[26:18]),
    .func_din0  (store_din0[191:160]),
    .func_csb1  (store_csb1[2]),
    .func_addr1 (store_addr1[26:18]),
    .func_dout1 (store_dout1[191:160]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[5])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank3_lo (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[3]),
    .func_web0  (store_web0[3]),
    .func_addr0 (store_addr0[35:27]),
    .func_din0  (store_din0[223:192]),
    .func_csb1  (store_csb1[3]),
    .func_addr1 (store_addr1[35:27]),
    .func_dout1 (store_dout1[223:192]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[6])
  );

  cct_mem_collar #(
    .DEPTH (512)
  ) u_collar_bank3_hi (
    .clk        (clk_core),
    .rst_n      (store_collar_rst_n),
    .func_csb0  (store_csb0[3]),
    .func_web0  (store_web0[3]),
    .func_addr0 (store_addr0[35:27]),
    .func_din0  (store_din0[255:224]),
    .func_csb1  (store_csb1[3]),
    .func_addr1 (store_addr1[35:27]),
    .func_dout1 (store_dout1[255:224]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[7])
  );

  cct_mem_collar #(
    .DEPTH (256)
  ) u_collar_queue_lo (
    .clk        (clk_core),
    .rst_n      (output_rst_n),
    .func_csb0  (queue_csb0),
    .func_web0  (queue_web0),
    .func_addr0 (queue_addr0),
    .func_din0  (queue_din0[31:0]),
    .func_csb1  (queue_csb1),
    .func_addr1 (queue_addr1),
    .func_dout1 (queue_dout1[31:0]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[8])
  );

  cct_mem_collar #(
    .DEPTH (256)
  ) u_collar_queue_hi (
    .clk        (clk_core),
    .rst_n      (output_rst_n),
    .func_csb0  (queue_csb0),
    .func_web0  (queue_web0),
    .func_addr0 (queue_addr0),
    .func_din0  (queue_din0[63:32]),
    .func_csb1  (queue_csb1),
    .func_addr1 (queue_addr1),
    .func_dout1 (queue_dout1[63:32]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[9])
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  logic        reg_strobe;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  cct_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .reg_strobe      (reg_strobe),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .ev_accepted     (ev_accepted),
    .ev_parity_drop  (ev_parity_drop),
    .ev_late_drop    (ev_late_drop),
    .ev_dispatched   (ev_dispatched),
    .ev_label_drops  (ev_label_drops),
    .ev_cluster_out  (ev_cluster_out),
    .ev_merge_split  (ev_merge_split),
    .store_empty     (store_empty),
    .free_pages      (free_pages),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_bits (bist_fail),
    .flush_req       (flush_req),
    .idle_limit      (idle_limit)
  );

  cct_apb_bridge u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .reg_strobe (reg_strobe),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

endmodule
