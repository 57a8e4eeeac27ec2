// ============================================================================
// cct_merge_sums.sv : cluster sums per identifier and cluster output
// ============================================================================

module cct_merge_sums
  import cct_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Sum operations
  input  logic              sum_valid,
  input  logic              sum_accumulate,
  input  logic              sum_from_entry,
  input  logic              sum_clear,
  input  logic              sum_write,
  input  logic              sum_emit,
  input  logic [4:0]        sum_target,
  input  logic [4:0]        sum_absorbed,
  input  logic [15:0]       sum_charge,
  input  logic [7:0]        sum_count,
  input  logic [TS_W-1:0]   sum_first,
  input  logic [7:0]        sum_duration,
  input  logic [20:0]       sum_row_sum,
  input  logic [20:0]       sum_col_sum,
  output logic              sum_hold,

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

  // An entry with a hit count of 0 is empty. Every fragment has a hit, so a
  // cleared entry stays empty until its first fragment is added.
  logic [15:0]     table_charge   [32];
  logic [7:0]      table_count    [32];
  logic [TS_W-1:0] table_first    [32];
  logic [7:0]      table_duration [32];
  logic [20:0]     table_row_sum  [32];
  logic [20:0]     table_col_sum  [32];

  logic            stall;
  logic            hazard;

  // ---------------------------------------------------------------------------
  // Stage 1: operand read
  // ---------------------------------------------------------------------------

  logic              s1_valid;
  logic              s1_accumulate;
  logic              s1_from_entry;
  logic              s1_clear;
  logic              s1_write;
  logic              s1_emit;
  logic [4:0]        s1_target;
  logic [4:0]        s1_absorbed;
  logic [15:0]       s1_charge;
  logic [7:0]        s1_count;
  logic [TS_W-1:0]   s1_first;
  logic [7:0]        s1_duration;
  logic [20:0]       s1_row_sum;
  logic [20:0]       s1_col_sum;

  assign sum_hold = stall || hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!sum_hold) begin
      s1_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!sum_hold) begin
      s1_accumulate <= sum_accumulate;
      s1_from_entry <= sum_from_entry;
      s1_clear      <= sum_clear;
      s1_write      <= sum_write;
      s1_emit       <= sum_emit;
      s1_target     <= sum_target;
      s1_absorbed   <= sum_absorbed;
      s1_charge     <= sum_charge;
      s1_count      <= sum_count;
      s1_first      <= sum_first;
      s1_duration   <= sum_duration;
      s1_row_sum    <= sum_row_sum;
      s1_col_sum    <= sum_col_sum;
    end
  end

  logic [15:0]     t_charge;
  logic [7:0]      t_count;
  logic [TS_W-1:0] t_first;
  logic [7:0]      t_duration;
  logic [20:0]     t_row_sum;
  logic [20:0]     t_col_sum;
  logic [15:0]     x_charge;
  logic [7:0]      x_count;
  logic [TS_W-1:0] x_first;
  logic [7:0]      x_duration;
  logic [20:0]     x_row_sum;
  logic [20:0]     x_col_sum;

  always_comb begin
    t_charge   = '0;
    t_count    = '0;
    t_first    = '0;
    t_duration = '0;
    t_row_sum  = '0;
    t_col_sum  = '0;
    if (s1_accumulate) begin
      t_charge   = table_charge[s1_target];
      t_count    = table_count[s1_target];
      t_first    = table_first[s1_target];
      t_duration = table_duration[s1_target];
      t_row_sum  = table_row_sum[s1_target];
      t_col_sum  = table_col_sum[s1_target];
    end

    x_charge   = s1_charge;
    x_count    = s1_count;
    x_first    = s1_first;
    x_duration = s1_duration;
    x_row_sum  = s1_row_sum;
    x_col_sum  = s1_col_sum;
    if (s1_from_entry) begin
      x_charge   = table_charge[s1_absorbed];
      x_count    = table_count[s1_absorbed];
      x_first    = table_first[s1_absorbed];
      x_duration = table_duration[s1_absorbed];
      x_row_sum  = table_row_sum[s1_absorbed];
      x_col_sum  = table_col_sum[s1_absorbed];
    end else if (s1_clear) begin
      x_charge   = '0;
      x_count    = '0;
      x_first    = '0;
      x_duration = '0;
      x_row_sum  = '0;
      x_col_sum  = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sums and first-time difference
  // ---------------------------------------------------------------------------

  logic              s2_valid;
  logic              s2_write;
  logic              s2_emit;
  logic [4:0]        s2_target;
  logic [15:0]       s2_t_charge;
  logic [7:0]        s2_t_count;
  logic [TS_W-1:0]   s2_t_first;
  logic [7:0]        s2_t_duration;
  logic [20:0]       s2_t_row_sum;
  logic [20:0]       s2_t_col_sum;
  logic [15:0]       s2_x_charge;
  logic [7:0]        s2_x_count;
  logic [TS_W-1:0]   s2_x_first;
  logic [7:0]        s2_x_duration;
  logic [20:0]       s2_x_row_sum;
  logic [20:0]       s2_x_col_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid && !hazard;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_write      <= s1_write;
      s2_emit       <= s1_emit;
      s2_target     <= s1_target;
      s2_t_charge   <= t_charge;
      s2_t_count    <= t_count;
      s2_t_first    <= t_first;
      s2_t_duration <= t_duration;
      s2_t_row_sum  <= t_row_sum;
      s2_t_col_sum  <= t_col_sum;
      s2_x_charge   <= x_charge;
      s2_x_count    <= x_count;
      s2_x_first    <= x_first;
      s2_x_duration <= x_duration;
      s2_x_row_sum  <= x_row_sum;
      s2_x_col_sum  <= x_col_sum;
    end
  end

  logic [16:0]     charge_total;
  logic [8:0]      count_total;
  logic [21:0]     row_total;
  logic [21:0]     col_total;
  logic [TS_W-1:0] difference;
  logic            x_later;
  logic            gap_large;
  logic [7:0]      gap;

  always_comb begin
    charge_total = 17'(s2_t_charge) + 17'(s2_x_charge);
    count_total  = 9'(s2_t_count) + 9'(s2_x_count);
    row_total    = 22'(s2_t_row_sum) + 22'(s2_x_row_sum);
    col_total    = 22'(s2_t_col_sum) + 22'(s2_x_col_sum);

    // Serial comparison of the first times. The gap is kept exactly up to
    // 255 ticks and flagged beyond, where the duration saturates anyway.
    difference = s2_x_first - s2_t_first;
    x_later    = !difference[TS_W-1];
    if (x_later) begin
      gap_large = difference[TS_W-2:8] != '0;
      gap       = difference[7:0];
    end else begin
      gap_large = difference[TS_W-2:8] != '1 || difference[7:0] == 8'd0;
      gap       = 8'd0 - difference[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: duration, table write and output
  // ---------------------------------------------------------------------------

  logic              s3_valid;
  logic              s3_write;
  logic              s3_emit;
  logic [4:0]        s3_target;
  logic [15:0]       s3_charge;
  logic [7:0]        s3_count;
  logic [20:0]       s3_row_sum;
  logic [20:0]       s3_col_sum;
  logic [TS_W-1:0]   s3_t_first;
  logic [TS_W-1:0]   s3_x_first;
  logic [7:0]        s3_t_duration;
  logic [7:0]        s3_x_duration;
  logic              s3_t_empty;
  logic              s3_x_empty;
  logic              s3_x_later;
  logic              s3_gap_large;
  logic [7:0]        s3_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_write      <= s2_write;
      s3_emit       <= s2_emit;
      s3_target     <= s2_target;
      s3_charge     <= charge_total[16] ? 16'hffff : charge_total[15:0];
      s3_count      <= count_total[8] ? 8'hff : count_total[7:0];
      s3_row_sum    <= row_total[21] ? 21'h1fffff : row_total[20:0];
      s3_col_sum    <= col_total[21] ? 21'h1fffff : col_total[20:0];
      s3_t_first    <= s2_t_first;
      s3_x_first    <= s2_x_first;
      s3_t_duration <= s2_t_duration;
      s3_x_duration <= s2_x_duration;
      s3_t_empty    <= s2_t_count == 8'd0;
      s3_x_empty    <= s2_x_count == 8'd0;
      s3_x_later    <= x_later;
      s3_gap_large  <= gap_large;
      s3_gap        <= gap;
    end
  end

  logic [TS_W-1:0] result_first;
  logic [7:0]      result_duration;
  logic [8:0]      span;
  logic [7:0]      span_limited;
  logic [7:0]      earlier_duration;
  logic [7:0]      later_duration;

  always_comb begin
    later_duration   = s3_x_later ? s3_x_duration : s3_t_duration;
    earlier_duration = s3_x_later ? s3_t_duration : s3_x_duration;
    span             = 9'(s3_gap) + 9'(later_duration);
    span_limited     = (s3_gap_large || span[8]) ? 8'hff : span[7:0];

    if (s3_t_empty) begin
      result_first    = s3_x_first;
      result_duration = s3_x_duration;
    end else if (s3_x_empty) begin
      result_first    = s3_t_first;
      result_duration = s3_t_duration;
    end else begin
      result_first    = s3_x_later ? s3_t_first : s3_x_first;
      result_duration = (earlier_duration > span_limited) ? earlier_duration : span_limited;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_write && !stall) begin
      table_charge[s3_target]   <= s3_charge;
      table_count[s3_target]    <= s3_count;
      table_first[s3_target]    <= result_first;
      table_duration[s3_target] <= result_duration;
      table_row_sum[s3_target]  <= s3_row_sum;
      table_col_sum[s3_target]  <= s3_col_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Hazards
  // ---------------------------------------------------------------------------

  // Stage 1 waits while a later stage still has to write an entry it reads.
  logic s1_reads_s2;
  logic s1_reads_s3;

  assign s1_reads_s2 = s2_valid && s2_write
                    && ((s1_accumulate && s1_target == s2_target)
                     || (s1_from_entry && s1_absorbed == s2_target));
  assign s1_reads_s3 = s3_valid && s3_write
                    && ((s1_accumulate && s1_target == s3_target)
                     || (s1_from_entry && s1_absorbed == s3_target));
  assign hazard      = s1_valid && (s1_reads_s2 || s1_reads_s3);

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic [15:0]     out_charge   [2];
  logic [7:0]      out_count    [2];
  logic [TS_W-1:0] out_first    [2];
  logic [7:0]      out_duration [2];
  logic [20:0]     out_row_sum  [2];
  logic [20:0]     out_col_sum  [2];
  logic [1:0]      out_used;
  logic            out_write;
  logic            out_read;
  logic            push;
  logic            pop;

  assign stall = s3_valid && s3_emit && out_used == 2'd2;
  assign push  = s3_valid && s3_emit && !stall;
  assign pop   = cl_valid && cl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_used  <= '0;
      out_write <= 1'b0;
      out_read  <= 1'b0;
    end else begin
      out_used <= out_used + 2'(push) - 2'(pop);
      if (push) begin
        out_write <= !out_write;
      end
      if (pop) begin
        out_read <= !out_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_charge[out_write]   <= s3_charge;
      out_count[out_write]    <= s3_count;
      out_first[out_write]    <= result_first;
      out_duration[out_write] <= result_duration;
      out_row_sum[out_write]  <= s3_row_sum;
      out_col_sum[out_write]  <= s3_col_sum;
    end
  end

  assign cl_valid    = out_used != 2'd0;
  assign cl_charge   = out_charge[out_read];
  assign cl_count    = out_count[out_read];
  assign cl_first    = out_first[out_read];
  assign cl_duration = out_duration[out_read];
  assign cl_row_sum  = out_row_sum[out_read];
  assign cl_col_sum  = out_col_sum[out_read];

endmodule
