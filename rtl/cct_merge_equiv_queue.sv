// ============================================================================
// cct_merge_equiv_queue.sv : three-cycle equivalence record queue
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

  localparam int OW      = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int ENTRIES = 3;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry holds the slots of one partition cycle. The port data goes
  // straight into the entry flops, which are clocked only when written.
  // Pointers are one-hot, so that an entry is read through one AND-OR level.
  logic                     push;
  logic [ENTRIES-1:0]       write_pointer;
  logic [ENTRIES-1:0]       read_pointer;
  logic [ENTRIES-1:0]       next_pointer;
  logic [1:0]               count;
  logic [SLOTS-1:0]         entry_slots [ENTRIES];
  logic [EQUIV_W*SLOTS-1:0] entry_data  [ENTRIES];

  assign push = in_valid[0] && in_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[e]),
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

  // The second record is the next slot of the head entry, or the first slot
  // of the entry after it.
  logic [OW-1:0]            offset;
  logic [SLOTS-1:0]         slots;
  logic [EQUIV_W*SLOTS-1:0] data;
  logic [EQUIV_W*SLOTS-1:0] next_data;
  logic                     last_slot;
  logic                     entry_done;
  logic                     pop;
  logic                     pop_both;
  logic [OW-1:0]            next_offset;

  logic [SLOTS-1:0] next_slots;

  assign next_pointer = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};

  always_comb begin
    slots      = '0;
    data       = '0;
    next_slots = '0;
    next_data  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_pointer[e]) begin
        slots = slots | entry_slots[e];
        data  = data | entry_data[e];
      end
      if (next_pointer[e]) begin
        next_slots = next_slots | entry_slots[e];
        next_data  = next_data | entry_data[e];
      end
    end
  end

  always_comb begin
    head_record = data[EQUIV_W-1:0];
    last_slot   = 1'b1;
    for (int k = 0; k < SLOTS; k++) begin
      if (offset == OW'(k)) begin
        head_record = data[EQUIV_W*k +: EQUIV_W];
      end
      if (k > 0 && offset == OW'(k - 1)) begin
        last_slot = !slots[k];
      end
    end
  end

  always_comb begin
    second_record = next_data[EQUIV_W-1:0];
    second_valid  = count >= 2'd2;
    for (int k = 1; k < SLOTS; k++) begin
      if (offset == OW'(k - 1) && slots[k]) begin
        second_record = data[EQUIV_W*k +: EQUIV_W];
        second_valid  = 1'b1;
      end
    end
  end

  assign head_valid = count != 2'd0;

  // Taking two records from the last slot of an entry ends it and takes the
  // first slot of the next one.
  logic pop_second;

  assign pop_both   = take == 2'd2 && last_slot;
  assign pop_second = pop_both && (SLOTS == 1 || !next_slots[SLOTS > 1 ? 1 : 0]);

  always_comb begin
    entry_done  = 1'b1;
    next_offset = '0;
    for (int k = 1; k < SLOTS; k++) begin
      if (32'(offset) + 32'(take) == k && slots[k]) begin
        entry_done  = 1'b0;
        next_offset = OW'(k);
      end
    end
    if (pop_both && !pop_second) begin
      next_offset = OW'(1);
    end
    if (take == 2'd0) begin
      next_offset = offset;
    end
  end

  assign pop = take != 2'd0 && (entry_done || pop_both);

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  // Ready looks at the pushes alone, so it never waits on the issue choice,
  // and the third entry takes the push of the cycle after ready falls.
  // The port's push selects between two counts formed before it arrives.
  logic [1:0] popped;
  logic [1:0] count_kept;
  logic [1:0] count_pushed;
  logic       ready_kept;
  logic       ready_pushed;

  assign popped       = pop_second ? 2'd2 : 2'(pop);
  assign count_kept   = count - popped;
  assign count_pushed = count_kept + 2'd1;
  assign ready_kept   = count != 2'd3;
  assign ready_pushed = count <= 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer  <= ENTRIES'(1);
      count         <= '0;
      offset        <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (pop_second) begin
        read_pointer <= {next_pointer[ENTRIES-2:0], next_pointer[ENTRIES-1]};
      end else if (pop) begin
        read_pointer <= next_pointer;
      end
      count    <= push ? count_pushed : count_kept;
      offset   <= next_offset;
      in_ready <= push ? ready_pushed : ready_kept;
    end
  end

endmodule
