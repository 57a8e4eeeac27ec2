// ============================================================================
// cct_tb_port_rules.sv : reset levels and handshake rules at the ports
// ============================================================================

module cct_tb_port_rules (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic        hit0_ready,
  input  logic        hit1_ready,
  input  logic        cluster_valid,
  input  logic        cluster_ready,
  input  logic [63:0] cluster_data,
  input  logic        mbist_done,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);

  logic        core_reset_settled;
  logic        apb_reset_settled;
  logic        core_started;
  logic        apb_started;
  int          edges_since_release;
  int          mbist_edges;
  logic        held;
  logic [63:0] held_data;
  logic        done_seen;

  initial begin
    errors = 0;
    core_reset_settled = 1'b0;
    apb_reset_settled = 1'b0;
    core_started = 1'b0;
    apb_started = 1'b0;
    edges_since_release = 1000;
    mbist_edges = 0;
    held = 1'b0;
    held_data = '0;
    done_seen = 1'b0;
  end

  task automatic complain(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR port rule at %0t: %s", $time, text);
  endtask

  // A reset that is already low when the simulation starts gives no event,
  // so flops from a random start clear only at their first clock edge.
  // Outputs are judged from the second edge on.
  always @(negedge clk_core) begin
    core_reset_settled <= !rst_core_n;
  end

  always @(negedge pclk) begin
    apb_reset_settled <= !presetn;
  end

  always @(posedge clk_core) begin
    core_started <= 1'b1;
  end

  always @(posedge pclk) begin
    apb_started <= 1'b1;
  end

  // Core reset, memory test and cluster port. Test mode holds the
  // synchronized resets inactive, so the reset inputs then change nothing.
  always @(posedge clk_core) begin
    if (!rst_core_n && !test_mode) begin
      edges_since_release = 0;
      held = 1'b0;
      if (core_started && core_reset_settled && (hit0_ready || hit1_ready || cluster_valid || mbist_done))
        complain($sformatf("core reset asserted, but ready %b%b, cluster_valid %b, mbist_done %b",
                           hit0_ready, hit1_ready, cluster_valid, mbist_done));
    end else begin
      edges_since_release++;
      if (edges_since_release <= 3 && (hit0_ready || hit1_ready || cluster_valid))
        complain($sformatf("edge %0d after the core reset, ready %b%b, cluster_valid %b",
                           edges_since_release, hit0_ready, hit1_ready, cluster_valid));
      if (edges_since_release == 4 && !mbist_en && !(hit0_ready && hit1_ready))
        complain("hit ready not high after the third edge after the core reset");
      if (held && (!cluster_valid || cluster_data !== held_data))
        complain($sformatf("cluster record withdrawn or changed while waiting: %b %h, was %h",
                           cluster_valid, cluster_data, held_data));
      held = cluster_valid && !cluster_ready;
      held_data = cluster_data;
    end
    if ((rst_core_n || test_mode) && done_seen && !mbist_done)
      complain("mbist_done fell without a core reset");
    done_seen = (rst_core_n || test_mode) && mbist_done;
    mbist_edges = mbist_en ? mbist_edges + 1 : 0;
    if (mbist_edges > 2 && (hit0_ready || hit1_ready || cluster_valid))
      complain($sformatf("memory test on, but ready %b%b, cluster_valid %b", hit0_ready, hit1_ready, cluster_valid));
  end

  // APB reset
  always @(posedge pclk) begin
    if (!presetn && !test_mode && apb_started && apb_reset_settled && (apb_pready || apb_pslverr))
      complain($sformatf("APB reset asserted, but pready %b, pslverr %b", apb_pready, apb_pslverr));
  end

endmodule
