// ============================================================================
// cct_merge_sums.sv : cluster sums per identifier and cluster output
// ============================================================================

module cct_merge_sums
  import cct_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Sum operations
  input  logic              sum_valid,
  input  logic              sum_load,
  input  logic              sum_join,
  input  logic              sum_fresh,
  input  logic              sum_emit,
  input  logic              sum_owned,
  input  logic [3:0]        sum_target,
  output logic              sum_hold,
  input  logic              allocate,
  input  logic [3:0]        allocate_id,
  output logic              release_valid,
  output logic [3:0]        release_id,

  // Fragment in global coordinates
  input  logic [15:0]       frag_charge,
  input  logic [7:0]        frag_count,
  input  logic [7:0]        frag_duration,
  input  logic [TS_W-1:0]   frag_first,
  input  logic [20:0]       frag_row_sum,
  input  logic [20:0]       frag_col_sum,

  // Clusters
  output logic              cl_valid,
  input  logic              cl_ready,
  output logic [15:0]       cl_charge,
  output logic [7:0]        cl_count,
  output logic [TS_W-1:0]   cl_first,
  output logic [7:0]        cl_duration,
  output logic [20:0]       cl_row_sum,
  output logic [20:0]       cl_col_sum
);

  // ---------------------------------------------------------------------------
  // Sums table
  // ---------------------------------------------------------------------------

  // A newly allocated identifier reads as empty until its first write.
  logic [15:0]     table_charge   [16];
  logic [7:0]      table_count    [16];
  logic [TS_W-1:0] table_first    [16];
  logic [7:0]      table_duration [16];
  logic [20:0]     table_row_sum  [16];
  logic [20:0]     table_col_sum  [16];
  logic [15:0]     empty;

  logic            write;
  logic [3:0]      write_target;
  logic [15:0]     result_charge;
  logic [7:0]      result_count;
  logic [TS_W-1:0] result_first;
  logic [7:0]      result_duration;
  logic [20:0]     result_row_sum;
  logic [20:0]     result_col_sum;
  logic            result_valid;
  logic            result_load;
  logic            result_emit;
  logic            result_owned;
  logic            result_single;
  logic            result_large;
  logic [7:0]      result_gap;
  logic [7:0]      result_early;
  logic [7:0]      result_late;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_target == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0]     stored_charge;
    logic [7:0]      stored_count;
    logic [TS_W-1:0] stored_first;
    logic [7:0]      stored_duration;
    logic [20:0]     stored_row_sum;
    logic [20:0]     stored_col_sum;

    always_ff @(posedge entry_clk) begin
      stored_charge   <= result_charge;
      stored_count    <= result_count;
      stored_first    <= result_first;
      stored_duration <= result_duration;
      stored_row_sum  <= result_row_sum;
      stored_col_sum  <= result_col_sum;
    end

    assign table_charge[i]   = stored_charge;
    assign table_count[i]    = stored_count;
    assign table_first[i]    = stored_first;
    assign table_duration[i] = stored_duration;
    assign table_row_sum[i]  = stored_row_sum;
    assign table_col_sum[i]  = stored_col_sum;
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic            accept;
  logic            stall;
  logic            hazard;
  logic            target_empty;
  logic [15:0]     a_charge;
  logic [7:0]      a_count;
  logic [TS_W-1:0] a_first;
  logic [7:0]      a_duration;
  logic [20:0]     a_row_sum;
  logic [20:0]     a_col_sum;
  logic [15:0]     b_charge;
  logic [7:0]      b_count;
  logic [TS_W-1:0] b_first;
  logic [7:0]      b_duration;
  logic [20:0]     b_row_sum;
  logic [20:0]     b_col_sum;

  assign target_empty = sum_fresh || empty[sum_target];

  always_comb begin
    a_charge   = target_empty ? '0 : table_charge[sum_target];
    a_count    = target_empty ? '0 : table_count[sum_target];
    a_first    = table_first[sum_target];
    a_duration = table_duration[sum_target];
    a_row_sum  = target_empty ? '0 : table_row_sum[sum_target];
    a_col_sum  = target_empty ? '0 : table_col_sum[sum_target];

    // Two identifiers are joined in two passes over the one read port. The
    // first loads the absorbed entry into the result stage, and the second
    // adds the result stage to the surviving entry.
    if (sum_join) begin
      b_charge   = result_charge;
      b_count    = result_count;
      b_first    = result_first;
      b_duration = result_early;
      b_row_sum  = result_row_sum;
      b_col_sum  = result_col_sum;
    end else if (sum_load) begin
      b_charge   = '0;
      b_count    = '0;
      b_first    = frag_first;
      b_duration = frag_duration;
      b_row_sum  = '0;
      b_col_sum  = '0;
    end else begin
      b_charge   = frag_charge;
      b_count    = frag_count;
      b_first    = frag_first;
      b_duration = frag_duration;
      b_row_sum  = frag_row_sum;
      b_col_sum  = frag_col_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Sums and first-time difference
  // ---------------------------------------------------------------------------

  logic [16:0]     charge_total;
  logic [8:0]      count_total;
  logic [21:0]     row_total;
  logic [21:0]     col_total;
  logic            a_none;
  logic            b_none;
  logic [TS_W-1:0] forward;
  logic [TS_W-2:0] backward;
  logic            b_later;
  logic            gap_large;
  logic [7:0]      gap;
  logic [TS_W-1:0] early_first;
  logic [7:0]      early_duration;
  logic [7:0]      late_duration;

  always_comb begin
    charge_total = 17'(a_charge) + 17'(b_charge);
    count_total  = 9'(a_count) + 9'(b_count);
    row_total    = 22'(a_row_sum) + 22'(b_row_sum);
    col_total    = 22'(a_col_sum) + 22'(b_col_sum);

    // Serial comparison of the first times. The gap is kept exactly up to
    // 255 ticks and flagged beyond, where the duration saturates anyway.
    a_none    = a_count == 8'd0;
    b_none    = b_count == 8'd0;
    forward   = b_first - a_first;
    backward  = a_first[TS_W-2:0] - b_first[TS_W-2:0];
    b_later   = !forward[TS_W-1];
    gap_large = b_later ? forward[TS_W-2:8] != '0 : backward[TS_W-2:8] != '0;
    gap       = b_later ? forward[7:0] : backward[7:0];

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
    result_charge  <= charge_total[16] ? 16'hffff : charge_total[15:0];
    result_count   <= count_total[8] ? 8'hff : count_total[7:0];
    result_row_sum <= row_total[21] ? 21'h1fffff : row_total[20:0];
    result_col_sum <= col_total[21] ? 21'h1fffff : col_total[20:0];
    result_first   <= early_first;
    result_single  <= a_none || b_none;
    result_large   <= gap_large;
    result_gap     <= gap;
    result_early   <= early_duration;
    result_late    <= late_duration;
  end

  logic [8:0] span;
  logic [7:0] span_limited;

  always_comb begin
    span            = 9'(result_gap) + 9'(result_late);
    span_limited    = (result_large || span[8]) ? 8'hff : span[7:0];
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
  assign cl_row_sum    = result_row_sum;
  assign cl_col_sum    = result_col_sum;

  assign release_valid = cl_valid && cl_ready && result_owned;
  assign release_id    = write_target;

endmodule
