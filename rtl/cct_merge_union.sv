// ============================================================================
// cct_merge_union.sv : label mapping and cluster identifier control
// ============================================================================

module cct_merge_union
  import cct_pkg::*;
#(
  parameter int FIRST_W = FRAG_COL_MAX_LSB + 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Links of labels x and y, and local joins of x into y
  input  logic                          op_valid,
  input  logic                          op_join,
  input  logic [LABEL_W+1:0]            op_x,
  input  logic [LABEL_W+1:0]            op_y,
  output logic                          op_ready,
  output logic                          idle,

  // Fragments
  input  logic                          frag_phase,
  input  logic                          pick_valid,
  input  logic [1:0]                    pick_quadrant,
  input  logic [LABEL_W-1:0]            pick_label,
  output logic                          pick_taken,
  input  logic [3:0]                    head_complete,
  input  logic [3:0][FIRST_W-1:LABEL_W] head_first,
  input  logic [3:0][FRAG_W-1:0]        head_last,
  output logic [3:0]                    frag_pop,
  output logic                          frag_idle,

  // Sum operations
  output logic                          sum_valid,
  output logic                          sum_load,
  output logic                          sum_join,
  output logic                          sum_fresh,
  output logic                          sum_emit,
  output logic                          sum_owned,
  output logic [3:0]                    sum_target,
  input  logic                          sum_hold,
  output logic [CHARGE_W-1:0]           fold_charge,
  output logic [COUNT_W-1:0]            fold_count,
  output logic [DURATION_W-1:0]         fold_duration,
  output logic [TS_W-1:0]               fold_first,
  output logic [4:0]                    fold_row_min,
  output logic [4:0]                    fold_row_max,
  output logic [4:0]                    fold_col_min,
  output logic [4:0]                    fold_col_max,
  output logic                          allocate,
  output logic [3:0]                    allocate_id,
  input  logic                          release_valid,
  input  logic [3:0]                    release_id,

  // Events
  output logic                          ev_merge_split
);

  // ---------------------------------------------------------------------------
  // Label table
  // ---------------------------------------------------------------------------

  // Indexed by {quadrant, label}. An entry maps an open local root to the
  // identifier of its cluster. When two clusters meet, every entry of the
  // absorbed identifier is moved to the surviving one in the same cycle, so
  // the absorbed identifier is free at once.
  localparam int ENTRIES = 4 << LABEL_W;
  localparam int AW      = LABEL_W + 2;

  logic       map_valid [ENTRIES];
  logic [3:0] map_id    [ENTRIES];
  logic [AW-1:0] read_address;
  logic       read_mapped;
  logic [3:0] read_id;
  logic       y_read_mapped;
  logic [3:0] y_read_id;
  logic       write_valid;
  logic [AW-1:0] write_address;
  logic       write_mapped;
  logic [3:0] write_id;
  logic       merge;
  logic [3:0] x_root;
  logic [3:0] y_root;

  // Two read ports take both labels of a link in one cycle.
  assign read_mapped   = map_valid[read_address];
  assign read_id       = map_id[read_address];
  assign y_read_mapped = map_valid[op_y];
  assign y_read_id     = map_id[op_y];

  for (genvar a = 0; a < ENTRIES; a++) begin : g_map
    logic       written;
    logic       moved;
    logic       map_clk;
    logic       stored_valid;
    logic [3:0] stored_id;

    assign written = write_valid && write_address == AW'(a);
    assign moved   = merge && stored_valid && stored_id == x_root;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (written || moved || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= !written || write_mapped;
      end
    end

    always_ff @(posedge map_clk) begin
      stored_id <= written ? write_id : y_root;
    end

    assign map_valid[a] = stored_valid;
    assign map_id[a]    = stored_id;
  end

  // ---------------------------------------------------------------------------
  // Link sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    SECOND,
    JOIN_SUMS
  } state_t;

  state_t     state;
  logic [3:0] link_target;
  logic       link_join;
  logic [AW-1:0] link_x;
  logic [AW-1:0] link_y;
  logic       x_mapped;
  logic       y_mapped;

  assign op_ready = state == IDLE && !frag_phase;
  assign idle     = state == IDLE;

  // ---------------------------------------------------------------------------
  // Fragment lookup
  // ---------------------------------------------------------------------------

  // A picked fragment reads its label's mapping, and takes its sums from
  // the queue head once its last beat is in. The fold follows in the next
  // cycle.
  logic       first_valid;
  logic [1:0] first_quadrant;
  logic [AW-1:0] first_address;
  logic       first_mapped;
  logic [3:0] first_id;
  logic       fold_valid;
  logic [AW-1:0] fold_address;
  logic       fold_mapped;
  logic [3:0] fold_root;
  logic       capture;
  logic       fold;

  assign fold       = fold_valid && !sum_hold;
  assign capture    = first_valid && head_complete[first_quadrant] && (!fold_valid || fold);
  assign pick_taken = pick_valid && (!first_valid || capture);
  assign frag_idle  = !first_valid && !fold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      fold_valid  <= 1'b0;
    end else begin
      if (!first_valid || capture) begin
        first_valid <= pick_valid;
      end
      if (!fold_valid || fold) begin
        fold_valid <= capture;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_taken) begin
      first_quadrant <= pick_quadrant;
      first_address  <= {pick_quadrant, pick_label};
      first_mapped   <= read_mapped;
      first_id       <= read_id;
    end
  end

  assign read_address = frag_phase ? {pick_quadrant, pick_label} : op_x;

  always_comb begin
    frag_pop = '0;
    if (capture) begin
      frag_pop[first_quadrant] = 1'b1;
    end
  end

  // Box in global coordinates. The north and east halves are mirrored, and
  // a mirrored coordinate is 31 minus the local one, so the local maximum
  // gives the global minimum there.
  logic [FIRST_W-1:LABEL_W] beat_first;
  logic [FRAG_W-1:0]        beat_last;
  logic [3:0]               local_row_min;
  logic [3:0]               local_row_max;
  logic [3:0]               local_col_min;
  logic [3:0]               local_col_max;
  logic                     north;
  logic                     east;

  assign beat_first    = head_first[first_quadrant];
  assign beat_last     = head_last[first_quadrant];
  assign local_row_min = beat_last[FRAG_ROW_MIN_LSB +: 4];
  assign local_row_max = beat_last[FRAG_ROW_MAX_LSB +: 4];
  assign local_col_min = beat_first[FRAG_COL_MIN_LSB +: 4];
  assign local_col_max = beat_first[FRAG_COL_MAX_LSB +: 4];
  assign north         = first_quadrant[1];
  assign east          = first_quadrant[0];

  always_ff @(posedge clk) begin
    if (capture) begin
      fold_address  <= first_address;
      fold_mapped   <= first_mapped;
      fold_root     <= first_id;
      fold_charge   <= beat_first[FRAG_CHARGE_LSB +: CHARGE_W];
      fold_count    <= beat_first[FRAG_COUNT_LSB +: COUNT_W];
      fold_duration <= beat_first[FRAG_DURATION_LSB +: DURATION_W];
      fold_first    <= beat_last[FRAG_FIRST_LSB +: TS_W];
      fold_row_min  <= north ? {1'b1, ~local_row_max} : {1'b0, local_row_min};
      fold_row_max  <= north ? {1'b1, ~local_row_min} : {1'b0, local_row_max};
      fold_col_min  <= east ? {1'b1, ~local_col_max} : {1'b0, local_col_min};
      fold_col_max  <= east ? {1'b1, ~local_col_min} : {1'b0, local_col_max};
    end
  end

  // ---------------------------------------------------------------------------
  // Identifier table
  // ---------------------------------------------------------------------------

  logic [7:0] open [16];
  logic [15:0] free;
  logic [3:0] free_id;
  logic       free_any;
  logic [7:0] x_open;
  logic [7:0] y_open;
  logic [7:0] fold_open;

  always_comb begin
    free_id = '0;
    for (int i = 15; i >= 0; i--) begin
      if (free[i]) begin
        free_id = 4'(i);
      end
    end
  end

  assign free_any    = free != '0;
  assign x_open      = open[x_root];
  assign y_open      = open[y_root];
  assign fold_open   = open[fold_root];

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  // Links and joins both keep y's root when two clusters meet. A link that
  // needs a new identifier when none is free is dropped and counted.
  logic       decide;
  logic       need_id;
  logic       open_write;
  logic [3:0] open_target;
  logic [7:0] open_value;
  logic       second_write_next;

  always_comb begin
    write_valid       = 1'b0;
    write_address     = link_x;
    write_mapped      = 1'b1;
    write_id          = y_root;
    need_id           = 1'b0;
    merge             = 1'b0;
    open_write        = 1'b0;
    open_target       = y_root;
    open_value        = x_open + y_open;
    second_write_next = 1'b0;
    sum_valid         = 1'b0;
    sum_load          = 1'b0;
    sum_join          = 1'b0;
    sum_fresh         = 1'b0;
    sum_emit          = 1'b0;
    sum_owned         = 1'b0;
    sum_target        = link_target;
    ev_merge_split    = 1'b0;

    if (frag_phase) begin
      // Fragment: fold into its cluster, or pass it on when it has none
      write_address = fold_address;
      write_mapped  = 1'b0;
      sum_valid     = fold_valid;
      sum_target    = fold_root;
      if (fold_mapped) begin
        write_valid = fold;
        open_write  = fold;
        open_target = fold_root;
        open_value  = fold_open - 8'd1;
        sum_emit    = fold_open == 8'd1;
        sum_owned   = 1'b1;
      end else begin
        sum_fresh = 1'b1;
        sum_emit  = 1'b1;
      end
    end else if (state == SECOND) begin
      // Second mapping write of a new cluster or a moved mapping
      write_valid   = 1'b1;
      write_address = link_join ? link_x : link_y;
      write_mapped  = !link_join;
      write_id      = x_root;
    end else if (state == JOIN_SUMS) begin
      // Second pass of an identifier join
      sum_valid  = 1'b1;
      sum_join   = 1'b1;
    end else if (state == DECIDE) begin
      if (link_join) begin
        // Local join: x is absorbed into y within one quadrant
        if (x_mapped && !y_mapped) begin
          write_valid       = 1'b1;
          write_address     = link_y;
          write_id          = x_root;
          second_write_next = 1'b1;
        end else if (x_mapped) begin
          write_valid   = 1'b1;
          write_mapped  = 1'b0;
          open_write    = 1'b1;
          open_value    = x_open + y_open - 8'd1;
          merge         = x_root != y_root;
          sum_valid     = x_root != y_root;
          sum_load      = 1'b1;
          if (x_root == y_root) begin
            open_value = y_open - 8'd1;
          end
        end
      end else begin
        // Link across a boundary
        if (!x_mapped && !y_mapped) begin
          need_id        = free_any;
          write_valid    = free_any;
          write_id       = free_id;
          open_write     = free_any;
          open_target    = free_id;
          open_value     = 8'd2;
          ev_merge_split = !free_any;
          second_write_next = free_any;
        end else if (x_mapped && !y_mapped) begin
          write_valid   = 1'b1;
          write_address = link_y;
          write_id      = x_root;
          open_write    = 1'b1;
          open_target   = x_root;
          open_value    = x_open + 8'd1;
        end else if (!x_mapped) begin
          write_valid   = 1'b1;
          open_write    = 1'b1;
          open_value    = y_open + 8'd1;
        end else if (x_root != y_root) begin
          merge      = 1'b1;
          open_write = 1'b1;
          sum_valid  = 1'b1;
          sum_load   = 1'b1;
        end
      end

      // The decision waits for the sums stage when it needs it.
      if (sum_hold && sum_valid) begin
        write_valid       = 1'b0;
        need_id           = 1'b0;
        merge             = 1'b0;
        open_write        = 1'b0;
        second_write_next = 1'b0;
        ev_merge_split    = 1'b0;
      end
    end
  end

  assign decide      = state == DECIDE && !(sum_hold && sum_valid);
  assign allocate    = need_id;
  assign allocate_id = free_id;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (op_valid && op_ready) state <= DECIDE;
        DECIDE: begin
          if (decide && merge) begin
            state <= JOIN_SUMS;
          end else if (decide) begin
            state <= second_write_next ? SECOND : IDLE;
          end
        end
        JOIN_SUMS: if (!sum_hold) state <= IDLE;
        default:   state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && op_valid && op_ready) begin
      link_join <= op_join;
      link_x    <= op_x;
      link_y    <= op_y;
      x_mapped    <= read_mapped;
      x_root      <= read_id;
      link_target <= read_id;
      y_mapped    <= y_read_mapped;
      y_root      <= y_read_id;
    end
    if (decide && merge) begin
      link_target <= y_root;
    end
    // A new cluster maps y to the identifier that x got.
    if (need_id) begin
      x_root <= free_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Identifier update
  // ---------------------------------------------------------------------------

  // An identifier is freed when its record is sent or when it is absorbed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      for (int i = 0; i < 16; i++) begin
        open[i] <= '0;
      end
    end else begin
      if (release_valid) begin
        free[release_id] <= 1'b1;
      end
      if (merge) begin
        free[x_root] <= 1'b1;
      end
      if (need_id) begin
        free[free_id] <= 1'b0;
      end

      if (open_write) begin
        open[open_target] <= open_value;
      end
    end
  end

endmodule
