// ============================================================================
// cct_merge_union.sv : label mapping and cluster identifier table
// ============================================================================

module cct_merge_union
  import cct_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Operations: a link of labels x and y, a local join of x into y, or the
  // fragment of label x
  input  logic              op_valid,
  input  logic              op_join,
  input  logic              op_fragment,
  input  logic [7:0]        op_x,
  input  logic [7:0]        op_y,
  input  logic [15:0]       frag_charge,
  input  logic [7:0]        frag_count,
  input  logic [7:0]        frag_duration,
  input  logic [TS_W-1:0]   frag_first,
  input  logic [19:0]       frag_row_sum,
  input  logic [19:0]       frag_col_sum,
  output logic              hold,

  // Sum operations
  output logic              sum_valid,
  output logic              sum_accumulate,
  output logic              sum_from_entry,
  output logic              sum_clear,
  output logic              sum_write,
  output logic              sum_emit,
  output logic [4:0]        sum_target,
  output logic [4:0]        sum_absorbed,
  output logic [15:0]       sum_charge,
  output logic [7:0]        sum_count,
  output logic [TS_W-1:0]   sum_first,
  output logic [7:0]        sum_duration,
  output logic [20:0]       sum_row_sum,
  output logic [20:0]       sum_col_sum,
  input  logic              sum_hold
);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // The mapping is indexed by {quadrant, label}. Every identifier's parent is
  // the root of its cluster, and only a root's open count is kept up to date.
  logic       map_valid [256];
  logic [4:0] map_id    [256];
  logic [4:0] parent    [32];
  logic [7:0] open      [32];
  logic [31:0] free;

  // ---------------------------------------------------------------------------
  // Stage R results, forwarded to stages L and P
  // ---------------------------------------------------------------------------

  logic       write_x;
  logic       write_x_valid;
  logic [4:0] write_x_id;
  logic       write_y;
  logic       write_y_valid;
  logic [4:0] write_y_id;
  logic       merge;
  logic [4:0] survivor;
  logic [4:0] absorbed;
  logic       fire;

  logic       r_valid;
  logic       r_join;
  logic       r_fragment;
  logic [7:0] r_x;
  logic [7:0] r_y;

  // ---------------------------------------------------------------------------
  // Stage L: mapping read and global conversion
  // ---------------------------------------------------------------------------

  logic              l_valid;
  logic              l_join;
  logic              l_fragment;
  logic [7:0]        l_x;
  logic [7:0]        l_y;
  logic [15:0]       l_charge;
  logic [7:0]        l_count;
  logic [7:0]        l_duration;
  logic [TS_W-1:0]   l_first;
  logic [19:0]       l_row_sum;
  logic [19:0]       l_col_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else if (!hold) begin
      l_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      l_join     <= op_join;
      l_fragment <= op_fragment;
      l_x        <= op_x;
      l_y        <= op_y;
      l_charge   <= frag_charge;
      l_count    <= frag_count;
      l_duration <= frag_duration;
      l_first    <= frag_first;
      l_row_sum  <= frag_row_sum;
      l_col_sum  <= frag_col_sum;
    end
  end

  logic        l_x_valid;
  logic [4:0]  l_x_id;
  logic        l_y_valid;
  logic [4:0]  l_y_id;
  logic [20:0] charge_x31;
  logic [20:0] l_row_global;
  logic [20:0] l_col_global;

  always_comb begin
    l_x_valid = map_valid[l_x];
    l_x_id    = map_id[l_x];
    l_y_valid = map_valid[l_y];
    l_y_id    = map_id[l_y];

    if (write_x && r_x == l_x) begin
      l_x_valid = write_x_valid;
      l_x_id    = write_x_id;
    end else if (write_y && r_y == l_x) begin
      l_x_valid = write_y_valid;
      l_x_id    = write_y_id;
    end

    if (write_x && r_x == l_y) begin
      l_y_valid = write_x_valid;
      l_y_id    = write_x_id;
    end else if (write_y && r_y == l_y) begin
      l_y_valid = write_y_valid;
      l_y_id    = write_y_id;
    end
  end

  // A mirrored axis counts its pixels from the tile's far edge, so its global
  // sum is 31 x charge minus the local sum. Bit 1 of the quadrant is north.
  assign charge_x31   = {l_charge, 5'd0} - 21'(l_charge);
  assign l_row_global = l_x[7] ? charge_x31 - 21'(l_row_sum) : 21'(l_row_sum);
  assign l_col_global = l_x[6] ? charge_x31 - 21'(l_col_sum) : 21'(l_col_sum);

  // ---------------------------------------------------------------------------
  // Stage P: root lookup
  // ---------------------------------------------------------------------------

  logic              p_valid;
  logic              p_join;
  logic              p_fragment;
  logic [7:0]        p_x;
  logic [7:0]        p_y;
  logic              p_x_valid;
  logic [4:0]        p_x_id;
  logic              p_y_valid;
  logic [4:0]        p_y_id;
  logic [15:0]       p_charge;
  logic [7:0]        p_count;
  logic [7:0]        p_duration;
  logic [TS_W-1:0]   p_first;
  logic [20:0]       p_row_sum;
  logic [20:0]       p_col_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (!hold) begin
      p_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      p_join     <= l_join;
      p_fragment <= l_fragment;
      p_x        <= l_x;
      p_y        <= l_y;
      p_x_valid  <= l_x_valid;
      p_x_id     <= l_x_id;
      p_y_valid  <= l_y_valid;
      p_y_id     <= l_y_id;
      p_charge   <= l_charge;
      p_count    <= l_count;
      p_duration <= l_duration;
      p_first    <= l_first;
      p_row_sum  <= l_row_global;
      p_col_sum  <= l_col_global;
    end
  end

  logic       p_x_mapped;
  logic [4:0] p_x_root;
  logic       p_y_mapped;
  logic [4:0] p_y_root;

  // An identifier written by stage R is already a root. A parent read in the
  // cycle of a merge is corrected for that merge.
  always_comb begin
    p_x_mapped = p_x_valid;
    p_x_root   = parent[p_x_id];
    p_y_mapped = p_y_valid;
    p_y_root   = parent[p_y_id];

    if (merge && p_x_root == absorbed) begin
      p_x_root = survivor;
    end
    if (merge && p_y_root == absorbed) begin
      p_y_root = survivor;
    end

    if (write_x && r_x == p_x) begin
      p_x_mapped = write_x_valid;
      p_x_root   = write_x_id;
    end else if (write_y && r_y == p_x) begin
      p_x_mapped = write_y_valid;
      p_x_root   = write_y_id;
    end

    if (write_x && r_x == p_y) begin
      p_y_mapped = write_x_valid;
      p_y_root   = write_x_id;
    end else if (write_y && r_y == p_y) begin
      p_y_mapped = write_y_valid;
      p_y_root   = write_y_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R: decision and table update
  // ---------------------------------------------------------------------------

  logic              r_x_mapped;
  logic [4:0]        r_x_root;
  logic              r_y_mapped;
  logic [4:0]        r_y_root;
  logic [15:0]       r_charge;
  logic [7:0]        r_count;
  logic [7:0]        r_duration;
  logic [TS_W-1:0]   r_first;
  logic [20:0]       r_row_sum;
  logic [20:0]       r_col_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (!hold) begin
      r_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      r_join     <= p_join;
      r_fragment <= p_fragment;
      r_x        <= p_x;
      r_y        <= p_y;
      r_x_mapped <= p_x_mapped;
      r_x_root   <= p_x_root;
      r_y_mapped <= p_y_mapped;
      r_y_root   <= p_y_root;
      r_charge   <= p_charge;
      r_count    <= p_count;
      r_duration <= p_duration;
      r_first    <= p_first;
      r_row_sum  <= p_row_sum;
      r_col_sum  <= p_col_sum;
    end
  end

  logic [4:0] free_id;
  logic       free_any;
  logic [7:0] open_x;
  logic [7:0] open_y;
  logic       need_id;
  logic       open_write;
  logic [4:0] open_target;
  logic [7:0] open_value;
  logic       release_cluster;
  logic       sum_request;

  always_comb begin
    free_id = '0;
    for (int i = 31; i >= 0; i--) begin
      if (free[i]) begin
        free_id = 5'(i);
      end
    end
  end

  assign free_any = free != '0;
  assign open_x   = open[r_x_root];
  assign open_y   = open[r_y_root];

  always_comb begin
    write_x         = 1'b0;
    write_x_valid   = 1'b0;
    write_x_id      = r_x_root;
    write_y         = 1'b0;
    write_y_valid   = 1'b0;
    write_y_id      = r_x_root;
    merge           = 1'b0;
    survivor        = r_x_root;
    absorbed        = r_y_root;
    need_id         = 1'b0;
    open_write      = 1'b0;
    open_target     = r_x_root;
    open_value      = open_x - 8'd1;
    release_cluster = 1'b0;
    sum_request     = 1'b0;
    sum_accumulate  = 1'b0;
    sum_from_entry  = 1'b0;
    sum_clear       = 1'b0;
    sum_write       = 1'b0;
    sum_emit        = 1'b0;
    sum_target      = r_x_root;

    if (r_fragment) begin
      // Fragment: add to its cluster, or pass it on when it has none
      sum_request = 1'b1;
      if (r_x_mapped) begin
        write_x         = 1'b1;
        open_write      = 1'b1;
        sum_accumulate  = 1'b1;
        sum_write       = 1'b1;
        sum_emit        = open_x == 8'd1;
        release_cluster = open_x == 8'd1;
      end else begin
        sum_emit = 1'b1;
      end
    end else if (r_join) begin
      // Local join: x is absorbed into y within one quadrant
      if (r_x_mapped && !r_y_mapped) begin
        write_x       = 1'b1;
        write_y       = 1'b1;
        write_y_valid = 1'b1;
      end else if (r_x_mapped && r_x_root == r_y_root) begin
        write_x    = 1'b1;
        open_write = 1'b1;
      end else if (r_x_mapped) begin
        write_x        = 1'b1;
        merge          = 1'b1;
        survivor       = r_y_root;
        absorbed       = r_x_root;
        open_write     = 1'b1;
        open_target    = r_y_root;
        open_value     = open_x + open_y - 8'd1;
        sum_request    = 1'b1;
        sum_accumulate = 1'b1;
        sum_from_entry = 1'b1;
        sum_write      = 1'b1;
        sum_target     = r_y_root;
      end
    end else begin
      // Link across a boundary
      if (!r_x_mapped && !r_y_mapped) begin
        need_id       = 1'b1;
        write_x       = 1'b1;
        write_x_valid = 1'b1;
        write_x_id    = free_id;
        write_y       = 1'b1;
        write_y_valid = 1'b1;
        write_y_id    = free_id;
        open_write    = 1'b1;
        open_target   = free_id;
        open_value    = 8'd2;
        sum_request   = 1'b1;
        sum_clear     = 1'b1;
        sum_write     = 1'b1;
        sum_target    = free_id;
      end else if (r_x_mapped && !r_y_mapped) begin
        write_y       = 1'b1;
        write_y_valid = 1'b1;
        write_y_id    = r_x_root;
        open_write    = 1'b1;
        open_value    = open_x + 8'd1;
      end else if (!r_x_mapped) begin
        write_x       = 1'b1;
        write_x_valid = 1'b1;
        write_x_id    = r_y_root;
        open_write    = 1'b1;
        open_target   = r_y_root;
        open_value    = open_y + 8'd1;
      end else if (r_x_root != r_y_root) begin
        merge          = 1'b1;
        open_write     = 1'b1;
        open_value     = open_x + open_y;
        sum_request    = 1'b1;
        sum_accumulate = 1'b1;
        sum_from_entry = 1'b1;
        sum_write      = 1'b1;
      end
    end

    if (!fire) begin
      write_x         = 1'b0;
      write_y         = 1'b0;
      merge           = 1'b0;
      open_write      = 1'b0;
      release_cluster = 1'b0;
    end
  end

  // The stage waits for the sums pipeline, and for a free identifier when a
  // link needs a new one.
  assign hold = r_valid && ((need_id && !free_any) || (sum_request && sum_hold));
  assign fire = r_valid && !hold;

  assign sum_valid    = r_valid && sum_request && !(need_id && !free_any);
  assign sum_absorbed = absorbed;
  assign sum_charge   = r_charge;
  assign sum_count    = r_count;
  assign sum_first    = r_first;
  assign sum_duration = r_duration;
  assign sum_row_sum  = r_row_sum;
  assign sum_col_sum  = r_col_sum;

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        map_valid[i] <= 1'b0;
      end
    end else begin
      if (write_x) begin
        map_valid[r_x] <= write_x_valid;
      end
      if (write_y) begin
        map_valid[r_y] <= write_y_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_x) begin
      map_id[r_x] <= write_x_id;
    end
    if (write_y) begin
      map_id[r_y] <= write_y_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      for (int i = 0; i < 32; i++) begin
        parent[i] <= 5'(i);
        open[i]   <= '0;
      end
    end else begin
      if (need_id && fire) begin
        free[free_id]   <= 1'b0;
        parent[free_id] <= free_id;
      end

      for (int i = 0; i < 32; i++) begin
        if (merge && parent[i] == absorbed) begin
          parent[i] <= survivor;
        end
        if (release_cluster && parent[i] == r_x_root) begin
          free[i] <= 1'b1;
        end
      end

      if (open_write) begin
        open[open_target] <= open_value;
      end
    end
  end

endmodule
