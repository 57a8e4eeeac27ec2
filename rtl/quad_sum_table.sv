// ============================================================================
// quad_sum_table.sv : class sums with one update per class and cycle
// ============================================================================

module quad_sum_table
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          advance,

  // Union register
  input  logic [LANES-1:0]              union_lanes,
  input  quad_hit_t [LANES-1:0]         union_hits,
  input  logic [LANES-1:0][INDEX_W-1:0] union_image,
  input  logic [LANES-1:0]              union_fresh,
  input  logic                          union_marker,

  // Closure read
  input  logic [LABELS-1:0]             close_entry,
  output quad_sum_t                     close_value,
  output logic                          marker_passed
);

  // ==========================================================================
  // Combine stage
  // ==========================================================================

  quad_sum_t [LANES-1:0]          single;
  quad_sum_t [LANES-1:0][LANES:0] gathered;
  logic [LANES-1:0]               lead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      single[lane] = hit_sum(union_hits[lane]);
      lead[lane]   = union_lanes[lane];
      for (int other = 0; other < lane; other++) begin
        if (union_lanes[other] && union_image[other] == union_image[lane]) begin
          lead[lane] = 1'b0;
        end
      end
    end
  end

  // Hits of one class in one group become one update of its entry
  for (genvar lane = 0; lane < LANES; lane++) begin : g_gather
    assign gathered[lane][lane] = single[lane];
    for (genvar other = lane + 1; other < LANES; other++) begin : g_other
      quad_sum_t joined;
      quad_sum_merge u_merge (
        .left   (gathered[lane][other-1]),
        .right  (single[other]),
        .merged (joined)
      );
      assign gathered[lane][other] = (union_lanes[other] && union_image[other] == union_image[lane]) ? joined : gathered[lane][other-1];
    end
    for (genvar unused = 0; unused < lane; unused++) begin : g_none
      assign gathered[lane][unused] = '0;
    end
    assign gathered[lane][LANES] = '0;
  end

  logic [LANES-1:0]              update_valid;
  logic [LANES-1:0][LABELS-1:0]  update_select;
  logic [LANES-1:0]              update_fresh;
  quad_sum_t [LANES-1:0]         update_delta;
  logic                          update_marker;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_valid  <= '0;
      update_marker <= 1'b0;
    end else if (advance) begin
      update_valid  <= lead;
      update_marker <= union_marker;
    end else begin
      update_valid  <= '0;
      update_marker <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        update_select[lane] <= label_onehot(union_image[lane]);
      end
      update_fresh <= union_fresh;
    end
  end

  // A single lane's group is one hit, so its word is kept in place of a sum
  // whose count, duration and box follow from it.
  if (LANES == 1) begin : g_hit_delta
    quad_hit_t update_hit;

    always_ff @(posedge clk_core) begin
      if (advance) begin
        update_hit <= union_hits[0];
      end
    end

    assign update_delta[0] = hit_sum(update_hit);
  end else begin : g_sum_delta
    always_ff @(posedge clk_core) begin
      if (advance) begin
        for (int lane = 0; lane < LANES; lane++) begin
          update_delta[lane] <= gathered[lane][LANES-1];
        end
      end
    end
  end

  assign marker_passed = update_marker;

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // Each entry is read, merged and written back in one cycle, so the next
  // group's update of the same entry needs no forwarding. The entry select
  // is registered one-hot to keep the decode out of that cycle.
  quad_sum_t [LABELS-1:0] store;
  quad_sum_t [LANES-1:0]  update_result;
  quad_sum_t [LANES-1:0]  update_stored;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      update_stored[lane] = '0;
      for (int entry = 0; entry < LABELS; entry++) begin
        if (update_select[lane][entry]) begin
          update_stored[lane] = update_stored[lane] | store[entry];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_update
    quad_sum_t merged;
    quad_sum_merge u_merge (
      .left   (update_stored[lane]),
      .right  (update_delta[lane]),
      .merged (merged)
    );
    assign update_result[lane] = update_fresh[lane] ? update_delta[lane] : merged;
  end

  for (genvar entry = 0; entry < LABELS; entry++) begin : g_entry
    logic      enable;
    logic      gated_clk;
    quad_sum_t value;
    quad_sum_t held;

    always_comb begin
      enable = 1'b0;
      value  = update_result[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (update_valid[lane] && update_select[lane][entry]) begin
          enable = 1'b1;
          value  = update_result[lane];
        end
      end
    end

    cct_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= value;
    end

    assign store[entry] = held;
  end

  // The closure names its entry one-hot
  always_comb begin
    close_value = '0;
    for (int entry = 0; entry < LABELS; entry++) begin
      if (close_entry[entry]) begin
        close_value = close_value | store[entry];
      end
    end
  end

endmodule
