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

  // Fold engine state
  input  logic [SUMS-1:0]        fold_pending,
  input  logic                   fold_busy,

  // Label table and sums
  output logic [LABEL_W-1:0]     close_root,
  output logic                   close_read,
  output logic                   close_free,
  input  quad_sum_t              read_value,

  // Fragment port
  output logic                   frag_valid,
  input  logic                   frag_ready,
  output logic                   frag_last,
  output logic [63:0]            frag_data
);

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [1:0]                   job_valid;
  logic [1:0]                   job_ready;
  logic [1:0][LABELS-1:0]       job_roots;
  logic [1:0][DROP_W-1:0]       job_drop_count;
  logic [1:0][SUMS-1:0]         job_barrier;
  logic                         job_head;
  logic                         job_tail;
  logic                         job_next_ready;

  logic [LABELS-1:0]            head_roots;
  logic                         head_go;
  logic                         head_folding;
  logic                         buffer_empty;
  logic                         send_fragment;
  logic                         send_done;

  // A class is read once the marker has passed the sum write stage and every
  // fold that was queued by then has landed.
  always_comb begin
    head_roots    = job_roots[job_head];
    head_go       = job_valid[job_head] && job_ready[job_head];
    head_folding  = (fold_pending & job_barrier[job_head]) != '0 || fold_busy;
    close_root    = label_index(lowest_label(head_roots));
    send_fragment = head_go && head_roots != '0 && !head_folding && buffer_empty;
    send_done     = head_go && head_roots == '0 && buffer_empty;
    close_read    = send_fragment;
    close_free    = send_fragment;
    job_done      = send_done;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_valid      <= '0;
      job_ready      <= '0;
      job_head       <= 1'b0;
      job_tail       <= 1'b0;
      job_next_ready <= 1'b0;
    end else begin
      if (job_push) begin
        job_valid[job_tail] <= 1'b1;
        job_tail            <= ~job_tail;
      end
      if (marker_passed) begin
        job_ready[job_next_ready] <= 1'b1;
        job_next_ready            <= ~job_next_ready;
      end
      if (send_done) begin
        job_valid[job_head] <= 1'b0;
        job_ready[job_head] <= 1'b0;
        job_head            <= ~job_head;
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
    if (marker_passed) begin
      job_barrier[job_next_ready] <= fold_pending;
    end
  end

  // ==========================================================================
  // Record buffer and output register
  // ==========================================================================

  logic [1:0][63:0] beat;
  logic [1:0]       beat_last;
  logic [1:0]       beats_left;
  logic             load;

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
      beat[1]      <= {FRAG_TYPE_FRAGMENT, 4'd0, read_value.col_sum, read_value.duration, read_value.count, read_value.charge, close_root};
      beat[0]      <= {13'd0, read_value.row_sum, read_value.first};
      beat_last[1] <= 1'b0;
      beat_last[0] <= 1'b1;
    end else if (send_done) begin
      beat[0]      <= {FRAG_TYPE_SLICE, 46'd0, job_drop_count[job_head]};
      beat_last[0] <= 1'b1;
    end
    if (load && !buffer_empty) begin
      frag_data <= beats_left[1] ? beat[1] : beat[0];
      frag_last <= beats_left[1] ? beat_last[1] : beat_last[0];
    end
  end

endmodule
