// ============================================================================
// case_part.v : partition of the flat timing case, eight inverters deep
// ============================================================================

module case_part (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire launch_q;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  sky130_fd_sc_hd__dfxtp_1 launch  (.CLK(clk), .D(d),        .Q(launch_q));
  sky130_fd_sc_hd__inv_1   chain1  (.A(launch_q), .Y(n1));
  sky130_fd_sc_hd__inv_1   chain2  (.A(n1), .Y(n2));
  sky130_fd_sc_hd__inv_1   chain3  (.A(n2), .Y(n3));
  sky130_fd_sc_hd__inv_1   chain4  (.A(n3), .Y(n4));
  sky130_fd_sc_hd__inv_1   chain5  (.A(n4), .Y(n5));
  sky130_fd_sc_hd__inv_1   chain6  (.A(n5), .Y(n6));
  sky130_fd_sc_hd__inv_1   chain7  (.A(n6), .Y(n7));
  sky130_fd_sc_hd__inv_1   chain8  (.A(n7), .Y(n8));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(n8),       .Q(q));
endmodule
