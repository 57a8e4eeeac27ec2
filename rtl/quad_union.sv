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
  input  quad_slot_t [LANES-1:0][SLOTS-1:0]     map_current,
  input  quad_slot_t [LANES-1:0][SLOTS-1:0]     map_previous,
  input  logic [LANES-1:0]                       map_center_valid,
  input  logic [LANES-1:0][1:0]                  map_center_tick,
  input  logic                                   map_marker,
  input  logic [SPLIT_W-1:0]                     map_split,
  input  logic                                   map_end,
  input  logic                                   map_marker_parity,

  // Union register, read by the sum, map and record stages
  output logic [LANES-1:0]                       union_lanes,
  output quad_hit_t [LANES-1:0]                  union_hits,
  output logic [LANES-1:0][INDEX_W-1:0]          union_image,
  output logic [LANES-1:0]                       union_boundary,
  output logic [LANES-1:0]                       union_adjacent,
  output logic [LANES-1:0][1:0]                  union_tick,
  output logic [LANES-1:0][EPOCH_W-1:0]          union_epoch,
  output logic [LANES-1:0]                       union_fresh,
  output logic                                   union_marker,
  output logic [SPLIT_W-1:0]                     union_split,
  output logic                                   union_end,

  // Joins and absorbed roots of the group entering the union register
  output logic [LANES-1:0][LABELS-1:0]           group_joins,
  output logic [LANES-1:0][LABELS-1:0]           group_absorbed,

  // Closure
  output logic                                   job_push,
  output logic [LABELS-1:0]                      job_mask,
  output logic [DROP_W-1:0]                      job_drops,
  input  logic [INDEX_W-1:0]                     close_root,
  output logic [LABELS-1:0]                      close_members,
  input  logic                                   close_free,

  // Front register's lanes, and the labels left for the group behind them
  input  logic [LANES-1:0]                       front_lanes,
  output logic                                   labels_short
);

  // ==========================================================================
  // Label table
  // ==========================================================================

  // Every used label points straight at the root of its class. A used
  // label that is not its own parent has been absorbed.
  logic [LABELS-1:0][INDEX_W-1:0] parent;
  logic [LABELS-1:0]              used;
  logic [LABELS-1:0]              root;
  logic [LABELS-1:0]              parity;
  logic [LABELS-1:0]              late_tick;
  logic [LABELS-1:0]              reported;
  logic [LABELS-1:0]              absorbed;

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      absorbed[label] = used[label] && int'(parent[label]) != label;
    end
  end

  // ==========================================================================
  // Link rule
  // ==========================================================================

  function automatic logic near(input logic [3:0] left, input logic [3:0] right);
    return left == right || {1'b0, left} == {1'b0, right} + 5'd1 || {1'b0, right} == {1'b0, left} + 5'd1;
  endfunction

  // The early hit comes first in serial order; one epoch is one slice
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
  logic [LANES-1:0]              link_lanes;
  quad_hit_t [LANES-1:0]         link_hits;
  logic [LANES-1:0][EPOCH_W-1:0] link_epoch;
  logic [LANES-1:0]              link_adjacent;
  logic [LANES-1:0][LABELS-1:0]  link_roots;
  logic [LANES-1:0][LANES-1:0]   link_prior;
  logic [LANES-1:0][LANES-1:0]   link_prior_pixel;
  logic [LANES-1:0][LANES-1:0]   link_group;
  logic [LANES-1:0][LANES-1:0]   link_group_pixel;
  logic [LANES-1:0][1:0]         link_tick;
  logic                          link_marker;
  logic [SPLIT_W-1:0]            link_split;
  logic                          link_end;
  logic                          link_marker_parity;

  // Union register extras for the hits behind it
  logic [LANES-1:0][LABELS-1:0]  union_members;
  logic [LANES-1:0][LABELS-1:0]  union_image_onehot;

  // Hits one stage further on, already in the map
  logic [LANES-1:0]              later_lanes;
  quad_hit_t [LANES-1:0]         later_hits;
  logic [LANES-1:0][EPOCH_W-1:0] later_epoch;
  logic [LANES-1:0][INDEX_W-1:0] later_image;

  // ==========================================================================
  // Link stage
  // ==========================================================================

  // The later group's labels may have been absorbed by the union register's
  // group, whose joins are already in the table.
  logic [LANES-1:0][INDEX_W-1:0] later_root;

  always_comb begin
    for (int other = 0; other < LANES; other++) begin
      later_root[other] = parent[later_image[other]];
    end
  end

  // Neighborhood labels are gathered before the parent lookup, so every
  // slot shares one AND-OR of the decoded parents instead of its own mux.
  logic [LABELS-1:0][LABELS-1:0] parent_onehot;

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      parent_onehot[label] = label_onehot(parent[label]);
    end
  end

  logic [LANES-1:0][LABELS-1:0]  look_labels;
  logic [LANES-1:0][LABELS-1:0]  look_roots;
  logic [LANES-1:0][LANES-1:0]   look_prior;
  logic [LANES-1:0][LANES-1:0]   look_prior_pixel;
  logic [LANES-1:0][LANES-1:0]   look_group;
  logic [LANES-1:0][LANES-1:0]   look_group_pixel;
  logic [LANES-1:0][1:0]         look_tick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link

    // Roots of the map entries and of the hits not yet in the map
    always_comb begin
      look_labels[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (map_current[lane][slot].valid) begin
          look_labels[lane] = look_labels[lane] | label_onehot(map_current[lane][slot].label);
        end
        if (map_previous[lane][slot].valid) begin
          look_labels[lane] = look_labels[lane] | label_onehot(map_previous[lane][slot].label);
        end
      end
      look_roots[lane] = '0;
      for (int label = 0; label < LABELS; label++) begin
        if (look_labels[lane][label]) begin
          look_roots[lane] = look_roots[lane] | parent_onehot[label];
        end
      end
      for (int other = 0; other < LANES; other++) begin
        if (union_lanes[other] && linked(union_hits[other], union_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane])) begin
          look_roots[lane] = look_roots[lane] | union_image_onehot[other];
        end
        if (later_lanes[other] && linked(later_hits[other], later_epoch[other], map_hits[lane], map_epoch[lane], map_adjacent[lane])) begin
          look_roots[lane] = look_roots[lane] | label_onehot(later_root[other]);
        end
      end
      if (!map_lanes[lane]) begin
        look_roots[lane] = '0;
      end
    end

    // Links resolved in the union stage, and the newest tick of the pixel
    always_comb begin
      look_tick[lane] = map_hits[lane].ts[1:0];
      if (map_center_valid[lane]) begin
        look_tick[lane] = tick_max(look_tick[lane], map_center_tick[lane]);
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
      link_hits          <= map_hits;
      link_epoch         <= map_epoch;
      link_adjacent      <= map_adjacent;
      link_roots         <= look_roots;
      link_prior         <= look_prior;
      link_prior_pixel   <= look_prior_pixel;
      link_group         <= look_group;
      link_group_pixel   <= look_group_pixel;
      link_tick          <= look_tick;
      link_split         <= map_split;
      link_end           <= map_end;
      link_marker_parity <= map_marker_parity;
    end
  end

  // ==========================================================================
  // Free labels
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0] spare_label;
  logic [LANES-1:0]             spare_ok;

  always_comb begin
    logic [LABELS-1:0] pool;
    pool = ~used;
    for (int index = 0; index < LANES; index++) begin
      spare_label[index] = lowest_label(pool);
      spare_ok[index]    = pool != '0;
      pool               = pool & ~spare_label[index];
    end
  end

  // ==========================================================================
  // Union stage
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0] base;
  logic [LANES-1:0]             live;
  logic [LANES-1:0]             dropped;
  logic [LANES-1:0][LABELS-1:0] own;
  logic [LANES-1:0][LANES-1:0]  reach;
  logic [LANES-1:0]             first;
  logic [LANES-1:0][LABELS-1:0] members;
  logic [LANES-1:0][LABELS-1:0] image;
  logic [LANES-1:0][LABELS-1:0] joins;
  logic [LANES-1:0]             fresh;
  logic [LANES-1:0]             boundary;
  logic [LANES-1:0][1:0]        write_tick;
  logic [LABELS-1:0]            allocated;
  logic [LABELS-1:0]            touched;
  logic [LABELS-1:0]            images;
  logic [LABELS-1:0]            reported_next;
  logic [LABELS-1:0]            parity_next;
  logic [LABELS-1:0]            late_tick_next;
  logic [LANES-1:0]             class_parity;
  logic [LANES-1:0]             class_late_tick;
  logic [LABELS-1:0]            staying;
  logic                         ending;
  logic [LABELS-1:0]            closing;
  logic [LABELS-1:0]            released;

  // Joins of the union register's group have not reached the label table
  // when the link register's roots were looked up.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      base[lane] = link_roots[lane];
      for (int other = 0; other < LANES; other++) begin
        base[lane] = base[lane] & ~union_members[other];
      end
      for (int other = 0; other < LANES; other++) begin
        if ((link_roots[lane] & union_members[other]) != '0 || (link_prior[lane][other] && union_lanes[other])) begin
          base[lane] = base[lane] | union_image_onehot[other];
        end
      end
      if (!link_lanes[lane]) begin
        base[lane] = '0;
      end
    end
  end

  // New labels, in lane order
  always_comb begin
    int               taken;
    logic             joined;
    logic [LANES-1:0] alive;
    taken = 0;
    alive = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      joined = 1'b0;
      for (int other = 0; other < lane; other++) begin
        joined = joined || (link_group[lane][other] && alive[other]);
      end
      own[lane]     = base[lane];
      alive[lane]   = link_lanes[lane];
      dropped[lane] = 1'b0;
      if (link_lanes[lane] && base[lane] == '0 && !joined) begin
        if (spare_ok[taken]) begin
          own[lane] = spare_label[taken];
          taken     = taken + 1;
        end else begin
          alive[lane]   = 1'b0;
          dropped[lane] = 1'b1;
        end
      end
    end
    live = alive;
  end

  // Lanes of one group that link, directly or through each other, form one
  // class whose lowest label survives. This equals taking the lanes in order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          reach[lane][other] = live[lane] && live[other] && (link_group[lane][other] || (base[lane] & base[other]) != '0);
        end else if (other > lane) begin
          reach[lane][other] = live[lane] && live[other] && (link_group[other][lane] || (base[lane] & base[other]) != '0);
        end else begin
          reach[lane][other] = live[lane];
        end
      end
    end
    for (int step = 0; step < LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          for (int middle = 0; middle < LANES; middle++) begin
            if (reach[lane][middle] && reach[middle][other]) begin
              reach[lane][other] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    logic [LABELS-1:0] gathered;
    allocated = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (live[lane] && base[lane] == '0) begin
        allocated = allocated | own[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      gathered      = '0;
      members[lane] = '0;
      first[lane]   = live[lane];
      for (int other = 0; other < LANES; other++) begin
        if (reach[lane][other]) begin
          gathered      = gathered | own[other];
          members[lane] = members[lane] | base[other];
          if (other < lane) begin
            first[lane] = 1'b0;
          end
        end
      end
      image[lane] = lowest_label(gathered);
      fresh[lane] = (image[lane] & allocated) != '0;
      joins[lane] = first[lane] ? (members[lane] & reported & ~image[lane]) : '0;
      group_absorbed[lane] = first[lane] ? (members[lane] & ~image[lane]) : '0;
    end
  end

  assign group_joins = joins;

  // A new label that a lower root absorbs in its own group is never used, so
  // it holds no sums to fold.

  // Newest epoch of each class and whether a hit of that epoch has a tick
  // above 0. Lanes of a later epoch come later in the group.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      class_parity[lane] = link_epoch[lane][0];
      for (int other = 0; other < LANES; other++) begin
        if (reach[lane][other]) begin
          class_parity[lane] = link_epoch[other][0];
        end
      end
      class_late_tick[lane] = (members[lane] & late_tick & ~(parity ^ {LABELS{class_parity[lane]}})) != '0;
      for (int other = 0; other < LANES; other++) begin
        if (reach[lane][other] && link_epoch[other][0] == class_parity[lane] && link_hits[other].ts[1:0] != 2'd0) begin
          class_late_tick[lane] = 1'b1;
        end
      end
    end
  end

  // Label flags after the group. An absorbed label takes the epoch of its
  // absorption, which times its release.
  always_comb begin
    logic reports;
    touched        = '0;
    images         = '0;
    staying        = '0;
    reported_next  = reported;
    parity_next    = parity;
    late_tick_next = late_tick;
    for (int lane = 0; lane < LANES; lane++) begin
      boundary[lane] = link_hits[lane].row == 4'd15 || link_hits[lane].col == 4'd15;
      touched        = touched | members[lane];
      images         = images | image[lane];
      if (live[lane] && link_marker && lane >= int'(link_split)) begin
        staying = staying | image[lane];
      end
    end
    reported_next = reported & ~touched;
    for (int lane = 0; lane < LANES; lane++) begin
      reports = (members[lane] & reported) != '0;
      for (int other = 0; other < LANES; other++) begin
        if (reach[lane][other] && boundary[other]) begin
          reports = 1'b1;
        end
      end
      if (live[lane] && reports) begin
        reported_next = reported_next | image[lane];
      end
      if (live[lane]) begin
        parity_next    = (parity_next & ~(image[lane] | members[lane])) | (class_parity[lane] ? (image[lane] | members[lane]) : '0);
        late_tick_next = (late_tick_next & ~image[lane]) | (class_late_tick[lane] ? image[lane] : '0);
      end
    end
  end

  // Closing and released labels at a marker
  // A class closes once its newest slice has ended, and already at the
  // marker that ends it when none of its hits there has a tick above 0,
  // since a later slice links only to a greater tick. An absorbed label is
  // released a marker after its absorption, when no map read can name it.
  // An end marker closes every class but those of the lanes behind it.
  always_comb begin
    ending   = link_marker && link_end;
    closing  = ((root & ~touched) | images) & ~staying;
    closing  = closing & ({LABELS{ending}} | (parity_next ^ {LABELS{link_marker_parity}}) | ~late_tick_next);
    released = absorbed & ({LABELS{ending}} | (parity ^ {LABELS{link_marker_parity}}));
    if (!link_marker) begin
      closing  = '0;
      released = '0;
    end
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

  // ==========================================================================
  // Drops on each side of the marker
  // ==========================================================================

  logic [DROP_W:0]   drops_before;
  logic [DROP_W:0]   drops_after;
  logic [DROP_W-1:0] drop_count;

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

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      close_members[label] = used[label] && parent[label] == close_root;
    end
  end

  logic [LABELS-1:0] freed;

  assign freed = close_free ? close_members : '0;

  // A free label's stale parent may name a joined root, so a new label takes
  // its own lane's image first.
  always_ff @(posedge clk_core) begin
    if (advance) begin
      for (int label = 0; label < LABELS; label++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (allocated[label] ? own[lane][label] : members[lane][parent[label]]) begin
            parent[label] <= label_index(image[lane]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      used      <= '0;
      root      <= '0;
      parity    <= '0;
      late_tick <= '0;
      reported  <= '0;
    end else if (advance) begin
      used      <= (used & ~freed & ~released) | (allocated & images);
      root      <= ((root & ~touched) | images) & ~closing;
      parity    <= parity_next;
      late_tick <= late_tick_next;
      reported  <= reported_next & ~freed;
    end else begin
      used      <= used & ~freed;
      reported  <= reported & ~freed;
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
      union_split        <= link_split;
      union_end          <= link_end;
      union_members      <= members;
      union_image_onehot <= image;
      for (int lane = 0; lane < LANES; lane++) begin
        union_image[lane] <= label_index(image[lane]);
      end
      later_hits  <= union_hits;
      later_epoch <= union_epoch;
      later_image <= union_image;
    end
  end

  // ==========================================================================
  // Labels left for the front group
  // ==========================================================================

  // The front register's group reaches the union stage three cycles after it
  // is taken. Every hit still ahead of it may take a new label on the way, so
  // the group is taken only while the free count, less one label for each of
  // those hits, still leaves one for each of its own lanes. The free count is
  // a cycle old, so the union register's new labels count against it as well.
  logic [INDEX_W:0] free_labels;
  logic [INDEX_W:0] free_count;
  logic [INDEX_W:0] ahead;

  always_comb begin
    free_labels = '0;
    for (int label = 0; label < LABELS; label++) begin
      free_labels = free_labels + {{INDEX_W{1'b0}}, ~used[label]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
    end else begin
      free_count <= free_labels;
    end
  end

  always_comb begin
    ahead = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead = ahead + (INDEX_W+1)'(union_lanes[lane] && union_fresh[lane]) + (INDEX_W+1)'(link_lanes[lane])
                    + (INDEX_W+1)'(map_lanes[lane]) + (INDEX_W+1)'(front_lanes[lane]);
    end
    labels_short = {1'b0, free_count} < {1'b0, ahead} + (INDEX_W+2)'(LANES);
  end

endmodule
