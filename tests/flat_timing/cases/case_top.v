// ============================================================================
// case_top.v : top of the flat timing case, two partition instances
// ============================================================================

module case_top (clk, in, out);
  input  clk;
  input  in;
  output out;

  wire in_q;
  wire part0_q;
  wire part1_q;

  sky130_fd_sc_hd__dfxtp_1 in_reg  (.CLK(clk), .D(in),      .Q(in_q));
  case_part                u_part0 (.clk(clk), .d(in_q),    .q(part0_q));
  case_part                u_part1 (.clk(clk), .d(part0_q), .q(part1_q));
  sky130_fd_sc_hd__dfxtp_1 out_reg (.CLK(clk), .D(part1_q), .Q(out));
endmodule
