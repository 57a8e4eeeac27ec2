// ============================================================================
// cct_merge_equiv_queue.sv : two-cycle equivalence record queue
// ============================================================================

module cct_merge_equiv_queue
  import cct_pkg::*;
#(
  parameter int SLOTS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Partition side
  input  logic [SLOTS-1:0]         in_valid,
  output logic                     in_ready,
  input  logic [EQUIV_W*SLOTS-1:0] in_data,

  // Issue side
  output logic                     head_valid,
  output logic [EQUIV_W-1:0]       head_record,
  output logic                     second_valid,
  output logic [EQUIV_W-1:0]       second_record,
  input  logic [1:0]               take
);

  localparam int OW = (SLOTS > 1) ? $clog2(SLOTS + 1) : 1;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry holds the slots of one partition cycle. The port data goes
  // straight into the entry flops, which are clocked only when written.
  logic                     push;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0]               count;
  logic [SLOTS-1:0]         entry_slots [2];
  logic [EQUIV_W*SLOTS-1:0] entry_data  [2];

  assign push = in_valid[0] && in_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SLOTS-1:0]         stored_slots;
    logic [EQUIV_W*SLOTS-1:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_slots <= in_valid;
      stored_data  <= in_data;
    end

    assign entry_slots[e] = stored_slots;
    assign entry_data[e]  = stored_data;
  end

  // ---------------------------------------------------------------------------
  // Head records
  // ---------------------------------------------------------------------------

  logic [OW-1:0]            offset;
  logic [SLOTS-1:0]         slots;
  logic [EQUIV_W*SLOTS-1:0] data;
  logic [OW-1:0]            next_offset;
  logic                     entry_done;
  logic                     pop;

  assign slots = entry_slots[read_pointer];
  assign data  = entry_data[read_pointer];

  always_comb begin
    head_record   = data[EQUIV_W-1:0];
    second_record = data[EQUIV_W-1:0];
    second_valid  = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (offset == OW'(k)) begin
        head_record = data[EQUIV_W*k +: EQUIV_W];
      end
      if (k > 0 && offset == OW'(k - 1)) begin
        second_record = data[EQUIV_W*k +: EQUIV_W];
        second_valid  = count != 2'd0 && slots[k];
      end
    end
  end

  assign head_valid = count != 2'd0;

  // The entry is done when the next slot is past the end or empty.
  always_comb begin
    next_offset = offset + OW'(take);
    entry_done  = 1'b1;
    for (int k = 1; k < SLOTS; k++) begin
      if (next_offset == OW'(k)) begin
        entry_done = !slots[k];
      end
    end
  end

  assign pop = take != 2'd0 && entry_done;

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  logic [1:0] count_next;

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      offset        <= '0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      in_ready      <= count_next != 2'd2;
      if (pop) begin
        offset <= '0;
      end else begin
        offset <= next_offset;
      end
    end
  end

endmodule
