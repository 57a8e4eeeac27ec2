// ============================================================================
// quad_closure.sv : closure engine and fragment output
// ============================================================================

module quad_closure
  import cct_pkg::*;
  import quad_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,

  // Closing sets captured at each marker
  input  logic                   job_push,
  input  logic [LABELS-1:0]      job_mask,
  input  logic [DROP_W-1:0]      job_drops,
  input  logic                   marker_passed,
  output logic                   job_done,

  // Label table and sums
  output logic [INDEX_W-1:0]     close_root,
  input  logic [LABELS-1:0]      close_members,
  output logic                   close_free,
  output logic [LABELS-1:0]      close_entry,
  output logic                   close_read,
  input  logic                   close_granted,
  input  quad_sum_t              close_value,

  // Fragment port
  output logic                   frag_valid,
  input  logic                   frag_ready,
  output logic                   frag_last,
  output logic [FRAG_W-1:0]      frag_data
);

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [JOB_DEPTH-1:0]              job_valid;
  logic [JOB_DEPTH-1:0]              job_ready;
  logic [JOB_DEPTH-1:0][LABELS-1:0]  job_roots;
  logic [JOB_DEPTH-1:0][DROP_W-1:0]  job_drop_count;
  logic [JOB_INDEX_W-1:0]            job_head;
  logic [JOB_INDEX_W-1:0]            job_tail;
  logic [JOB_INDEX_W-1:0]            job_next_ready;

  logic [LABELS-1:0] head_roots;
  logic              head_go;
  logic              buffer_empty;

  assign head_roots = job_roots[job_head];
  assign head_go    = job_valid[job_head] && job_ready[job_head];

  // The closing root is registered, so the label table's member match
  // starts from a flop. It is one cycle behind the head job, and a cycle
  // that changes the jobs holds off the next class until it has caught up.
  logic root_settled;
  logic root_left;

  // ==========================================================================
  // Class sums
  // ==========================================================================

  // Absorbed roots are folded into their survivor before the marker passes,
  // so a closing class's sums are its root's entry alone. The entry is read
  // through the fold's port once the sum table grants it.
  logic      gathering;
  logic      issue;
  logic      send_fragment;
  logic      send_done;
  quad_sum_t total;

  always_comb begin
    close_read    = head_go && root_settled && root_left && !gathering;
    issue         = close_granted;
    send_fragment = gathering && buffer_empty;
    send_done     = head_go && head_roots == '0 && !gathering && buffer_empty;
    close_free    = send_fragment;
    job_done      = send_done;
    close_entry   = label_onehot(close_root);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      close_root   <= '0;
      root_left    <= 1'b0;
      root_settled <= 1'b0;
      gathering    <= 1'b0;
    end else begin
      close_root   <= label_index(lowest_label(head_roots));
      root_left    <= head_roots != '0;
      root_settled <= !(job_push || send_fragment || send_done);
      if (issue) begin
        gathering <= 1'b1;
      end
      if (send_fragment) begin
        gathering <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      total <= close_value;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_valid      <= '0;
      job_ready      <= '0;
      job_head       <= '0;
      job_tail       <= '0;
      job_next_ready <= '0;
    end else begin
      if (job_push) begin
        job_valid[job_tail] <= 1'b1;
        job_tail            <= job_tail + 1'b1;
      end
      if (marker_passed) begin
        job_ready[job_next_ready] <= 1'b1;
        job_next_ready            <= job_next_ready + 1'b1;
      end
      if (send_done) begin
        job_valid[job_head] <= 1'b0;
        job_ready[job_head] <= 1'b0;
        job_head            <= job_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (job_push) begin
      job_roots[job_tail]      <= job_mask;
      job_drop_count[job_tail] <= job_drops;
    end
    if (send_fragment) begin
      job_roots[job_head] <= head_roots & ~lowest_label(head_roots);
    end
  end

  // ==========================================================================
  // Record buffer and output register
  // ==========================================================================

  logic [1:0][FRAG_W-1:0] beat;
  logic [FRAG_W-1:0]      fragment_head;
  logic [FRAG_W-1:0]      fragment_tail;
  logic [FRAG_W-1:0]      slice_done;
  logic [1:0]             beats_left;
  logic                   load;

  always_comb begin
    fragment_head = '0;
    fragment_head[FRAG_LABEL_LSB +: LABEL_W]       = close_root;
    fragment_head[FRAG_CHARGE_LSB +: CHARGE_W]     = total.charge;
    fragment_head[FRAG_COUNT_LSB +: COUNT_W]       = total.count;
    fragment_head[FRAG_DURATION_LSB +: DURATION_W] = total.duration;
    fragment_head[FRAG_COL_MIN_LSB +: 4]           = total.col_min;
    fragment_head[FRAG_COL_MAX_LSB +: 4]           = total.col_max;
    fragment_head[FRAG_TYPE_LSB +: 2]              = FRAG_TYPE_FRAGMENT;

    fragment_tail = '0;
    fragment_tail[FRAG_FIRST_LSB +: TS_W]          = total.first;
    fragment_tail[FRAG_ROW_MIN_LSB +: 4]           = total.row_min;
    fragment_tail[FRAG_ROW_MAX_LSB +: 4]           = total.row_max;

    slice_done = '0;
    slice_done[DROP_W-1:0]                         = job_drop_count[job_head];
    slice_done[FRAG_TYPE_LSB +: 2]                 = FRAG_TYPE_SLICE;
  end

  assign buffer_empty = beats_left == 2'd0;
  assign load         = frag_ready || !frag_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      frag_valid <= 1'b0;
    end else begin
      if (send_fragment) begin
        beats_left <= 2'd2;
      end else if (send_done) begin
        beats_left <= 2'd1;
      end else if (load && !buffer_empty) begin
        beats_left <= beats_left - 2'd1;
      end
      if (load) begin
        frag_valid <= !buffer_empty;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_fragment) begin
      beat[1] <= fragment_head;
      beat[0] <= fragment_tail;
    end else if (send_done) begin
      beat[0] <= slice_done;
    end
    if (load && !buffer_empty) begin
      frag_data <= beats_left[1] ? beat[1] : beat[0];
      frag_last <= !beats_left[1];
    end
  end

endmodule
