// ============================================================================
// cct_divider.sv : pipelined restoring divider for the centroid
// ============================================================================

module cct_divider #(
  parameter int SIDE_W = 52
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [20:0]       in_row_sum,
  input  logic [20:0]       in_col_sum,
  input  logic [15:0]       in_charge,
  input  logic [SIDE_W-1:0] in_side,

  output logic              out_valid,
  output logic [5:0]        out_row,
  output logic [5:0]        out_col,
  output logic [SIDE_W-1:0] out_side
);

  // Each stage settles two quotient bits, most significant first. The
  // dividend is 2 x sum, and while it stays below 64 x charge the remainder
  // after the step for bit k is below charge x 2^k, so it needs 16 + k bits.
  // A larger dividend only arises from saturated sums and gives 63.
  localparam int STAGES = 3;

  logic              stage_valid        [STAGES+1];
  logic [21:0]       stage_row          [STAGES];
  logic [21:0]       stage_col          [STAGES];
  logic [15:0]       stage_divisor      [STAGES];
  logic [5:0]        stage_row_bits     [STAGES+1];
  logic [5:0]        stage_col_bits     [STAGES+1];
  logic              stage_row_overflow [STAGES+1];
  logic              stage_col_overflow [STAGES+1];
  logic              stage_zero         [STAGES+1];
  logic [SIDE_W-1:0] stage_side         [STAGES+1];

  assign stage_valid[0]        = in_valid;
  assign stage_row[0]          = {in_row_sum, 1'b0};
  assign stage_col[0]          = {in_col_sum, 1'b0};
  assign stage_divisor[0]      = in_charge;
  assign stage_row_bits[0]     = '0;
  assign stage_col_bits[0]     = '0;
  assign stage_row_overflow[0] = {in_row_sum, 1'b0} >= {in_charge, 6'd0};
  assign stage_col_overflow[0] = {in_col_sum, 1'b0} >= {in_charge, 6'd0};
  assign stage_zero[0]         = in_charge == 16'd0;
  assign stage_side[0]         = in_side;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam int K = 5 - 2 * i;

    // First step, quotient bit K
    logic [16+K:0] row_in;
    logic [16+K:0] col_in;
    logic [15+K:0] shifted_high;
    logic [17+K:0] row_trial_high;
    logic [17+K:0] col_trial_high;
    logic          row_bit_high;
    logic          col_bit_high;
    logic [15+K:0] row_middle;
    logic [15+K:0] col_middle;

    assign row_in         = stage_row[i][16+K:0];
    assign col_in         = stage_col[i][16+K:0];
    assign shifted_high   = (16+K)'(stage_divisor[i]) << K;
    assign row_trial_high = (18+K)'(row_in) - (18+K)'(shifted_high);
    assign col_trial_high = (18+K)'(col_in) - (18+K)'(shifted_high);
    assign row_bit_high   = !row_trial_high[17+K];
    assign col_bit_high   = !col_trial_high[17+K];
    assign row_middle     = row_bit_high ? row_trial_high[15+K:0] : row_in[15+K:0];
    assign col_middle     = col_bit_high ? col_trial_high[15+K:0] : col_in[15+K:0];

    // Second step, quotient bit K - 1
    logic [14+K:0] shifted_low;
    logic [16+K:0] row_trial_low;
    logic [16+K:0] col_trial_low;
    logic          row_bit_low;
    logic          col_bit_low;

    assign shifted_low   = (15+K)'(stage_divisor[i]) << (K - 1);
    assign row_trial_low = (17+K)'(row_middle) - (17+K)'(shifted_low);
    assign col_trial_low = (17+K)'(col_middle) - (17+K)'(shifted_low);
    assign row_bit_low   = !row_trial_low[16+K];
    assign col_bit_low   = !col_trial_low[16+K];

    // Stage register
    logic              valid;
    logic [6-K:0]      row_bits;
    logic [6-K:0]      col_bits;
    logic [5:0]        row_upper;
    logic [5:0]        col_upper;

    // Quotient bits above this stage's two, right-aligned
    assign row_upper = stage_row_bits[i] >> (K + 1);
    assign col_upper = stage_col_bits[i] >> (K + 1);
    logic              row_overflow;
    logic              col_overflow;
    logic              zero;
    logic [SIDE_W-1:0] side;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      row_bits     <= (7-K)'({row_upper, row_bit_high, row_bit_low});
      col_bits     <= (7-K)'({col_upper, col_bit_high, col_bit_low});
      row_overflow <= stage_row_overflow[i];
      col_overflow <= stage_col_overflow[i];
      zero         <= stage_zero[i];
      side         <= stage_side[i];
    end

    assign stage_valid[i+1]        = valid;
    assign stage_row_bits[i+1]     = 6'(row_bits) << (K - 1);
    assign stage_col_bits[i+1]     = 6'(col_bits) << (K - 1);
    assign stage_row_overflow[i+1] = row_overflow;
    assign stage_col_overflow[i+1] = col_overflow;
    assign stage_zero[i+1]         = zero;
    assign stage_side[i+1]         = side;

    // The last stage needs no remainder
    if (K > 1) begin : g_remainder
      logic [14+K:0] row_remainder;
      logic [14+K:0] col_remainder;
      logic [15:0]   divisor;

      always_ff @(posedge clk) begin
        row_remainder <= row_bit_low ? row_trial_low[14+K:0] : row_middle[14+K:0];
        col_remainder <= col_bit_low ? col_trial_low[14+K:0] : col_middle[14+K:0];
        divisor       <= stage_divisor[i];
      end

      assign stage_row[i+1]     = 22'(row_remainder);
      assign stage_col[i+1]     = 22'(col_remainder);
      assign stage_divisor[i+1] = divisor;
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_side  = stage_side[STAGES];

  // A charge of 0 gives centroid 0 by definition
  always_comb begin
    out_row = stage_row_overflow[STAGES] ? 6'd63 : stage_row_bits[STAGES];
    out_col = stage_col_overflow[STAGES] ? 6'd63 : stage_col_bits[STAGES];
    if (stage_zero[STAGES]) begin
      out_row = 6'd0;
      out_col = 6'd0;
    end
  end

endmodule
