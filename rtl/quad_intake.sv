// ============================================================================
// quad_intake.sv : lane and marker port registers with skid buffer
// ============================================================================

module quad_intake
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                     clk_core,
  input  logic                     rst_n,

  // Lane and marker ports
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANE_W*LANES-1:0]  lane_data,
  output logic                     lane_ready,
  input  logic                     slice_valid,
  output logic                     slice_ready,
  input  logic [SLICE_W-1:0]       slice_number,
  input  logic [SPLIT_W-1:0]       slice_split,
  input  logic                     slice_end,

  // Flow control
  input  logic                     advance,
  input  logic                     labels_short,
  input  logic                     marker_retired,

  // Oldest group not yet taken by the pipeline
  output logic [LANES-1:0]         front_lanes,
  output quad_hit_t [LANES-1:0]    front_hits,
  output logic                     front_marker,
  output logic [SLICE_W-1:0]       front_slice,
  output logic [SPLIT_W-1:0]       front_split,
  output logic                     front_end
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Every lane word and marker shown is taken, whatever ready is now
  logic [LANES-1:0]      in_lanes;
  quad_hit_t [LANES-1:0] in_hits;
  logic                  in_marker;
  logic [SLICE_W-1:0]    in_slice;
  logic [SPLIT_W-1:0]    in_split;
  logic                  in_end;
  logic                  arrived;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_lanes  <= '0;
      in_marker <= 1'b0;
    end else begin
      in_lanes  <= lane_valid;
      in_marker <= slice_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_hits[lane].row <= lane_data[LANE_W*lane+LANE_ROW_LSB +: 4];
      in_hits[lane].col <= lane_data[LANE_W*lane+LANE_COL_LSB +: 4];
      in_hits[lane].ts  <= lane_data[LANE_W*lane+LANE_TS_LSB +: TS_W];
      in_hits[lane].adc <= lane_data[LANE_W*lane+LANE_ADC_LSB +: 8];
    end
    in_slice <= slice_number;
    in_split <= slice_split;
    in_end   <= slice_end;
  end

  assign arrived = (|in_lanes) | in_marker;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [SKID_DEPTH-1:0][LANES-1:0]      skid_lanes;
  quad_hit_t [SKID_DEPTH-1:0][LANES-1:0] skid_hits;
  logic [SKID_DEPTH-1:0]                 skid_marker;
  logic [SKID_DEPTH-1:0][SLICE_W-1:0]    skid_slice;
  logic [SKID_DEPTH-1:0][SPLIT_W-1:0]    skid_split;
  logic [SKID_DEPTH-1:0]                 skid_end;
  logic [1:0]                            skid_head;
  logic [1:0]                            skid_tail;
  logic [1:0]                            skid_count;
  logic [1:0]                            skid_count_next;
  logic                                  skid_push;
  logic                                  skid_pop;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (int'(index) == SKID_DEPTH - 1) ? 2'd0 : index + 2'd1;
  endfunction

  // ==========================================================================
  // Front hold
  // ==========================================================================

  // While labels run short behind a marker that the pipeline has taken, the
  // front takes nothing, because that marker's closure will free labels.
  // Ahead of such a marker the hits must pass, since their own marker would
  // wait behind them.
  logic                take;
  logic                hold_front;
  logic [MARKER_W-1:0] markers_inside;

  assign hold_front = labels_short && markers_inside != '0;
  assign take       = advance && !hold_front;

  assign skid_pop  = take && skid_count != 2'd0;
  assign skid_push = arrived && !(take && skid_count == 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      skid_head   <= 2'd0;
      skid_tail   <= 2'd0;
      skid_count  <= 2'd0;
      skid_lanes  <= '0;
      skid_marker <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ring_next(skid_head);
      end
      if (skid_push) begin
        skid_tail              <= ring_next(skid_tail);
        skid_lanes[skid_tail]  <= in_lanes;
        skid_marker[skid_tail] <= in_marker;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_push) begin
      skid_hits[skid_tail]  <= in_hits;
      skid_slice[skid_tail] <= in_slice;
      skid_split[skid_tail] <= in_split;
      skid_end[skid_tail]   <= in_end;
    end
  end

  // ==========================================================================
  // Front register
  // ==========================================================================

  // The neighborhood read starts from a register, so the skid buffer's
  // select is not in its path.
  logic [LANES-1:0]      next_lanes;
  quad_hit_t [LANES-1:0] next_hits;
  logic                  next_marker;
  logic [SLICE_W-1:0]    next_slice;
  logic [SPLIT_W-1:0]    next_split;
  logic                  next_end;

  always_comb begin
    if (skid_count != 2'd0) begin
      next_lanes  = skid_lanes[0];
      next_hits   = skid_hits[0];
      next_marker = skid_marker[0];
      next_slice  = skid_slice[0];
      next_split  = skid_split[0];
      next_end    = skid_end[0];
      for (int slot = 1; slot < SKID_DEPTH; slot++) begin
        if (int'(skid_head) == slot) begin
          next_lanes  = skid_lanes[slot];
          next_hits   = skid_hits[slot];
          next_marker = skid_marker[slot];
          next_slice  = skid_slice[slot];
          next_split  = skid_split[slot];
          next_end    = skid_end[slot];
        end
      end
    end else begin
      next_lanes  = in_lanes;
      next_hits   = in_hits;
      next_marker = in_marker;
      next_slice  = in_slice;
      next_split  = in_split;
      next_end    = in_end;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      front_lanes  <= '0;
      front_marker <= 1'b0;
    end else if (advance) begin
      front_lanes  <= take ? next_lanes : '0;
      front_marker <= take && next_marker;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      markers_inside <= '0;
    end else begin
      markers_inside <= markers_inside + MARKER_W'(take && next_marker) - MARKER_W'(marker_retired);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      front_hits  <= next_hits;
      front_slice <= next_slice;
      front_split <= next_split;
      front_end   <= next_end;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The top sees ready one cycle late, so a group may still be shown in each
  // of the two cycles after ready was last high. Ready stays high only while
  // the skid buffer could hold those groups and one more.
  logic                   lane_ready_seen;
  logic                   lane_ready_next;
  logic [MARKER_W-1:0]    markers_open;
  logic [MARKER_W-1:0]    markers_open_next;
  logic                   slice_ready_next;

  // Once raised, slice_ready stays high until a marker arrives, and two more
  // markers may follow before its fall is seen. It therefore rises only with
  // room for three, and falls early only together with lane_ready.
  always_comb begin
    lane_ready_next   = {1'b0, skid_count_next} + {2'b0, lane_ready_seen} + {2'b0, lane_ready} <= 3'(SKID_DEPTH - 1);
    markers_open_next = markers_open + MARKER_W'(in_marker) - MARKER_W'(marker_retired);
    slice_ready_next  = lane_ready_next && ((slice_ready && !in_marker) || int'(markers_open_next) + 3 <= JOB_DEPTH);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready      <= 1'b0;
      lane_ready_seen <= 1'b0;
      slice_ready     <= 1'b0;
      markers_open    <= '0;
    end else begin
      lane_ready      <= lane_ready_next;
      lane_ready_seen <= lane_ready;
      slice_ready     <= slice_ready_next;
      markers_open    <= markers_open_next;
    end
  end

endmodule
