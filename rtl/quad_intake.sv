// ============================================================================
// quad_intake.sv : lane and marker port registers with skid buffer
// ============================================================================

module quad_intake
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                  clk_core,
  input  logic                  rst_n,

  // Lane and marker ports
  input  logic [LANES-1:0]      lane_valid,
  input  logic [64*LANES-1:0]   lane_data,
  output logic                  lane_ready,
  input  logic                  slice_valid,
  output logic                  slice_ready,
  input  logic [SLICE_W-1:0]    slice_number,
  input  logic [1:0]            slice_split,

  // Flow control
  input  logic                  advance,
  input  logic                  hold_lanes,
  input  logic                  marker_retired,
  output logic                  markers_pending,

  // Oldest group not yet taken by the pipeline
  output logic [LANES-1:0]      front_lanes,
  output quad_hit_t [LANES-1:0] front_hits,
  output logic                  front_marker,
  output logic [SLICE_W-1:0]    front_slice,
  output logic [1:0]            front_split
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [LANES-1:0]      in_lanes;
  quad_hit_t [LANES-1:0] in_hits;
  logic                  in_marker;
  logic [SLICE_W-1:0]    in_slice;
  logic [1:0]            in_split;
  logic                  lanes_taken;
  logic                  marker_taken;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_lanes     <= '0;
      in_marker    <= 1'b0;
      lanes_taken  <= 1'b0;
      marker_taken <= 1'b0;
    end else begin
      in_lanes     <= lane_valid;
      in_marker    <= slice_valid;
      lanes_taken  <= lane_ready;
      marker_taken <= slice_ready;
    end
  end

  // Lane word bits 63:47 carry no information and are not registered
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_hits[lane] <= lane_data[64*lane +: HIT_W];
    end
    in_slice <= slice_number;
    in_split <= slice_split;
  end

  logic [LANES-1:0] arrived_lanes;
  logic             arrived_marker;
  logic             arrived;

  assign arrived_lanes  = in_lanes & {LANES{lanes_taken}};
  assign arrived_marker = in_marker & marker_taken;
  assign arrived        = (|arrived_lanes) | arrived_marker;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [1:0][LANES-1:0]      skid_lanes;
  quad_hit_t [1:0][LANES-1:0] skid_hits;
  logic [1:0]                 skid_marker;
  logic [1:0][SLICE_W-1:0]    skid_slice;
  logic [1:0][1:0]            skid_split;
  logic                       skid_head;
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_count_next;
  logic                       skid_push;
  logic                       skid_pop;
  logic                       skid_slot;

  assign skid_pop  = advance && skid_count != 2'd0;
  assign skid_push = arrived && !(advance && skid_count == 2'd0);
  assign skid_slot = skid_head ^ skid_count[0];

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
      skid_head   <= 1'b0;
      skid_count  <= 2'd0;
      skid_lanes  <= '0;
      skid_marker <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      if (skid_push) begin
        skid_lanes[skid_slot]  <= arrived_lanes;
        skid_marker[skid_slot] <= arrived_marker;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_push) begin
      skid_hits[skid_slot]  <= in_hits;
      skid_slice[skid_slot] <= in_slice;
      skid_split[skid_slot] <= in_split;
    end
  end

  always_comb begin
    if (skid_count != 2'd0) begin
      front_lanes  = skid_lanes[skid_head];
      front_hits   = skid_hits[skid_head];
      front_marker = skid_marker[skid_head];
      front_slice  = skid_slice[skid_head];
      front_split  = skid_split[skid_head];
    end else begin
      front_lanes  = arrived_lanes;
      front_hits   = in_hits;
      front_marker = arrived_marker;
      front_slice  = in_slice;
      front_split  = in_split;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The top may send one more group in the cycle after ready falls, and the
  // port register already holds one, so ready stays high only while the skid
  // buffer could still take both.
  logic       lane_ready_next;
  logic [1:0] markers_open;
  logic [1:0] markers_open_next;
  logic       slice_ready_next;

  always_comb begin
    lane_ready_next   = ({1'b0, skid_count_next} + {2'b0, lane_ready} <= 3'd1) && !hold_lanes;
    markers_open_next = markers_open + {1'b0, arrived_marker} - {1'b0, marker_retired};
    slice_ready_next  = lane_ready_next && ({1'b0, markers_open_next} + {2'b0, slice_ready} <= 3'd1);
  end

  assign markers_pending = markers_open != 2'd0 || arrived_marker;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready   <= 1'b0;
      slice_ready  <= 1'b0;
      markers_open <= 2'd0;
    end else begin
      lane_ready   <= lane_ready_next;
      slice_ready  <= slice_ready_next;
      markers_open <= markers_open_next;
    end
  end

endmodule
