// ============================================================================
// cct_merge_frag_queue.sv : fragment beat registers of one quadrant
// ============================================================================

module cct_merge_frag_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Partition side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [57:0] in_first,
  input  logic [51:0] in_last_beat,

  // Issue side
  output logic        first_full,
  output logic        last_full,
  output logic [57:0] first_beat,
  output logic [50:0] last_beat,
  output logic        last_slice,
  input  logic        pop
);

  // ---------------------------------------------------------------------------
  // Beat registers
  // ---------------------------------------------------------------------------

  // A first beat always lands in the first register and a last beat or a
  // slice-done record in the last register, so the head needs no mux.
  logic push_first;
  logic push_last;
  logic first_clk;
  logic last_clk;

  assign push_first = in_valid && in_ready && !in_last;
  assign push_last  = in_valid && in_ready && in_last;

  cct_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (push_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  cct_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (push_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= in_first;
  end

  always_ff @(posedge last_clk) begin
    {last_slice, last_beat} <= in_last_beat;
  end

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------

  // After a first beat only a last beat can follow, so ready stays high until
  // the last register fills.
  logic last_full_next;

  assign last_full_next = (last_full && !pop) || push_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_full <= 1'b0;
      last_full  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      first_full <= (first_full && !pop) || push_first;
      last_full  <= last_full_next;
      in_ready   <= !last_full_next;
    end
  end

endmodule
