// ============================================================================
// quad_sum_table.sv : class sums, lane updates and fold engine
// ============================================================================

module quad_sum_table
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              advance,

  // Union register
  input  logic [LANES-1:0]                  union_lanes,
  input  quad_hit_t [LANES-1:0]             union_hits,
  input  logic [LANES-1:0][LABEL_W-1:0]     union_image,
  input  logic [LANES-1:0]                  union_fresh,
  input  logic [LANES-1:0][11:0]            union_row_weight,
  input  logic [LANES-1:0][11:0]            union_col_weight,
  input  logic                              union_marker,
  input  logic [LANES-1:0][SUM_INDEX_W-1:0] union_sum,
  input  logic [SUMS-1:0]                   union_absorbed_sums,

  // Fold engine lookups in the label table
  output logic [SUM_INDEX_W-1:0]            fold_source,
  input  logic [LABEL_W-1:0]                fold_root,
  output logic [LABEL_W-1:0]                fold_target_root,
  input  logic [SUM_INDEX_W-1:0]            fold_target_sum,
  output logic                              fold_free,

  // Closure engine
  input  logic                              close_read,
  input  logic [SUM_INDEX_W-1:0]            close_read_sum,
  output quad_sum_t                         read_value,
  output logic [SUMS-1:0]                   fold_pending,
  output logic                              fold_busy,
  output logic                              marker_passed
);

  localparam int UNITS = LANES + 1;
  localparam int FOLD  = LANES;

  quad_sum_t [SUMS-1:0] store;

  // ==========================================================================
  // Combine stage
  // ==========================================================================

  quad_sum_t [LANES-1:0]                 single;
  quad_sum_t [LANES-1:0][LANES:0]        gathered;
  logic [LANES-1:0]                      lead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      single[lane] = hit_sum(union_hits[lane], union_row_weight[lane], union_col_weight[lane]);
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

  logic [LANES-1:0]                  combine_valid;
  logic [LANES-1:0][SUM_INDEX_W-1:0] combine_sum;
  logic [LANES-1:0][LABEL_W-1:0]     combine_label;
  logic [LANES-1:0]                  combine_fresh;
  quad_sum_t [LANES-1:0]             combine_delta;
  logic                              combine_marker;
  logic [SUMS-1:0]                   combine_absorbed;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid    <= '0;
      combine_marker   <= 1'b0;
      combine_absorbed <= '0;
    end else if (advance) begin
      combine_valid    <= lead;
      combine_marker   <= union_marker;
      combine_absorbed <= union_absorbed_sums;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      combine_sum   <= union_sum;
      combine_label <= union_image;
      combine_fresh <= union_fresh;
      for (int lane = 0; lane < LANES; lane++) begin
        combine_delta[lane] <= gathered[lane][LANES-1];
      end
    end
  end

  // ==========================================================================
  // Write stage registers
  // ==========================================================================

  logic [UNITS-1:0]                  update_valid;
  logic [UNITS-1:0][SUM_INDEX_W-1:0] update_sum;
  logic [UNITS-1:0]                  update_fresh;
  quad_sum_t [UNITS-1:0]             update_base;
  quad_sum_t [UNITS-1:0]             update_delta;
  logic                              update_marker;
  quad_sum_t [UNITS-1:0]             update_result;

  // ==========================================================================
  // Fold engine
  // ==========================================================================

  // An absorbed entry is picked only after the lane updates that were aimed
  // at it have been written, which the two register stages guarantee.
  logic                      fold_have;
  quad_sum_t                 fold_value;
  logic [LABEL_W-1:0]        fold_label;
  logic [SUMS-1:0]           pending;
  logic                      fold_start;
  logic [SUMS-1:0]           fold_pick;
  logic [LANES-1:0]          fold_match;
  logic                      fold_alone;
  logic [SUM_INDEX_W-1:0]    port_sum;
  quad_sum_t                 port_value;

  always_comb begin
    fold_pick        = lowest_sum(pending);
    fold_start       = !fold_have && pending != '0 && !close_read;
    fold_source      = sum_index(fold_pick);
    fold_target_root = fold_label;
    fold_match       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      fold_match[lane] = fold_have && combine_valid[lane] && combine_label[lane] == fold_label;
    end
    fold_alone = fold_have && fold_match == '0;

    if (close_read) begin
      port_sum = close_read_sum;
    end else if (fold_have) begin
      port_sum = fold_target_sum;
    end else begin
      port_sum = fold_source;
    end
    port_value = store[port_sum];
    read_value = port_value;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fold_have <= 1'b0;
      pending   <= '0;
    end else if (advance) begin
      fold_have <= fold_start;
      pending   <= (pending | combine_absorbed) & ~(fold_start ? fold_pick : '0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && fold_start) begin
      fold_value <= port_value;
      fold_label <= fold_root;
    end
  end

  assign fold_free     = advance && fold_start;
  assign fold_pending  = pending | combine_absorbed;
  assign fold_busy     = fold_have || update_valid[FOLD];
  assign marker_passed = advance && update_marker;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // The write stage's results are forwarded because its writes land at the
  // end of the cycle in which this stage reads.
  function automatic quad_sum_t forwarded(input logic [SUM_INDEX_W-1:0] index,
                                          input quad_sum_t stored,
                                          input logic [UNITS-1:0] valid,
                                          input logic [UNITS-1:0][SUM_INDEX_W-1:0] target,
                                          input quad_sum_t [UNITS-1:0] result);
    quad_sum_t value;
    value = stored;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (valid[unit] && target[unit] == index) begin
        value = result[unit];
      end
    end
    return value;
  endfunction

  quad_sum_t [LANES-1:0] fold_added;
  quad_sum_t [UNITS-1:0] read_base;
  quad_sum_t [UNITS-1:0] read_delta;
  logic [UNITS-1:0]      read_valid;
  logic [UNITS-1:0][SUM_INDEX_W-1:0] read_sum;
  logic [UNITS-1:0]      read_fresh;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fold_add
    quad_sum_merge u_merge (
      .left   (combine_delta[lane]),
      .right  (fold_value),
      .merged (fold_added[lane])
    );
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_valid[lane] = combine_valid[lane];
      read_sum[lane]   = combine_sum[lane];
      read_fresh[lane] = combine_fresh[lane];
      read_base[lane]  = forwarded(combine_sum[lane], store[combine_sum[lane]], update_valid, update_sum, update_result);
      read_delta[lane] = fold_match[lane] ? fold_added[lane] : combine_delta[lane];
    end
    read_valid[FOLD] = fold_alone;
    read_sum[FOLD]   = fold_target_sum;
    read_fresh[FOLD] = 1'b0;
    read_base[FOLD]  = forwarded(fold_target_sum, port_value, update_valid, update_sum, update_result);
    read_delta[FOLD] = fold_value;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_valid  <= '0;
      update_marker <= 1'b0;
    end else if (advance) begin
      update_valid  <= read_valid;
      update_marker <= combine_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      update_sum   <= read_sum;
      update_fresh <= read_fresh;
      update_base  <= read_base;
      update_delta <= read_delta;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_update
    quad_sum_t merged;
    quad_sum_merge u_merge (
      .left   (update_base[unit]),
      .right  (update_delta[unit]),
      .merged (merged)
    );
    assign update_result[unit] = update_fresh[unit] ? update_delta[unit] : merged;
  end

  for (genvar entry = 0; entry < SUMS; entry++) begin : g_entry
    logic      enable;
    logic      gated_clk;
    quad_sum_t value;
    quad_sum_t held;

    always_comb begin
      enable = 1'b0;
      value  = update_result[0];
      for (int unit = UNITS - 1; unit >= 0; unit--) begin
        if (update_valid[unit] && update_sum[unit] == SUM_INDEX_W'(entry)) begin
          enable = advance;
          value  = update_result[unit];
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

endmodule
