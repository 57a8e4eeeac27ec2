// ============================================================================
// cct_merge_frag_queue.sv : two-record fragment queue of one quadrant
// ============================================================================

module cct_merge_frag_queue
  import cct_pkg::*;
#(
  // First beat up to the column maximum, the rest being zero and type
  parameter int FIRST_W = FRAG_COL_MAX_LSB + 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Partition side
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_last,
  input  logic [FRAG_W-1:0]        in_data,

  // Label of the oldest record not yet picked
  output logic                     pick_available,
  output logic [LABEL_W-1:0]       pick_label,
  input  logic                     pick,

  // Head record
  output logic                     head_complete,
  output logic                     head_slice,
  output logic [FIRST_W-1:LABEL_W] head_first,
  output logic [FRAG_W-1:0]        head_last,
  input  logic                     pop
);

  // ---------------------------------------------------------------------------
  // Record slots
  // ---------------------------------------------------------------------------

  // A first beat goes into the first half of the slot at the write pointer,
  // and a last beat or a slice-done record completes that slot. A last beat
  // without a first beat before it is a slice-done record, which keeps the
  // type bits out of the second beat.
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] picked;
  logic [1:0] count;
  logic [1:0] has_first;
  logic       half;
  logic       push_first;
  logic       push_last;

  assign push_first = in_valid && in_ready && !in_last;
  assign push_last  = in_valid && in_ready && in_last;

  logic [FIRST_W-1:0] slot_first [2];
  logic [FRAG_W-1:0]  slot_last  [2];
  logic [1:0]         slot_slice;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic first_clk;
    logic last_clk;

    cct_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (push_first && write_pointer == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    cct_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (push_last && write_pointer == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    logic [FIRST_W-1:0] stored_first;
    logic [FRAG_W-1:0]  stored_last;
    logic               stored_slice;

    always_ff @(posedge first_clk) begin
      stored_first <= in_data[FIRST_W-1:0];
    end

    always_ff @(posedge last_clk) begin
      stored_last  <= in_data;
      stored_slice <= !half;
    end

    assign slot_first[s] = stored_first;
    assign slot_last[s]  = stored_last;
    assign slot_slice[s] = stored_slice;
  end

  // ---------------------------------------------------------------------------
  // Views
  // ---------------------------------------------------------------------------

  logic pick_slot;

  assign pick_slot      = read_pointer ^ picked[0];
  assign pick_available = picked != 2'd2 && has_first[pick_slot];
  assign pick_label     = slot_first[pick_slot][LABEL_W-1:0];

  assign head_complete = count != 2'd0;
  assign head_slice    = slot_slice[read_pointer];
  assign head_first    = slot_first[read_pointer][FIRST_W-1:LABEL_W];
  assign head_last     = slot_last[read_pointer];

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  // A record's last beat always follows its first, so ready stays high while
  // a slot is half written. Otherwise a slot must be free after this cycle.
  // Both outcomes are formed before the port's beat arrives, which then
  // only selects one.
  logic [1:0] count_kept;
  logic [1:0] count_next;
  logic       ready_kept;
  logic       ready_completed;
  logic       ready_next;

  assign count_kept      = count - 2'(pop);
  assign count_next      = push_last ? count_kept + 2'd1 : count_kept;
  assign ready_kept      = half || count_kept != 2'd2;
  assign ready_completed = count_kept == 2'd0;
  assign ready_next      = push_first || (push_last ? ready_completed : ready_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      picked        <= '0;
      count         <= '0;
      has_first     <= '0;
      half          <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push_last;
      read_pointer  <= read_pointer ^ pop;
      picked        <= picked + 2'(pick) - 2'(pop && !head_slice);
      count         <= count_next;
      half          <= (half && !push_last) || push_first;
      if (push_first) begin
        has_first[write_pointer] <= 1'b1;
      end
      if (pop) begin
        has_first[read_pointer] <= 1'b0;
      end
      in_ready <= ready_next;
    end
  end

endmodule
