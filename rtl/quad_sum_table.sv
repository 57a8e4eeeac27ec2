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

  // Absorbed roots of the group entering the union register
  input  logic [LANES-1:0][LABELS-1:0]  group_absorbed,
  output logic                          sums_hold,

  // Closure read
  input  logic [LABELS-1:0]             close_entry,
  input  logic                          close_read,
  output logic                          close_granted,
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

  quad_sum_t [LABELS-1:0]        store;
  logic [LANES-1:0]              update_valid;
  logic [LANES-1:0][LABELS-1:0]  update_select;
  logic [LANES-1:0]              update_fresh;
  quad_sum_t [LANES-1:0]         update_delta;
  logic                          update_marker;

  // ==========================================================================
  // Fold of absorbed roots
  // ==========================================================================

  // The union register's group folds one absorbed root per class into the
  // survivor's update. A class with more holds the pipeline and folds one
  // alone in each extra cycle, ahead of its hits. Each fold reads the
  // absorbed entry here, a stage ahead of the update, so the update's own
  // read, merge and write stays one merge deep. An entry written by the
  // update in the same cycle is read as the update leaves it: its stored
  // value and that update's delta both join the fold, or the delta alone
  // when the update started the entry.
  logic                         fold_hold;
  logic [LANES-1:0][LABELS-1:0] fold_left;
  logic [LANES-1:0][LABELS-1:0] fold_pick;
  logic [LANES-1:0][LABELS-1:0] fold_select;
  logic [LANES-1:0]             fold_more;
  logic [LANES-1:0]             fold_now;
  logic [LANES-1:0]             fold_started;
  quad_sum_t [LANES-1:0]        fold_stored;
  logic [LANES-1:0]             fold_clash;
  logic [LANES-1:0]             fold_clash_fresh;
  quad_sum_t [LANES-1:0]        fold_clash_delta;
  quad_sum_t [LANES-1:0]        fold_hits;
  quad_sum_t [LANES-1:0]        fold_result;
  logic                         load;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fold_pick[lane] = lowest_label(fold_left[lane]);
      fold_more[lane] = (fold_left[lane] & ~fold_pick[lane]) != '0;
    end
    fold_hold = fold_more != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      fold_now[lane] = fold_hold ? fold_more[lane] : fold_left[lane] != '0;
    end
    load = advance || fold_hold;
  end

  // Read port of lane 0, shared with the closure
  // The fold has the port while its group moves on. The closure gets it
  // once the group has waited a cycle, because merge may wait for the
  // closure's fragments before it drains the record queue that holds the
  // group. The group then waits one more cycle.
  logic fold_stalled;
  logic fold_blocked;

  always_comb begin
    close_granted = close_read && (fold_left[0] == '0 || fold_stalled);
    fold_blocked  = close_granted && fold_left[0] != '0;
    sums_hold     = fold_hold || fold_blocked;
    fold_select   = fold_pick;
    if (close_granted) begin
      fold_select[0] = close_entry;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fold_stalled <= 1'b0;
    end else begin
      fold_stalled <= fold_left[0] != '0 && !advance && !fold_hold;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fold_stored[lane] = '0;
      for (int entry = 0; entry < LABELS; entry++) begin
        if (fold_select[lane][entry]) begin
          fold_stored[lane] = fold_stored[lane] | store[entry];
        end
      end
      fold_clash[lane]       = 1'b0;
      fold_clash_fresh[lane] = 1'b0;
      fold_clash_delta[lane] = update_delta[0];
      for (int other = 0; other < LANES; other++) begin
        if (update_valid[other] && (update_select[other] & fold_pick[lane]) != '0) begin
          fold_clash[lane]       = 1'b1;
          fold_clash_fresh[lane] = update_fresh[other];
          fold_clash_delta[lane] = update_delta[other];
        end
      end
    end
  end

  // A single lane's group is one hit
  if (LANES == 1) begin : g_hit_sum
    assign fold_hits[0] = single[0];
  end else begin : g_group_sum
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign fold_hits[lane] = gathered[lane][LANES-1];
    end
  end

  // The update's delta joins the group's hits beside the entry read, so
  // the absorbed entry meets a single merge.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fold
    quad_sum_t with_clash;
    quad_sum_t ahead;
    quad_sum_t folded;
    logic      ahead_valid;
    logic      stored_valid;

    quad_sum_merge u_clash (
      .left   (fold_hits[lane]),
      .right  (fold_clash_delta[lane]),
      .merged (with_clash)
    );

    always_comb begin
      if (!fold_clash[lane]) begin
        ahead = fold_hits[lane];
      end else if (fold_hold) begin
        ahead = fold_clash_delta[lane];
      end else begin
        ahead = with_clash;
      end
      ahead_valid  = fold_clash[lane] || !fold_hold;
      stored_valid = !(fold_clash[lane] && fold_clash_fresh[lane]);
    end

    quad_sum_merge u_fold (
      .left   (ahead),
      .right  (fold_stored[lane]),
      .merged (folded)
    );

    always_comb begin
      if (!fold_now[lane] || !stored_valid) begin
        fold_result[lane] = ahead;
      end else if (!ahead_valid) begin
        fold_result[lane] = fold_stored[lane];
      end else begin
        fold_result[lane] = folded;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fold_left    <= '0;
      fold_started <= '0;
    end else if (advance) begin
      fold_left    <= group_absorbed;
      fold_started <= '0;
    end else if (fold_hold) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fold_more[lane]) begin
          fold_left[lane]    <= fold_left[lane] & ~fold_pick[lane];
          fold_started[lane] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Update register
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_valid  <= '0;
      update_marker <= 1'b0;
    end else if (advance) begin
      update_valid  <= lead;
      update_marker <= union_marker;
    end else if (fold_hold) begin
      update_valid  <= fold_more;
      update_marker <= 1'b0;
    end else begin
      update_valid  <= '0;
      update_marker <= 1'b0;
    end
  end

  // A survivor that an earlier fold of its group has written is no longer
  // new to its entry.
  always_ff @(posedge clk_core) begin
    if (load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        update_select[lane] <= label_onehot(union_image[lane]);
        update_fresh[lane]  <= union_fresh[lane] && !fold_started[lane];
        update_delta[lane]  <= fold_result[lane];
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

  assign close_value = fold_stored[0];

endmodule
