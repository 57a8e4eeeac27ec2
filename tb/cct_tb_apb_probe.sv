// ============================================================================
// cct_tb_apb_probe.sv : core-ready flag of the APB bridge on pclk edges
// ============================================================================

module cct_tb_apb_probe (
  input logic pclk,
  input logic prst_n,
  input logic core_ready_seen
);

  realtime last_edge;

  initial last_edge = -1.0;

  always @(posedge pclk) last_edge = $realtime;

  // pclk logic samples the flag through paths of its own, so a change
  // between edges can split one access across the request and hold flops.
  always @(core_ready_seen) begin
    if ($realtime > 0 && prst_n && $realtime != last_edge)
      cct_tb.fail($sformatf("core_ready_seen changed to %b between pclk edges, last edge at %0t", core_ready_seen,
                            last_edge));
  end

endmodule

bind cct_apb_bridge cct_tb_apb_probe u_probe (
  .pclk            (pclk),
  .prst_n          (prst_n),
  .core_ready_seen (core_ready_seen)
);
