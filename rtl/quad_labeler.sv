// ============================================================================
// quad_labeler.sv : quadrant labeler partition
// ============================================================================

module quad_labeler
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                        clk_core,
  input  logic                        rst_n,

  // Test
  input  logic                        scan_en,
  input  logic [SCAN_QUAD_CHAINS-1:0] scan_in,
  output logic [SCAN_QUAD_CHAINS-1:0] scan_out,

  // Hit lanes
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANE_W*LANES-1:0]     lane_data,
  output logic                        lane_ready,

  // Slice markers
  input  logic                        slice_valid,
  output logic                        slice_ready,
  input  logic [SLICE_W-1:0]          slice_number,
  input  logic [SPLIT_W-1:0]          slice_split,
  input  logic                        slice_end,

  // Fragment records
  output logic                        frag_valid,
  input  logic                        frag_ready,
  output logic                        frag_last,
  output logic [FRAG_W-1:0]           frag_data,

  // Equivalence records
  output logic [LANES-1:0]            equiv_valid,
  input  logic                        equiv_ready,
  output logic [EQUIV_W*LANES-1:0]    equiv_data
);

  // ==========================================================================
  // Test
  // ==========================================================================

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic advance;
  logic labels_short;
  logic job_done;
  logic sums_hold;

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [LANES-1:0]      front_lanes;
  quad_hit_t [LANES-1:0] front_hits;
  logic                  front_marker;
  logic [SLICE_W-1:0]    front_slice;
  logic [SPLIT_W-1:0]    front_split;
  logic                  front_end;

  quad_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_ready      (lane_ready),
    .slice_valid     (slice_valid),
    .slice_ready     (slice_ready),
    .slice_number    (slice_number),
    .slice_split     (slice_split),
    .slice_end       (slice_end),
    .advance         (advance),
    .labels_short    (labels_short),
    .marker_retired  (job_done),
    .front_lanes     (front_lanes),
    .front_hits      (front_hits),
    .front_marker    (front_marker),
    .front_slice     (front_slice),
    .front_split     (front_split),
    .front_end       (front_end)
  );

  // ==========================================================================
  // Label map
  // ==========================================================================

  logic [LANES-1:0]                       map_lanes;
  quad_hit_t [LANES-1:0]                  map_hits;
  logic [LANES-1:0][EPOCH_W-1:0]          map_epoch;
  logic [LANES-1:0]                       map_adjacent;
  quad_slot_t [LANES-1:0][SLOTS-1:0]      map_current;
  quad_slot_t [LANES-1:0][SLOTS-1:0]      map_previous;
  logic [LANES-1:0]                       map_center_valid;
  logic [LANES-1:0][1:0]                  map_center_tick;
  logic                                   map_marker;
  logic [SPLIT_W-1:0]                     map_split;
  logic                                   map_end;
  logic                                   map_marker_parity;

  logic [LANES-1:0]                       union_lanes;
  quad_hit_t [LANES-1:0]                  union_hits;
  logic [LANES-1:0][INDEX_W-1:0]          union_image;
  logic [LANES-1:0][LABELS-1:0]           group_joins;
  logic [LANES-1:0]                       union_boundary;
  logic [LANES-1:0]                       union_adjacent;
  logic [LANES-1:0][1:0]                  union_tick;
  logic [LANES-1:0][EPOCH_W-1:0]          union_epoch;
  logic [LANES-1:0]                       union_fresh;
  logic                                   union_marker;
  logic [SPLIT_W-1:0]                     union_split;
  logic                                   union_end;
  logic [LANES-1:0][LABELS-1:0]           group_absorbed;

  quad_label_map #(
    .LANES (LANES)
  ) u_map (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .front_lanes       (front_lanes),
    .front_hits        (front_hits),
    .front_marker      (front_marker),
    .front_slice       (front_slice),
    .front_split       (front_split),
    .front_end         (front_end),
    .write_valid       (union_lanes),
    .write_hits        (union_hits),
    .write_label       (union_image),
    .write_tick        (union_tick),
    .write_epoch       (union_epoch),
    .map_lanes         (map_lanes),
    .map_hits          (map_hits),
    .map_epoch         (map_epoch),
    .map_adjacent      (map_adjacent),
    .map_current       (map_current),
    .map_previous      (map_previous),
    .map_center_valid  (map_center_valid),
    .map_center_tick   (map_center_tick),
    .map_marker        (map_marker),
    .map_split         (map_split),
    .map_end           (map_end),
    .map_marker_parity (map_marker_parity)
  );

  // ==========================================================================
  // Union
  // ==========================================================================

  logic               job_push;
  logic [LABELS-1:0]  job_mask;
  logic [DROP_W-1:0]  job_drops;
  logic [INDEX_W-1:0] close_root;
  logic [LABELS-1:0]  close_members;
  logic               close_free;

  quad_union #(
    .LANES (LANES)
  ) u_union (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .advance           (advance),
    .map_lanes         (map_lanes),
    .map_hits          (map_hits),
    .map_epoch         (map_epoch),
    .map_adjacent      (map_adjacent),
    .map_current       (map_current),
    .map_previous      (map_previous),
    .map_center_valid  (map_center_valid),
    .map_center_tick   (map_center_tick),
    .map_marker        (map_marker),
    .map_split         (map_split),
    .map_end           (map_end),
    .map_marker_parity (map_marker_parity),
    .union_lanes       (union_lanes),
    .union_hits        (union_hits),
    .union_image       (union_image),
    .group_joins       (group_joins),
    .group_absorbed    (group_absorbed),
    .union_boundary    (union_boundary),
    .union_adjacent    (union_adjacent),
    .union_tick        (union_tick),
    .union_epoch       (union_epoch),
    .union_fresh       (union_fresh),
    .union_marker      (union_marker),
    .union_split       (union_split),
    .union_end         (union_end),
    .job_push          (job_push),
    .job_mask          (job_mask),
    .job_drops         (job_drops),
    .close_root        (close_root),
    .close_members     (close_members),
    .close_free        (close_free),
    .front_lanes       (front_lanes),
    .labels_short      (labels_short)
  );

  // ==========================================================================
  // Equivalence records
  // ==========================================================================

  quad_equiv_out #(
    .LANES (LANES)
  ) u_equiv (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .union_lanes    (union_lanes),
    .union_hits     (union_hits),
    .union_image    (union_image),
    .group_joins    (group_joins),
    .union_boundary (union_boundary),
    .union_adjacent (union_adjacent),
    .union_marker   (union_marker),
    .union_split    (union_split),
    .union_end      (union_end),
    .sums_hold      (sums_hold),
    .advance        (advance),
    .equiv_valid    (equiv_valid),
    .equiv_ready    (equiv_ready),
    .equiv_data     (equiv_data)
  );

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic [LABELS-1:0]  close_entry;
  logic               close_read;
  logic               close_granted;
  quad_sum_t          close_value;
  logic               marker_passed;

  quad_sum_table #(
    .LANES (LANES)
  ) u_sums (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .union_lanes      (union_lanes),
    .union_hits       (union_hits),
    .union_image      (union_image),
    .union_fresh      (union_fresh),
    .union_marker     (union_marker),
    .group_absorbed   (group_absorbed),
    .sums_hold        (sums_hold),
    .close_entry      (close_entry),
    .close_read       (close_read),
    .close_granted    (close_granted),
    .close_value      (close_value),
    .marker_passed    (marker_passed)
  );

  // ==========================================================================
  // Closure
  // ==========================================================================

  quad_closure u_closure (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .job_push      (job_push),
    .job_mask      (job_mask),
    .job_drops     (job_drops),
    .marker_passed (marker_passed),
    .job_done      (job_done),
    .close_root    (close_root),
    .close_members (close_members),
    .close_free    (close_free),
    .close_entry   (close_entry),
    .close_read    (close_read),
    .close_granted (close_granted),
    .close_value   (close_value),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_last     (frag_last),
    .frag_data     (frag_data)
  );

endmodule
