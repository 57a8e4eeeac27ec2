// ============================================================================
// cct_merge.sv : cluster merge across quadrant boundaries
// ============================================================================

module cct_merge
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Fragment records
  input  logic [3:0]                 frag_valid,
  output logic [3:0]                 frag_ready,
  input  logic [3:0]                 frag_last,
  input  logic [4*FRAG_W-1:0]        frag_data,

  // Equivalence records
  input  logic [4*LANES-1:0]         equiv_valid,
  output logic [3:0]                 equiv_ready,
  input  logic [4*EQUIV_W*LANES-1:0] equiv_data,

  // Clusters in global coordinates
  output logic                       cl_valid,
  input  logic                       cl_ready,
  output logic [CHARGE_W-1:0]        cl_charge,
  output logic [COUNT_W-1:0]         cl_count,
  output logic [TS_W-1:0]            cl_first,
  output logic [DURATION_W-1:0]      cl_duration,
  output logic [4:0]                 cl_row_min,
  output logic [4:0]                 cl_row_max,
  output logic [4:0]                 cl_col_min,
  output logic [4:0]                 cl_col_max,

  // Events
  output logic [17:0]                ev_label_drops,
  output logic                       ev_merge_split
);

  // First beat fields up to the column maximum
  localparam int FIRST_W = FRAG_COL_MAX_LSB + 4;

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------

  logic [3:0]                      equiv_head_valid;
  logic [3:0][EQUIV_W-1:0]         equiv_head;
  logic [3:0]                      equiv_second_valid;
  logic [3:0][EQUIV_W-1:0]         equiv_second;
  logic [3:0][1:0]                 equiv_take;
  logic [3:0]                      frag_available;
  logic [3:0][LABEL_W-1:0]         frag_label;
  logic [3:0]                      frag_pick;
  logic [3:0]                      frag_complete;
  logic [3:0]                      frag_slice;
  logic [3:0][FIRST_W-1:LABEL_W]   frag_first;
  logic [3:0][FRAG_W-1:0]          frag_second;
  logic [3:0]                      frag_barrier_pop;
  logic [3:0]                      frag_fold_pop;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    cct_merge_equiv_queue #(
      .SLOTS (LANES)
    ) u_equiv_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (equiv_valid[LANES*q +: LANES]),
      .in_ready      (equiv_ready[q]),
      .in_data       (equiv_data[EQUIV_W*LANES*q +: EQUIV_W*LANES]),
      .head_valid    (equiv_head_valid[q]),
      .head_record   (equiv_head[q]),
      .second_valid  (equiv_second_valid[q]),
      .second_record (equiv_second[q]),
      .take          (equiv_take[q])
    );

    cct_merge_frag_queue #(
      .FIRST_W (FIRST_W)
    ) u_frag_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (frag_valid[q]),
      .in_ready       (frag_ready[q]),
      .in_last        (frag_last[q]),
      .in_data        (frag_data[FRAG_W*q +: FRAG_W]),
      .pick_available (frag_available[q]),
      .pick_label     (frag_label[q]),
      .pick           (frag_pick[q]),
      .head_complete  (frag_complete[q]),
      .head_slice     (frag_slice[q]),
      .head_first     (frag_first[q]),
      .head_last      (frag_second[q]),
      .pop            (frag_barrier_pop[q] || frag_fold_pop[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue and slice barriers
  // ---------------------------------------------------------------------------

  logic                    stage_ready;
  logic                    links_idle;
  logic                    union_idle;
  logic                    load;
  logic [1:0]              load_valid;
  logic                    load_barrier;
  logic                    load_late;
  logic                    load_end;
  logic [1:0]              load_quadrant;
  logic [1:0][EQUIV_W-1:0] load_record;
  logic                    advance_epoch;
  logic                    frag_wait;
  logic                    frag_phase;
  logic                    pick_valid;
  logic [1:0]              pick_quadrant;
  logic [LABEL_W-1:0]      pick_label;
  logic                    pick_taken;
  logic                    frag_idle;
  logic [3:0][15:0]        frag_drops;

  for (genvar q = 0; q < 4; q++) begin : g_drops
    assign frag_drops[q] = frag_second[q][15:0];
  end

  cct_merge_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .equiv_head_valid   (equiv_head_valid),
    .equiv_head         (equiv_head),
    .equiv_second_valid (equiv_second_valid),
    .equiv_second       (equiv_second),
    .equiv_take         (equiv_take),
    .stage_ready        (stage_ready),
    .links_idle         (links_idle),
    .union_idle         (union_idle),
    .load               (load),
    .load_valid         (load_valid),
    .load_barrier       (load_barrier),
    .load_late          (load_late),
    .load_end           (load_end),
    .load_quadrant      (load_quadrant),
    .load_record        (load_record),
    .advance_epoch      (advance_epoch),
    .frag_available     (frag_available),
    .frag_label         (frag_label),
    .frag_pick          (frag_pick),
    .frag_complete      (frag_complete),
    .frag_slice         (frag_slice),
    .frag_drops         (frag_drops),
    .frag_barrier_pop   (frag_barrier_pop),
    .frag_wait          (frag_wait),
    .frag_phase         (frag_phase),
    .pick_valid         (pick_valid),
    .pick_quadrant      (pick_quadrant),
    .pick_label         (pick_label),
    .pick_taken         (pick_taken),
    .frag_idle          (frag_idle),
    .ev_label_drops     (ev_label_drops)
  );

  // ---------------------------------------------------------------------------
  // Boundary map
  // ---------------------------------------------------------------------------

  logic       op_valid;
  logic       op_join;
  logic [LABEL_W+1:0] op_x;
  logic [LABEL_W+1:0] op_y;
  logic       op_ready;
  logic       link_hold;

  // Links of the next slice wait from the barrier until its fragments are
  // folded.
  assign link_hold = frag_wait || frag_phase;

  cct_merge_boundary u_boundary (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .load_valid    (load_valid),
    .load_barrier  (load_barrier),
    .load_late     (load_late),
    .load_end      (load_end),
    .load_quadrant (load_quadrant),
    .load_record   (load_record),
    .advance_epoch (advance_epoch),
    .link_hold     (link_hold),
    .stage_ready   (stage_ready),
    .links_idle    (links_idle),
    .op_valid      (op_valid),
    .op_join       (op_join),
    .op_x          (op_x),
    .op_y          (op_y),
    .op_ready      (op_ready)
  );

  // ---------------------------------------------------------------------------
  // Labels and identifiers
  // ---------------------------------------------------------------------------

  logic            sum_valid;
  logic            sum_load;
  logic            sum_join;
  logic            sum_fresh;
  logic            sum_emit;
  logic            sum_owned;
  logic [3:0]      sum_target;
  logic            sum_hold;
  logic [CHARGE_W-1:0]   fold_charge;
  logic [COUNT_W-1:0]    fold_count;
  logic [DURATION_W-1:0] fold_duration;
  logic [TS_W-1:0]       fold_first;
  logic [4:0]            fold_row_min;
  logic [4:0]            fold_row_max;
  logic [4:0]            fold_col_min;
  logic [4:0]            fold_col_max;
  logic            allocate;
  logic [3:0]      allocate_id;
  logic            release_valid;
  logic [3:0]      release_id;

  cct_merge_union u_union (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_join         (op_join),
    .op_x            (op_x),
    .op_y            (op_y),
    .op_ready        (op_ready),
    .idle            (union_idle),
    .frag_phase      (frag_phase),
    .pick_valid      (pick_valid),
    .pick_quadrant   (pick_quadrant),
    .pick_label      (pick_label),
    .pick_taken      (pick_taken),
    .head_complete   (frag_complete),
    .head_first      (frag_first),
    .head_last       (frag_second),
    .frag_pop        (frag_fold_pop),
    .frag_idle       (frag_idle),
    .sum_valid       (sum_valid),
    .sum_load        (sum_load),
    .sum_join        (sum_join),
    .sum_fresh       (sum_fresh),
    .sum_emit        (sum_emit),
    .sum_owned       (sum_owned),
    .sum_target      (sum_target),
    .sum_hold        (sum_hold),
    .fold_charge     (fold_charge),
    .fold_count      (fold_count),
    .fold_duration   (fold_duration),
    .fold_first      (fold_first),
    .fold_row_min    (fold_row_min),
    .fold_row_max    (fold_row_max),
    .fold_col_min    (fold_col_min),
    .fold_col_max    (fold_col_max),
    .allocate        (allocate),
    .allocate_id     (allocate_id),
    .release_valid   (release_valid),
    .release_id      (release_id),
    .ev_merge_split  (ev_merge_split)
  );

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  cct_merge_sums u_sums (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_load       (sum_load),
    .sum_join       (sum_join),
    .sum_fresh      (sum_fresh),
    .sum_emit       (sum_emit),
    .sum_owned      (sum_owned),
    .sum_target     (sum_target),
    .sum_hold       (sum_hold),
    .allocate       (allocate),
    .allocate_id    (allocate_id),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .frag_charge    (fold_charge),
    .frag_count     (fold_count),
    .frag_duration  (fold_duration),
    .frag_first     (fold_first),
    .frag_row_min   (fold_row_min),
    .frag_row_max   (fold_row_max),
    .frag_col_min   (fold_col_min),
    .frag_col_max   (fold_col_max),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_charge      (cl_charge),
    .cl_count       (cl_count),
    .cl_first       (cl_first),
    .cl_duration    (cl_duration),
    .cl_row_min     (cl_row_min),
    .cl_row_max     (cl_row_max),
    .cl_col_min     (cl_col_min),
    .cl_col_max     (cl_col_max)
  );

endmodule
