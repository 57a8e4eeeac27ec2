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

  // Each stage settles one quotient bit, most significant first. The
  // dividend is 2 x sum, and while it stays below 64 x charge the remainder
  // after the step for bit k is below charge x 2^k, so it needs 16 + k bits.
  // A larger dividend only arises from saturated sums and gives 63.
  localparam int STEPS = 6;

  logic              stage_valid        [STEPS+1];
  logic [21:0]       stage_row          [STEPS];
  logic [21:0]       stage_col          [STEPS];
  logic [15:0]       stage_divisor      [STEPS];
  logic [5:0]        stage_row_bits     [STEPS+1];
  logic [5:0]        stage_col_bits     [STEPS+1];
  logic              stage_row_overflow [STEPS+1];
  logic              stage_col_overflow [STEPS+1];
  logic              stage_zero         [STEPS+1];
  logic [SIDE_W-1:0] stage_side         [STEPS+1];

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

  for (genvar i = 0; i < STEPS; i++) begin : g_step
    localparam int K = STEPS - 1 - i;

    logic [16+K:0]     row_in;
    logic [16+K:0]     col_in;
    logic [15+K:0]     shifted;
    logic [17+K:0]     row_trial;
    logic [17+K:0]     col_trial;
    logic              row_bit;
    logic              col_bit;
    logic              valid;
    logic [5-K:0]      row_bits;
    logic [5-K:0]      col_bits;
    logic              row_overflow;
    logic              col_overflow;
    logic              zero;
    logic [SIDE_W-1:0] side;

    assign row_in    = stage_row[i][16+K:0];
    assign col_in    = stage_col[i][16+K:0];
    assign shifted   = (16+K)'(stage_divisor[i]) << K;
    assign row_trial = (18+K)'(row_in) - (18+K)'(shifted);
    assign col_trial = (18+K)'(col_in) - (18+K)'(shifted);
    assign row_bit   = !row_trial[17+K];
    assign col_bit   = !col_trial[17+K];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      row_bits     <= (6-K)'(stage_row_bits[i] >> K) | (6-K)'(row_bit);
      col_bits     <= (6-K)'(stage_col_bits[i] >> K) | (6-K)'(col_bit);
      row_overflow <= stage_row_overflow[i];
      col_overflow <= stage_col_overflow[i];
      zero         <= stage_zero[i];
      side         <= stage_side[i];
    end

    assign stage_valid[i+1]        = valid;
    assign stage_row_bits[i+1]     = 6'(row_bits) << K;
    assign stage_col_bits[i+1]     = 6'(col_bits) << K;
    assign stage_row_overflow[i+1] = row_overflow;
    assign stage_col_overflow[i+1] = col_overflow;
    assign stage_zero[i+1]         = zero;
    assign stage_side[i+1]         = side;

    // The last step needs no remainder.
    if (K > 0) begin : g_remainder
      logic [15+K:0] row_remainder;
      logic [15+K:0] col_remainder;
      logic [15:0]   divisor;

      always_ff @(posedge clk) begin
        row_remainder <= row_bit ? row_trial[15+K:0] : row_in[15+K:0];
        col_remainder <= col_bit ? col_trial[15+K:0] : col_in[15+K:0];
        divisor       <= stage_divisor[i];
      end

      assign stage_row[i+1]     = 22'(row_remainder);
      assign stage_col[i+1]     = 22'(col_remainder);
      assign stage_divisor[i+1] = divisor;
    end
  end

  assign out_valid = stage_valid[STEPS];
  assign out_side  = stage_side[STEPS];

  // A charge of 0 gives centroid 0 by definition.
  always_comb begin
    out_row = stage_row_overflow[STEPS] ? 6'd63 : stage_row_bits[STEPS];
    out_col = stage_col_overflow[STEPS] ? 6'd63 : stage_col_bits[STEPS];
    if (stage_zero[STEPS]) begin
      out_row = 6'd0;
      out_col = 6'd0;
    end
  end

endmodule
