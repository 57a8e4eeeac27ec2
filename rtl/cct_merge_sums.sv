// ============================================================================
// cct_merge_sums.sv : cluster totals and box per identifier
// ============================================================================

module cct_merge_sums
  import cct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Sum operations
  input  logic                  sum_valid,
  input  logic                  sum_load,
  input  logic                  sum_join,
  input  logic                  sum_fresh,
  input  logic                  sum_emit,
  input  logic                  sum_owned,
  input  logic [3:0]            sum_target,
  output logic                  sum_hold,
  input  logic                  allocate,
  input  logic [3:0]            allocate_id,
  output logic                  release_valid,
  output logic [3:0]            release_id,

  // Fragment in global coordinates
  input  logic [CHARGE_W-1:0]   frag_charge,
  input  logic [COUNT_W-1:0]    frag_count,
  input  logic [DURATION_W-1:0] frag_duration,
  input  logic [TS_W-1:0]       frag_first,
  input  logic [4:0]            frag_row_min,
  input  logic [4:0]            frag_row_max,
  input  logic [4:0]            frag_col_min,
  input  logic [4:0]            frag_col_max,

  // Clusters
  output logic                  cl_valid,
  input  logic                  cl_ready,
  output logic [CHARGE_W-1:0]   cl_charge,
  output logic [COUNT_W-1:0]    cl_count,
  output logic [TS_W-1:0]       cl_first,
  output logic [DURATION_W-1:0] cl_duration,
  output logic [4:0]            cl_row_min,
  output logic [4:0]            cl_row_max,
  output logic [4:0]            cl_col_min,
  output logic [4:0]            cl_col_max
);

  // ---------------------------------------------------------------------------
  // Identifier table
  // ---------------------------------------------------------------------------

  // An entry holds {charge, count, first time, duration, box}, the box as
  // row minimum, row maximum, column minimum and column maximum. A newly
  // allocated identifier reads as empty until its first write.
  localparam int BOX_W   = 20;
  localparam int ENTRY_W = CHARGE_W + COUNT_W + TS_W + DURATION_W + BOX_W;

  // An empty side of a fold is this box, which leaves the other side's box
  // as it is.
  localparam logic [BOX_W-1:0] NO_BOX = {5'd31, 5'd0, 5'd31, 5'd0};

  logic [ENTRY_W-1:0]    entry [16];
  logic [15:0]           empty;

  logic                  write;
  logic [3:0]            write_target;
  logic [CHARGE_W-1:0]   result_charge;
  logic [COUNT_W-1:0]    result_count;
  logic [TS_W-1:0]       result_first;
  logic [DURATION_W-1:0] result_duration;
  logic [BOX_W-1:0]      result_box;
  logic                  result_valid;
  logic                  result_load;
  logic                  result_emit;
  logic                  result_owned;
  logic                  result_single;
  logic                  result_large;
  logic [DURATION_W-1:0] result_gap;
  logic [DURATION_W-1:0] result_early;
  logic [DURATION_W-1:0] result_late;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_target == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {result_charge, result_count, result_first, result_duration, result_box};
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic                  accept;
  logic                  stall;
  logic                  hazard;
  logic                  target_empty;
  logic [CHARGE_W-1:0]   a_charge;
  logic [COUNT_W-1:0]    a_count;
  logic [TS_W-1:0]       a_first;
  logic [DURATION_W-1:0] a_duration;
  logic [BOX_W-1:0]      a_box;
  logic [CHARGE_W-1:0]   b_charge;
  logic [COUNT_W-1:0]    b_count;
  logic [TS_W-1:0]       b_first;
  logic [DURATION_W-1:0] b_duration;
  logic [BOX_W-1:0]      b_box;

  assign target_empty = sum_fresh || empty[sum_target];

  always_comb begin
    {a_charge, a_count, a_first, a_duration, a_box} = entry[sum_target];
    if (target_empty) begin
      a_charge = '0;
      a_count  = '0;
      a_box    = NO_BOX;
    end

    // Two identifiers are joined in two passes over the one read port. The
    // first loads the absorbed entry into the result stage, and the second
    // adds the result stage to the surviving entry.
    if (sum_join) begin
      b_charge   = result_charge;
      b_count    = result_count;
      b_first    = result_first;
      b_duration = result_early;
      b_box      = result_box;
    end else if (sum_load) begin
      b_charge   = '0;
      b_count    = '0;
      b_first    = frag_first;
      b_duration = frag_duration;
      b_box      = NO_BOX;
    end else begin
      b_charge   = frag_charge;
      b_count    = frag_count;
      b_first    = frag_first;
      b_duration = frag_duration;
      b_box      = {frag_row_min, frag_row_max, frag_col_min, frag_col_max};
    end
  end

  // ---------------------------------------------------------------------------
  // Totals, box and first-time difference
  // ---------------------------------------------------------------------------

  logic [CHARGE_W:0]     charge_total;
  logic [COUNT_W:0]      count_total;
  logic [BOX_W-1:0]      box_total;
  logic                  a_none;
  logic                  b_none;
  logic [TS_W-1:0]       forward;
  logic [TS_W-2:0]       backward;
  logic                  b_later;
  logic                  gap_large;
  logic [DURATION_W-1:0] gap;
  logic [TS_W-1:0]       early_first;
  logic [DURATION_W-1:0] early_duration;
  logic [DURATION_W-1:0] late_duration;

  // Minimum of minima and maximum of maxima, field by field
  function automatic logic [BOX_W-1:0] join_box(input logic [BOX_W-1:0] a, input logic [BOX_W-1:0] b);
    logic [BOX_W-1:0] box;
    for (int f = 0; f < 4; f++) begin
      if (f[0] == 1'b1) begin
        box[5*f +: 5] = (a[5*f +: 5] < b[5*f +: 5]) ? a[5*f +: 5] : b[5*f +: 5];
      end else begin
        box[5*f +: 5] = (a[5*f +: 5] > b[5*f +: 5]) ? a[5*f +: 5] : b[5*f +: 5];
      end
    end
    return box;
  endfunction

  always_comb begin
    charge_total = (CHARGE_W+1)'(a_charge) + (CHARGE_W+1)'(b_charge);
    count_total  = (COUNT_W+1)'(a_count) + (COUNT_W+1)'(b_count);
    box_total    = join_box(a_box, b_box);

    // Serial comparison of the first times. The gap is kept exactly up to
    // 31 ticks and flagged beyond, where the duration saturates anyway.
    a_none    = a_count == '0;
    b_none    = b_count == '0;
    forward   = b_first - a_first;
    backward  = a_first[TS_W-2:0] - b_first[TS_W-2:0];
    b_later   = !forward[TS_W-1];
    gap_large = b_later ? forward[TS_W-2:DURATION_W] != '0 : backward[TS_W-2:DURATION_W] != '0;
    gap       = b_later ? forward[DURATION_W-1:0] : backward[DURATION_W-1:0];

    // An empty side leaves the other side's time and duration as they are.
    if (a_none) begin
      early_first    = b_first;
      early_duration = b_duration;
    end else if (b_none || b_later) begin
      early_first    = a_first;
      early_duration = a_duration;
    end else begin
      early_first    = b_first;
      early_duration = b_duration;
    end
    late_duration = b_later ? b_duration : a_duration;
  end

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------

  assign stall  = result_valid && result_emit && !cl_ready;
  assign accept = sum_valid && !sum_hold;

  // An operation waits while the result stage still has to write an entry
  // that it reads.
  assign hazard   = write && write_target == sum_target;
  assign sum_hold = stall || hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!stall) begin
      result_valid <= accept;
    end
  end

  logic result_clk;

  cct_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_load    <= sum_load;
    result_emit    <= sum_emit;
    result_owned   <= sum_owned;
    write_target   <= sum_target;
    result_charge  <= charge_total[CHARGE_W] ? '1 : charge_total[CHARGE_W-1:0];
    result_count   <= count_total[COUNT_W] ? '1 : count_total[COUNT_W-1:0];
    result_box     <= box_total;
    result_first   <= early_first;
    result_single  <= a_none || b_none;
    result_large   <= gap_large;
    result_gap     <= gap;
    result_early   <= early_duration;
    result_late    <= late_duration;
  end

  logic [DURATION_W:0]   span;
  logic [DURATION_W-1:0] span_limited;

  always_comb begin
    span            = (DURATION_W+1)'(result_gap) + (DURATION_W+1)'(result_late);
    span_limited    = (result_large || span[DURATION_W]) ? '1 : span[DURATION_W-1:0];
    result_duration = result_early;
    if (!result_single && span_limited > result_early) begin
      result_duration = span_limited;
    end
  end

  assign write = result_valid && !result_emit && !result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= '0;
    end else begin
      if (write) begin
        empty[write_target] <= 1'b0;
      end
      if (allocate) begin
        empty[allocate_id] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster output
  // ---------------------------------------------------------------------------

  assign cl_valid      = result_valid && result_emit;
  assign cl_charge     = result_charge;
  assign cl_count      = result_count;
  assign cl_first      = result_first;
  assign cl_duration   = result_duration;
  assign cl_row_min    = result_box[15 +: 5];
  assign cl_row_max    = result_box[10 +: 5];
  assign cl_col_min    = result_box[5 +: 5];
  assign cl_col_max    = result_box[0 +: 5];

  assign release_valid = cl_valid && cl_ready && result_owned;
  assign release_id    = write_target;

endmodule
