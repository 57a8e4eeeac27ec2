// ============================================================================
// cct_merge.sv : cluster merge across quadrant boundaries
// ============================================================================

module cct_merge
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Fragment records
  input  logic [3:0]                   frag_valid,
  output logic [3:0]                   frag_ready,
  input  logic [3:0]                   frag_last,
  input  logic [4*64-1:0]              frag_data,

  // Equivalence records
  input  logic [4*LANES-1:0]           equiv_valid,
  output logic [3:0]                   equiv_ready,
  input  logic [4*EQUIV_W*LANES-1:0]   equiv_data,

  // Clusters in global coordinates
  output logic                         cl_valid,
  input  logic                         cl_ready,
  output logic [15:0]                  cl_charge,
  output logic [7:0]                   cl_count,
  output logic [TS_W-1:0]              cl_first,
  output logic [7:0]                   cl_duration,
  output logic [20:0]                  cl_row_sum,
  output logic [20:0]                  cl_col_sum,

  // Events
  output logic [17:0]                  ev_label_drops
);

  localparam int EQUIV_DEPTH = (LANES > 2) ? 16 : 8;
  localparam int FRAG_DEPTH  = 4;
  localparam int LINK_DEPTH  = 8;
  localparam int LINK_CW     = $clog2(LINK_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------

  logic [3:0][1:0]         equiv_available;
  logic [3:0][EQUIV_W-1:0] equiv_head;
  logic [3:0][EQUIV_W-1:0] equiv_next;
  logic [3:0][1:0]         equiv_pop;
  logic [3:0][1:0]         frag_available;
  logic [3:0][64:0]        frag_head;
  logic [3:0][64:0]        frag_next;
  logic [3:0][1:0]         frag_pop;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    cct_merge_queue #(
      .WIDTH (EQUIV_W),
      .SLOTS (LANES),
      .DEPTH (EQUIV_DEPTH)
    ) u_equiv_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (equiv_valid[LANES*q +: LANES]),
      .in_ready  (equiv_ready[q]),
      .in_data   (equiv_data[EQUIV_W*LANES*q +: EQUIV_W*LANES]),
      .available (equiv_available[q]),
      .head      (equiv_head[q]),
      .next      (equiv_next[q]),
      .pop       (equiv_pop[q])
    );

    cct_merge_queue #(
      .WIDTH (65),
      .SLOTS (1),
      .DEPTH (FRAG_DEPTH)
    ) u_frag_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (frag_valid[q]),
      .in_ready  (frag_ready[q]),
      .in_data   ({frag_last[q], frag_data[64*q +: 64]}),
      .available (frag_available[q]),
      .head      (frag_head[q]),
      .next      (frag_next[q]),
      .pop       (frag_pop[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue and slice barriers
  // ---------------------------------------------------------------------------

  logic [1:0]              issue_valid;
  logic [1:0][1:0]         issue_quadrant;
  logic [1:0][EQUIV_W-1:0] issue_record;
  logic [1:0]              boundary_pending;
  logic                    advance_epoch;
  logic [LINK_CW-1:0]      link_count;
  logic                    link_idle;
  logic                    frag_pending;
  logic                    hold;
  logic                    frag_op_valid;
  logic [1:0]              frag_quadrant;
  logic [LABEL_W-1:0]      frag_label;
  logic [15:0]             frag_charge;
  logic [7:0]              frag_count;
  logic [7:0]              frag_duration;
  logic [TS_W-1:0]         frag_first;
  logic [19:0]             frag_row_sum;
  logic [19:0]             frag_col_sum;

  cct_merge_issue #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .equiv_available  (equiv_available),
    .equiv_head       (equiv_head),
    .equiv_next       (equiv_next),
    .equiv_pop        (equiv_pop),
    .frag_available   (frag_available),
    .frag_head        (frag_head),
    .frag_next        (frag_next),
    .frag_pop         (frag_pop),
    .issue_valid      (issue_valid),
    .issue_quadrant   (issue_quadrant),
    .issue_record     (issue_record),
    .boundary_pending (boundary_pending),
    .advance_epoch    (advance_epoch),
    .link_count       (link_count),
    .link_idle        (link_idle),
    .frag_pending     (frag_pending),
    .hold             (hold),
    .frag_valid       (frag_op_valid),
    .frag_quadrant    (frag_quadrant),
    .frag_label       (frag_label),
    .frag_charge      (frag_charge),
    .frag_count       (frag_count),
    .frag_duration    (frag_duration),
    .frag_first       (frag_first),
    .frag_row_sum     (frag_row_sum),
    .frag_col_sum     (frag_col_sum),
    .ev_label_drops   (ev_label_drops)
  );

  // ---------------------------------------------------------------------------
  // Boundary map and linker
  // ---------------------------------------------------------------------------

  logic [1:0]         link_valid;
  logic [1:0][24:0]   link_entry;
  logic               read_previous;
  logic [1:0]         read_quadrant;
  logic [4:0]         read_position;
  logic [LABEL_W-1:0] read_label;
  logic               link_op_valid;
  logic               link_op_join;
  logic [7:0]         link_op_x;
  logic [7:0]         link_op_y;

  cct_merge_boundary u_boundary (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_quadrant (issue_quadrant),
    .issue_record   (issue_record),
    .advance_epoch  (advance_epoch),
    .pending        (boundary_pending),
    .link_valid     (link_valid),
    .link_entry     (link_entry),
    .read_previous  (read_previous),
    .read_quadrant  (read_quadrant),
    .read_position  (read_position),
    .read_label     (read_label)
  );

  cct_merge_linker #(
    .DEPTH (LINK_DEPTH)
  ) u_linker (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_valid    (link_valid),
    .link_entry    (link_entry),
    .count         (link_count),
    .idle          (link_idle),
    .blocked       (frag_pending),
    .hold          (hold),
    .read_previous (read_previous),
    .read_quadrant (read_quadrant),
    .read_position (read_position),
    .read_label    (read_label),
    .op_valid      (link_op_valid),
    .op_join       (link_op_join),
    .op_x          (link_op_x),
    .op_y          (link_op_y)
  );

  // ---------------------------------------------------------------------------
  // Identifiers and sums
  // ---------------------------------------------------------------------------

  // Link operations and fragments never overlap: the linker is blocked while
  // the fragments of a marker are taken.
  logic              sum_valid;
  logic              sum_accumulate;
  logic              sum_from_entry;
  logic              sum_clear;
  logic              sum_write;
  logic              sum_emit;
  logic [4:0]        sum_target;
  logic [4:0]        sum_absorbed;
  logic [15:0]       sum_charge;
  logic [7:0]        sum_count;
  logic [TS_W-1:0]   sum_first;
  logic [7:0]        sum_duration;
  logic [20:0]       sum_row_sum;
  logic [20:0]       sum_col_sum;
  logic              sum_hold;

  cct_merge_union u_union (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (frag_pending ? frag_op_valid : link_op_valid),
    .op_join        (!frag_pending && link_op_join),
    .op_fragment    (frag_pending),
    .op_x           (frag_pending ? {frag_quadrant, frag_label} : link_op_x),
    .op_y           (link_op_y),
    .frag_charge    (frag_charge),
    .frag_count     (frag_count),
    .frag_duration  (frag_duration),
    .frag_first     (frag_first),
    .frag_row_sum   (frag_row_sum),
    .frag_col_sum   (frag_col_sum),
    .hold           (hold),
    .sum_valid      (sum_valid),
    .sum_accumulate (sum_accumulate),
    .sum_from_entry (sum_from_entry),
    .sum_clear      (sum_clear),
    .sum_write      (sum_write),
    .sum_emit       (sum_emit),
    .sum_target     (sum_target),
    .sum_absorbed   (sum_absorbed),
    .sum_charge     (sum_charge),
    .sum_count      (sum_count),
    .sum_first      (sum_first),
    .sum_duration   (sum_duration),
    .sum_row_sum    (sum_row_sum),
    .sum_col_sum    (sum_col_sum),
    .sum_hold       (sum_hold)
  );

  cct_merge_sums u_sums (
    .clk            (clk),
    .rst_n          (rst_n),
    .sum_valid      (sum_valid),
    .sum_accumulate (sum_accumulate),
    .sum_from_entry (sum_from_entry),
    .sum_clear      (sum_clear),
    .sum_write      (sum_write),
    .sum_emit       (sum_emit),
    .sum_target     (sum_target),
    .sum_absorbed   (sum_absorbed),
    .sum_charge     (sum_charge),
    .sum_count      (sum_count),
    .sum_first      (sum_first),
    .sum_duration   (sum_duration),
    .sum_row_sum    (sum_row_sum),
    .sum_col_sum    (sum_col_sum),
    .sum_hold       (sum_hold),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_charge      (cl_charge),
    .cl_count       (cl_count),
    .cl_first       (cl_first),
    .cl_duration    (cl_duration),
    .cl_row_sum     (cl_row_sum),
    .cl_col_sum     (cl_col_sum)
  );

endmodule
