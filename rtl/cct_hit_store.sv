// ============================================================================
// cct_hit_store.sv : intake, bucket store, dispatch and lane queues
// ============================================================================

module cct_hit_store
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        func_enable,

  // Hit streams
  input  logic                        hit0_valid,
  output logic                        hit0_ready,
  input  logic [63:0]                 hit0_data,
  input  logic                        hit1_valid,
  output logic                        hit1_ready,
  input  logic [63:0]                 hit1_data,

  // Registers
  input  logic                        flush_req,
  input  logic [31:0]                 idle_limit,
  output logic [1:0]                  ev_accepted,
  output logic [1:0]                  ev_parity_drop,
  output logic [1:0]                  ev_late_drop,
  output logic                        store_empty,
  output logic [8:0]                  free_pages,
  output logic [3:0]                  ev_dispatched,

  // Bucket store banks
  output logic [3:0]                  mem_csb0,
  output logic [3:0]                  mem_web0,
  output logic [4*9-1:0]              mem_addr0,
  output logic [4*64-1:0]             mem_din0,
  output logic [3:0]                  mem_csb1,
  output logic [4*9-1:0]              mem_addr1,
  input  logic [4*64-1:0]             mem_dout1,

  // Quadrants
  output logic [4*LANES-1:0]          lane_valid,
  output logic [4*LANE_W*LANES-1:0]   lane_data,
  input  logic [3:0]                  lane_ready,
  output logic [3:0]                  slice_valid,
  input  logic [3:0]                  slice_ready,
  output logic [4*SLICE_W-1:0]        slice_number,
  output logic [4*SPLIT_W-1:0]        slice_split,
  output logic [3:0]                  slice_end
);

  logic                  head0_valid;
  logic                  head1_valid;
  logic [48:0]           head0_word;
  logic [48:0]           head1_word;
  logic [31:0]           head0_chain;
  logic [31:0]           head1_chain;
  logic                  room0;
  logic                  room1_after0;
  logic                  room1_alone;
  logic                  conflict1;
  logic                  store_full;
  logic [1:0]            write;
  logic [7:0]            slot_used;
  logic [7:0]            slot_open;
  logic [8*BUCKET_W-1:0] slot_tag;
  logic [8*4-1:0]        slot_seq;
  logic                  bucket_done;
  logic [2:0]            done_slot;
  logic [2:0]            read_slot;
  logic [1:0]            read_slice;
  logic                  read_chain_valid;
  logic [7:0]            read_chain_head;
  logic [7:0]            read_chain_tail;
  logic [7:0]            read_chain_mask;
  logic [7:0]            table_page;
  logic [7:0]            table_next;
  logic                  free_valid;
  logic [7:0]            free_page;
  logic                  end_limit;
  logic                  end_request;
  logic [BUCKET_W-1:0]   end_bucket;
  logic                  end_known;
  logic                  end_sent;

  cct_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_enable    (func_enable),
    .hit0_valid     (hit0_valid),
    .hit0_ready     (hit0_ready),
    .hit0_data      (hit0_data),
    .hit1_valid     (hit1_valid),
    .hit1_ready     (hit1_ready),
    .hit1_data      (hit1_data),
    .flush_req      (flush_req),
    .idle_limit     (idle_limit),
    .head0_valid    (head0_valid),
    .head1_valid    (head1_valid),
    .head0_word     (head0_word),
    .head1_word     (head1_word),
    .head0_chain    (head0_chain),
    .head1_chain    (head1_chain),
    .room0          (room0),
    .room1_after0   (room1_after0),
    .room1_alone    (room1_alone),
    .conflict1      (conflict1),
    .store_full     (store_full),
    .write          (write),
    .end_limit      (end_limit),
    .end_request    (end_request),
    .end_bucket     (end_bucket),
    .end_known      (end_known),
    .end_sent       (end_sent),
    .slot_used      (slot_used),
    .slot_open      (slot_open),
    .slot_tag       (slot_tag),
    .slot_seq       (slot_seq),
    .bucket_done    (bucket_done),
    .done_slot      (done_slot),
    .ev_accepted    (ev_accepted),
    .ev_parity_drop (ev_parity_drop),
    .ev_late_drop   (ev_late_drop),
    .store_empty    (store_empty)
  );

  cct_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head0_valid      (head0_valid),
    .head1_valid      (head1_valid),
    .head0_data       (head0_word),
    .head1_data       (head1_word),
    .head0_chain      (head0_chain),
    .head1_chain      (head1_chain),
    .write            (write),
    .room0            (room0),
    .room1_after0     (room1_after0),
    .room1_alone      (room1_alone),
    .conflict1        (conflict1),
    .store_full       (store_full),
    .free_pages       (free_pages),
    .read_slot        (read_slot),
    .read_slice       (read_slice),
    .read_chain_valid (read_chain_valid),
    .read_chain_head  (read_chain_head),
    .read_chain_tail  (read_chain_tail),
    .read_chain_mask  (read_chain_mask),
    .table_page       (table_page),
    .table_next       (table_next),
    .free_valid       (free_valid),
    .free_page        (free_page),
    .bucket_done      (bucket_done),
    .done_slot        (done_slot),
    .mem_csb0         (mem_csb0),
    .mem_web0         (mem_web0),
    .mem_addr0        (mem_addr0),
    .mem_din0         (mem_din0)
  );

  cct_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .func_enable      (func_enable),
    .slot_used        (slot_used),
    .slot_open        (slot_open),
    .slot_tag         (slot_tag),
    .slot_seq         (slot_seq),
    .bucket_done      (bucket_done),
    .done_slot        (done_slot),
    .end_limit        (end_limit),
    .end_request      (end_request),
    .end_bucket       (end_bucket),
    .end_known        (end_known),
    .end_sent         (end_sent),
    .read_slot        (read_slot),
    .read_slice       (read_slice),
    .read_chain_valid (read_chain_valid),
    .read_chain_head  (read_chain_head),
    .read_chain_tail  (read_chain_tail),
    .read_chain_mask  (read_chain_mask),
    .table_page       (table_page),
    .table_next       (table_next),
    .free_valid       (free_valid),
    .free_page        (free_page),
    .mem_csb1         (mem_csb1),
    .mem_addr1        (mem_addr1),
    .mem_dout1        (mem_dout1),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_ready       (lane_ready),
    .slice_valid      (slice_valid),
    .slice_ready      (slice_ready),
    .slice_number     (slice_number),
    .slice_split      (slice_split),
    .slice_end        (slice_end),
    .ev_dispatched    (ev_dispatched)
  );

endmodule
