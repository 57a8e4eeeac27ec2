// ============================================================================
// quad_union.sv : link tests, label table and union stage
// ============================================================================

module quad_union
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   advance,

  // Neighborhood register
  input  logic [LANES-1:0]                       map_lanes,
  input  quad_hit_t [LANES-1:0]                  map_hits,
  input  logic [LANES-1:0][EPOCH_W-1:0]          map_epoch,
  input  logic [LANES-1:0]                       map_adjacent,
  input  quad_entry_t [LANES-1:0][NEIGHBORS-1:0] map_current,
  input  quad_entry_t [LANES-1:0][NEIGHBORS-1:0] map_previous,
  input  logic                                   map_marker,
  input  logic [1:0]                             map_split,
  input  logic                                   map_marker_parity,

  // Union register, read by the record stage
  output logic [LANES-1:0]                       union_lanes,
  output quad_hit_t [LANES-1:0]                  union_hits,
  output logic [LANES-1:0][LABEL_W-1:0]          union_choice,
  output logic [LANES-1:0][LABEL_W-1:0]          union_image,
  output logic [LANES-1:0][LABELS-1:0]           union_joins,
  output logic [LANES-1:0]                       union_boundary,
  output logic [LANES-1:0]                       union_adjacent,
  output logic [LANES-1:0][1:0]                  union_tick,
  output logic [LANES-1:0]                       union_fresh,
  output logic [LANES-1:0][11:0]                 union_row_weight,
  output logic [LANES-1:0][11:0]                 union_col_weight,
  output logic                                   union_marker,
  output logic [1:0]                             union_split,

  // Sum entries of the union register's classes
  output logic [LANES-1:0][SUM_INDEX_W-1:0]      union_sum,
  output logic [SUMS-1:0]                        union_absorbed_sums,

  // Closure capture
  output logic                                   job_push,
  output logic [LABELS-1:0]                      job_mask,
  output logic [DROP_W-1:0]                      job_drops,

  // Closure engine
  input  logic [LABEL_W-1:0]                     close_root,
  output logic [SUM_INDEX_W-1:0]                 close_sum,
  input  logic                                   close_free,

  // Fold engine
  input  logic [SUM_INDEX_W-1:0]                 fold_source,
  output logic [LABEL_W-1:0]                     fold_root,
  input  logic [LABEL_W-1:0]                     fold_target_root,
  output logic [SUM_INDEX_W-1:0]                 fold_target_sum,
  input  logic                                   fold_free,

  output logic                                   entries_low
);

  // ==========================================================================
  // Label table
  // ==========================================================================

  logic [LABELS-1:0][LABEL_W-1:0] parent;
  logic [LABELS-1:0]              used;
  logic [LABELS-1:0]              root;
  logic [LABELS-1:0]              parity;
  logic [LABELS-1:0]              reported;
  logic [SUMS-1:0][LABEL_W-1:0]   owner;
  logic [SUMS-1:0]                sum_used;

  // ==========================================================================
  // Link rule
  // ==========================================================================

  function automatic logic near(input logic [3:0] left, input logic [3:0] right);
    return left == right || {1'b0, left} == {1'b0, right} + 5'd1 || {1'b0, right} == {1'b0, left} + 5'd1;
  endfunction

  // Hit E came earlier than hit H in serial order; one epoch is one slice
  function automatic logic linked(input quad_hit_t early, input logic [EPOCH_W-1:0] early_epoch,
                                  input quad_hit_t late, input logic [EPOCH_W-1:0] late_epoch,
                                  input logic late_adjacent);
    logic neighbor;
    logic same_slice;
    logic prior_slice;
    neighbor    = near(early.row, late.row) && near(early.col, late.col);
    same_slice  = early_epoch == late_epoch;
    prior_slice = early_epoch + 1'b1 == late_epoch && late_adjacent && early.ts[1:0] > late.ts[1:0];
    return neighbor && (same_slice || prior_slice);
  endfunction

  function automatic logic same_pixel(input quad_hit_t early, input logic [EPOCH_W-1:0] early_epoch,
                                      input quad_hit_t late, input logic [EPOCH_W-1:0] late_epoch);
    return early.row == late.row && early.col == late.col && early_epoch == late_epoch;
  endfunction

  // ==========================================================================
  // Registers between the stages
  // ==========================================================================

  // Link register
  logic [LANES-1:0]                 link_lanes;
  quad_hit_t [LANES-1:0]            link_hits;
  logic [LANES-1:0][EPOCH_W-1:0]    link_epoch;
  logic [LANES-1:0]                 link_adjacent;
  logic [LANES-1:0][LABELS-1:0]     link_roots;
  logic [LANES-1:0][LANES-1:0]      link_prior;
  logic [LANES-1:0][LANES-1:0]      link_prior_pixel;
  logic [LANES-1:0][LANES-1:0]      link_group;
  logic [LANES-1:0][LANES-1:0]      link_group_pixel;
  logic [LANES-1:0][1:0]            link_tick;
  logic [LANES-1:0][11:0]           link_row_weight;
  logic [LANES-1:0][11:0]           link_col_weight;
  logic                             link_marker;
  logic [1:0]                       link_split;
  logic                             link_marker_parity;

  // Union register extras for the hits behind it
  logic [LANES-1:0][EPOCH_W-1:0]    union_epoch;
  logic [LANES-1:0][LABELS-1:0]     union_members;
  logic [LANES-1:0][LABELS-1:0]     union_image_onehot;
  logic [LABELS-1:0]                union_absorbed;

  // Hits one stage further on
  logic [LANES-1:0]                 later_lanes;
  quad_hit_t [LANES-1:0]            later_hits;
  logic [LANES-1:0][EPOCH_W-1:0]    later_epoch;
  logic [LANES-1:0][LABEL_W-1:0]    later_image;

  // ==========================================================================
  // Link stage
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0]     look_roots;
  logic [LANES-1:0][LANES-1:0]      look_prior;
  logic [LANES-1:0][LANES-1:0]      look_prior_pixel;
  logic [LANES-1:0][LANES-1:0]      look_group;
  logic [LANES-1:0][LANES-1:0]      look_group_pixel;
  logic [LANES-1:0][1:0]            look_tick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link

    quad_entry_t [3:0] current_slot;
    quad_entry_t [3:0] previous_slot;
    quad_entry_t [NEIGHBORS-1:0] previous_linked;
    logic [LABELS-1:0] older_roots;
    logic [LABELS-1:0] older_corrected;

    // Adjacent entries of one slice share a class, so four entries per bank
    // stand for all nine.
    always_comb begin
      for (int position = 0; position < NEIGHBORS; position++) begin
        previous_linked[position]       = map_previous[lane][position];
        previous_linked[position].valid = map_previous[lane][position].valid && map_previous[lane][position].tick > map_hits[lane].ts[1:0];
      end
      current_slot[0]  = map_current[lane][POS_CENTER].valid ? map_current[lane][POS_CENTER] :
                         map_current[lane][POS_N].valid ? map_current[lane][POS_N] : map_current[lane][POS_NE];
      current_slot[1]  = map_current[lane][POS_E].valid ? map_current[lane][POS_E] : map_current[lane][POS_SE];
      current_slot[2]  = map_current[lane][POS_S].valid ? map_current[lane][POS_S] : map_current[lane][POS_SW];
      current_slot[3]  = map_current[lane][POS_W].valid ? map_current[lane][POS_W] : map_current[lane][POS_NW];
      previous_slot[0] = previous_linked[POS_CENTER].valid ? previous_linked[POS_CENTER] :
                         previous_linked[POS_N].valid ? previous_linked[POS_N] : previous_linked[POS_NE];
      previous_slot[1] = previous_linked[POS_E].valid ? previous_linked[POS_E] : previous_linked[POS_SE];
      previous_slot[2] = previous_linked[POS_S].valid ? previous_linked[POS_S] : previous_linked[POS_SW];
      previous_slot[3] = previous_linked[POS_W].valid ? previous_linked[POS_W] : previous_linked[POS_NW];
    end

    // Roots of the map entries and of the hits in flight
    always_comb begin
      look_roots[lane] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (current_slot[slot].valid) begin
          look_roots[lane] = look_roots[lane] | label_onehot(parent[current_slot[slot].label]);
        end
        if (previous_slot[slot].valid) begin
          look_roots[lane] = look_roots[lane] | label_onehot(parent[previous_slot[slot].label]);
        end
      end

      // Two stages ahead: images as of the union register
      for (int other = 0; other < LANES; other++) begin
        if (union_lanes[other] && linked(union_hits[other], union_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane])) begin
          look_roots[lane] = look_roots[lane] | union_image_onehot[other];
        end
      end

      // Three stages ahead: images corrected by the union register's joins
      older_roots = '0;
      for (int other = 0; other < LANES; other++) begin
        if (later_lanes[other] && linked(later_hits[other], later_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane])) begin
          older_roots = older_roots | label_onehot(later_image[other]);
        end
      end
      older_corrected = older_roots;
      for (int other = 0; other < LANES; other++) begin
        older_corrected = older_corrected & ~union_members[other];
      end
      for (int other = 0; other < LANES; other++) begin
        if ((older_roots & union_members[other]) != '0) begin
          older_corrected = older_corrected | union_image_onehot[other];
        end
      end
      look_roots[lane] = look_roots[lane] | older_corrected;

      if (!map_lanes[lane]) begin
        look_roots[lane] = '0;
      end
    end

    // Links resolved in the union stage, and the newest tick of the pixel
    always_comb begin
      look_tick[lane] = map_hits[lane].ts[1:0];
      if (map_current[lane][POS_CENTER].valid) begin
        look_tick[lane] = tick_max(look_tick[lane], map_current[lane][POS_CENTER].tick);
      end
      for (int other = 0; other < LANES; other++) begin
        look_prior[lane][other]       = map_lanes[lane] && link_lanes[other] && linked(link_hits[other], link_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane]);
        look_prior_pixel[lane][other] = link_lanes[other] && same_pixel(link_hits[other], link_epoch[other], map_hits[lane], map_epoch[lane]);
        look_group[lane][other]       = other < lane && map_lanes[lane] && map_lanes[other] && linked(map_hits[other], map_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane]);
        look_group_pixel[lane][other] = other < lane && map_lanes[other] && same_pixel(map_hits[other], map_epoch[other], map_hits[lane], map_epoch[lane]);
        if (union_lanes[other] && same_pixel(union_hits[other], union_epoch[other], map_hits[lane], map_epoch[lane])) begin
          look_tick[lane] = tick_max(look_tick[lane], union_hits[other].ts[1:0]);
        end
        if (later_lanes[other] && same_pixel(later_hits[other], later_epoch[other], map_hits[lane], map_epoch[lane])) begin
          look_tick[lane] = tick_max(look_tick[lane], later_hits[other].ts[1:0]);
        end
      end
    end

  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      link_lanes  <= '0;
      link_marker <= 1'b0;
    end else if (advance) begin
      link_lanes  <= map_lanes;
      link_marker <= map_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      link_hits         <= map_hits;
      link_epoch        <= map_epoch;
      link_adjacent     <= map_adjacent;
      link_roots        <= look_roots;
      link_prior        <= look_prior;
      link_prior_pixel  <= look_prior_pixel;
      link_group        <= look_group;
      link_group_pixel  <= look_group_pixel;
      link_tick         <= look_tick;
      link_split        <= map_split;
      link_marker_parity <= map_marker_parity;
      for (int lane = 0; lane < LANES; lane++) begin
        link_row_weight[lane] <= map_hits[lane].adc * map_hits[lane].row;
        link_col_weight[lane] <= map_hits[lane].adc * map_hits[lane].col;
      end
    end
  end

  // ==========================================================================
  // Free entries
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0] spare_label;
  logic [LANES-1:0][SUMS-1:0]   spare_sum;
  logic [LANES-1:0]             spare_ok;

  always_comb begin
    logic [LABELS-1:0] label_pool;
    logic [SUMS-1:0]   sum_pool;
    label_pool = ~used;
    sum_pool   = ~sum_used;
    for (int index = 0; index < LANES; index++) begin
      spare_label[index] = lowest_label(label_pool);
      spare_sum[index]   = lowest_sum(sum_pool);
      spare_ok[index]    = label_pool != '0 && sum_pool != '0;
      label_pool         = label_pool & ~spare_label[index];
      sum_pool           = sum_pool & ~spare_sum[index];
    end
  end

  // ==========================================================================
  // Union stage
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0]  base_roots;
  logic [LANES-1:0][LABELS-1:0]  members;
  logic [LANES-1:0][LABELS-1:0]  choice;
  logic [LANES-1:0][LABELS-1:0]  image;
  logic [LANES-1:0][LABELS-1:0]  joins;
  logic [LANES-1:0]              live;
  logic [LANES-1:0]              dropped;
  logic [LANES-1:0]              allocate;
  logic [LANES-1:0][LABELS-1:0]  allocate_label;
  logic [LANES-1:0][SUMS-1:0]    allocate_sum;
  logic [LANES-1:0]              fresh;
  logic [LANES-1:0]              survive;
  logic [LANES-1:0][1:0]         write_tick;
  logic [LANES-1:0]              boundary;
  logic [LABELS-1:0]             touched;
  logic [LABELS-1:0]             allocated_labels;
  logic [LABELS-1:0]             images;
  logic [LABELS-1:0]             reported_next;
  logic [LABELS-1:0]             parity_next;
  logic [LABELS-1:0]             closing;
  logic [DROP_W:0]               drops_before;
  logic [DROP_W:0]               drops_after;
  logic [DROP_W-1:0]             drop_count;

  // Joins made one group earlier have not reached the label table yet
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      base_roots[lane] = link_roots[lane];
      for (int other = 0; other < LANES; other++) begin
        base_roots[lane] = base_roots[lane] & ~union_members[other];
      end
      for (int other = 0; other < LANES; other++) begin
        if ((link_roots[lane] & union_members[other]) != '0) begin
          base_roots[lane] = base_roots[lane] | union_image_onehot[other];
        end
        if (link_prior[lane][other] && union_lanes[other]) begin
          base_roots[lane] = base_roots[lane] | union_image_onehot[other];
        end
      end
    end
  end

  // Lanes in order: each lane sees the joins and labels of the lanes before it
  always_comb begin
    int                allocated;
    logic [LABELS-1:0] roots;
    logic [LABELS-1:0] earlier;

    allocated     = 0;
    earlier       = '0;
    reported_next = reported;
    parity_next   = parity;
    members       = '0;
    choice        = '0;
    image         = '0;
    joins         = '0;
    live          = '0;
    dropped       = '0;
    allocate      = '0;
    allocate_label = '0;
    allocate_sum  = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      boundary[lane] = link_hits[lane].row == 4'd15 || link_hits[lane].col == 4'd15;

      roots = base_roots[lane] & ~earlier;
      for (int other = 0; other < lane; other++) begin
        if ((base_roots[lane] & members[other]) != '0 || (link_group[lane][other] && live[other])) begin
          roots = roots | image[other];
        end
      end

      if (!link_lanes[lane]) begin
        roots = '0;
      end

      if (roots != '0) begin
        live[lane]   = 1'b1;
        choice[lane] = lowest_label(roots);
      end else if (link_lanes[lane] && spare_ok[allocated]) begin
        live[lane]           = 1'b1;
        allocate[lane]       = 1'b1;
        allocate_label[lane] = spare_label[allocated];
        allocate_sum[lane]   = spare_sum[allocated];
        choice[lane]         = spare_label[allocated];
        allocated            = allocated + 1;
      end else begin
        dropped[lane] = link_lanes[lane];
      end

      members[lane] = roots;
      joins[lane]   = roots & ~choice[lane] & reported_next;
      if (live[lane] && (boundary[lane] || (roots & reported_next) != '0)) begin
        reported_next = reported_next | choice[lane];
      end
      if (live[lane]) begin
        parity_next = (parity_next & ~choice[lane]) | (link_epoch[lane][0] ? choice[lane] : '0);
      end

      for (int other = 0; other < lane; other++) begin
        if ((image[other] & roots) != '0) begin
          image[other] = choice[lane];
        end
      end
      image[lane] = choice[lane];
      earlier     = earlier | roots;
    end
  end

  // Group totals
  always_comb begin
    touched          = '0;
    images           = '0;
    allocated_labels = '0;
    fresh            = '0;
    survive          = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      touched          = touched | members[lane];
      images           = images | image[lane];
      allocated_labels = allocated_labels | allocate_label[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      survive[lane] = allocate[lane] && image[lane] == allocate_label[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (survive[other] && image[lane] == allocate_label[other]) begin
          fresh[lane] = 1'b1;
        end
      end
    end
    closing = root & ~touched & (parity ^ {LABELS{link_marker_parity}});
  end

  // Newest tick of the pixel for the map write
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_tick[lane] = link_tick[lane];
      for (int other = 0; other < LANES; other++) begin
        if (link_prior_pixel[lane][other] && union_lanes[other]) begin
          write_tick[lane] = tick_max(write_tick[lane], union_hits[other].ts[1:0]);
        end
        if (link_group_pixel[lane][other] && live[other]) begin
          write_tick[lane] = tick_max(write_tick[lane], link_hits[other].ts[1:0]);
        end
      end
    end
  end

  // Drops on each side of the marker
  always_comb begin
    drops_before = {1'b0, drop_count};
    drops_after  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dropped[lane]) begin
        if (link_marker && lane >= int'(link_split)) begin
          drops_after = drops_after + 1'b1;
        end else begin
          drops_before = drops_before + 1'b1;
        end
      end
    end
    if (drops_before[DROP_W]) begin
      drops_before = {1'b0, {DROP_W{1'b1}}};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (advance) begin
      if (link_marker) begin
        drop_count <= drops_after[DROP_W-1:0];
      end else begin
        drop_count <= drops_before[DROP_W-1:0];
      end
    end
  end

  assign job_push  = advance && link_marker;
  assign job_mask  = closing;
  assign job_drops = drops_before[DROP_W-1:0];

  // ==========================================================================
  // Label table update
  // ==========================================================================

  logic [LABELS-1:0] close_members;

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      close_members[label] = close_free && used[label] && parent[label] == close_root;
    end
  end

  // Every label whose root joined keeps pointing at the class's root
  always_ff @(posedge clk_core) begin
    if (advance) begin
      for (int label = 0; label < LABELS; label++) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (members[lane][parent[label]]) begin
            parent[label] <= label_index(image[lane]);
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (allocate[lane] && allocate_label[lane][label]) begin
            parent[label] <= label_index(image[lane]);
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < SUMS; entry++) begin
          if (survive[lane] && allocate_sum[lane][entry]) begin
            owner[entry] <= label_index(allocate_label[lane]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      used     <= '0;
      root     <= '0;
      parity   <= '0;
      reported <= '0;
      sum_used <= '0;
    end else begin
      if (advance) begin
        used     <= (used & ~close_members) | allocated_labels;
        root     <= ((root & ~touched) | images) & ~(link_marker ? closing : '0);
        parity   <= parity_next;
        reported <= reported_next & ~close_members;
      end else begin
        used     <= used & ~close_members;
        reported <= reported & ~close_members;
      end
      for (int entry = 0; entry < SUMS; entry++) begin
        if (advance) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (survive[lane] && allocate_sum[lane][entry]) begin
              sum_used[entry] <= 1'b1;
            end
          end
        end
        if ((close_free && close_sum == SUM_INDEX_W'(entry)) || (fold_free && fold_source == SUM_INDEX_W'(entry))) begin
          sum_used[entry] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Union register
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      union_lanes  <= '0;
      union_marker <= 1'b0;
      later_lanes  <= '0;
    end else if (advance) begin
      union_lanes  <= live;
      union_marker <= link_marker;
      later_lanes  <= union_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      union_hits         <= link_hits;
      union_epoch        <= link_epoch;
      union_boundary     <= boundary;
      union_adjacent     <= link_adjacent;
      union_tick         <= write_tick;
      union_fresh        <= fresh;
      union_row_weight   <= link_row_weight;
      union_col_weight   <= link_col_weight;
      union_split        <= link_split;
      union_members      <= members;
      union_image_onehot <= image;
      union_joins        <= joins;
      union_absorbed     <= touched & ~images;
      for (int lane = 0; lane < LANES; lane++) begin
        union_choice[lane] <= label_index(choice[lane]);
        union_image[lane]  <= label_index(image[lane]);
      end
      later_hits  <= union_hits;
      later_epoch <= union_epoch;
      later_image <= union_image;
    end
  end

  // ==========================================================================
  // Sum entry lookups
  // ==========================================================================

  function automatic logic [SUM_INDEX_W-1:0] sum_of(input logic [LABEL_W-1:0] label,
                                                    input logic [SUMS-1:0][LABEL_W-1:0] owners,
                                                    input logic [SUMS-1:0] present);
    logic [SUMS-1:0] match;
    for (int entry = 0; entry < SUMS; entry++) begin
      match[entry] = present[entry] && owners[entry] == label;
    end
    return sum_index(match);
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      union_sum[lane] = sum_of(union_image[lane], owner, sum_used);
    end
    for (int entry = 0; entry < SUMS; entry++) begin
      union_absorbed_sums[entry] = sum_used[entry] && union_absorbed[owner[entry]];
    end
    close_sum       = sum_of(close_root, owner, sum_used);
    fold_root       = parent[owner[fold_source]];
    fold_target_sum = sum_of(fold_target_root, owner, sum_used);
  end

  // ==========================================================================
  // Entries held back for closure
  // ==========================================================================

  // Groups that can still reach the union stage after ready falls: the link
  // and neighborhood registers, the skid buffer, the port register and one
  // more transfer.
  localparam int RESERVE = 6 * LANES;

  logic [6:0] free_labels;
  logic [5:0] free_sums;

  always_comb begin
    free_labels = '0;
    free_sums   = '0;
    for (int label = 0; label < LABELS; label++) begin
      free_labels = free_labels + {6'd0, ~used[label]};
    end
    for (int entry = 0; entry < SUMS; entry++) begin
      free_sums = free_sums + {5'd0, ~sum_used[entry]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entries_low <= 1'b0;
    end else begin
      entries_low <= int'(free_labels) < RESERVE || int'(free_sums) < RESERVE;
    end
  end

endmodule
