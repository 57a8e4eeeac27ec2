// ============================================================================
// cct_merge_issue.sv : record arbitration and slice barriers of merge
// ============================================================================

module cct_merge_issue
  import cct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Equivalence queues
  input  logic [3:0]              equiv_head_valid,
  input  logic [3:0][EQUIV_W-1:0] equiv_head,
  input  logic [3:0]              equiv_second_valid,
  input  logic [3:0][EQUIV_W-1:0] equiv_second,
  output logic [3:0][1:0]         equiv_take,

  // Boundary stage
  input  logic                    stage_ready,
  input  logic                    links_idle,
  input  logic                    union_idle,
  output logic                    load,
  output logic [1:0]              load_valid,
  output logic [1:0]              load_quadrant,
  output logic [1:0][EQUIV_W-1:0] load_record,
  output logic                    advance_epoch,

  // Fragment queues
  input  logic [3:0]              frag_available,
  input  logic [3:0][LABEL_W-1:0] frag_label,
  output logic [3:0]              frag_pick,
  input  logic [3:0]              frag_complete,
  input  logic [3:0]              frag_slice,
  input  logic [3:0][15:0]        frag_drops,
  output logic [3:0]              frag_barrier_pop,

  // Fragment lookup
  output logic                    frag_wait,
  output logic                    frag_phase,
  output logic                    pick_valid,
  output logic [1:0]              pick_quadrant,
  output logic [LABEL_W-1:0]      pick_label,
  input  logic                    pick_taken,
  input  logic                    frag_idle,

  // Events
  output logic [17:0]             ev_label_drops
);

  // ---------------------------------------------------------------------------
  // Equivalence record classes
  // ---------------------------------------------------------------------------

  logic [3:0] at_slice;
  logic [3:0] eligible;
  logic [3:0] pairable;

  for (genvar q = 0; q < 4; q++) begin : g_class
    logic head_boundary;
    logic second_boundary;

    assign head_boundary   = equiv_head[q][15:14] == EQUIV_TYPE_BOUNDARY;
    assign second_boundary = equiv_second[q][15:14] == EQUIV_TYPE_BOUNDARY;

    assign at_slice[q] = equiv_head_valid[q] && equiv_head[q][15:14] == EQUIV_TYPE_SLICE;
    assign eligible[q] = equiv_head_valid[q] && equiv_head[q][15:14] != EQUIV_TYPE_SLICE;

    // Two boundary records of one quadrant share a cycle.
    assign pairable[q] = head_boundary && equiv_second_valid[q] && second_boundary;
  end

  // ---------------------------------------------------------------------------
  // Equivalence issue
  // ---------------------------------------------------------------------------

  logic [1:0] equiv_pointer;
  logic       found;
  logic [1:0] chosen;
  logic       equiv_barrier;

  always_comb begin
    found  = 1'b0;
    chosen = equiv_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[equiv_pointer + 2'(i)]) begin
        found  = 1'b1;
        chosen = equiv_pointer + 2'(i);
      end
    end
  end

  logic issue;
  logic barrier_held;
  logic occupied;

  // The slice records leave their queues as soon as the issue register is
  // free, and the epoch advances when the last records of the slice leave
  // the stage. Their links may still wait, and the fragment phase waits for
  // them.
  assign occupied      = load || barrier_held;
  assign equiv_barrier = at_slice == 4'hf && (!load || stage_ready) && !barrier_held && !frag_wait && !frag_phase;
  assign issue         = found && (!occupied || stage_ready);
  assign advance_epoch = barrier_held && stage_ready;

  always_comb begin
    equiv_take = '0;
    if (equiv_barrier) begin
      for (int q = 0; q < 4; q++) begin
        equiv_take[q] = 2'd1;
      end
    end else if (issue) begin
      equiv_take[chosen] = pairable[chosen] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equiv_pointer <= '0;
    end else if (issue) begin
      equiv_pointer <= chosen + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  // The chosen records, or the slice barrier, wait here for one cycle, so
  // the queue heads and the round-robin choice do not reach the boundary
  // stage in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load         <= 1'b0;
      load_valid   <= '0;
      barrier_held <= 1'b0;
    end else if (!occupied || stage_ready) begin
      load         <= found;
      load_valid   <= found ? {pairable[chosen], 1'b1} : 2'b00;
      barrier_held <= equiv_barrier;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      load_quadrant  <= chosen;
      load_record[0] <= equiv_head[chosen];
      load_record[1] <= equiv_second[chosen];
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment pick
  // ---------------------------------------------------------------------------

  logic [1:0] frag_pointer;
  logic       frag_found;
  logic [1:0] frag_choice;
  logic       pick_load;

  always_comb begin
    frag_found  = 1'b0;
    frag_choice = frag_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (frag_available[frag_pointer + 2'(i)]) begin
        frag_found  = 1'b1;
        frag_choice = frag_pointer + 2'(i);
      end
    end
  end

  assign pick_load = frag_phase && frag_found && (!pick_valid || pick_taken);

  always_comb begin
    frag_pick = '0;
    if (pick_load) begin
      frag_pick[frag_choice] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      frag_pointer <= '0;
    end else begin
      if (pick_load) begin
        pick_valid   <= 1'b1;
        frag_pointer <= frag_choice + 2'd1;
      end else if (pick_taken) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_quadrant <= frag_choice;
      pick_label    <= frag_label[frag_choice];
    end
  end

  // ---------------------------------------------------------------------------
  // Slice barriers
  // ---------------------------------------------------------------------------

  // Fragments closed at a marker are taken only after the slice-done records
  // of that marker from all four equivalence streams and after every link
  // of that slice. Links of the next slice wait for the fragment barrier.
  logic        frag_start;
  logic        frag_barrier;
  logic        drops_valid;
  logic [16:0] drops_low;
  logic [16:0] drops_high;

  assign frag_start       = frag_wait && links_idle && union_idle;
  assign frag_barrier     = frag_phase && (frag_complete & frag_slice) == 4'hf && frag_idle;
  assign frag_barrier_pop = frag_barrier ? 4'hf : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_wait      <= 1'b0;
      frag_phase     <= 1'b0;
      drops_valid    <= 1'b0;
      ev_label_drops <= '0;
    end else begin
      if (advance_epoch) begin
        frag_wait <= 1'b1;
      end else if (frag_start) begin
        frag_wait <= 1'b0;
      end
      if (frag_start) begin
        frag_phase <= 1'b1;
      end else if (frag_barrier) begin
        frag_phase <= 1'b0;
      end
      drops_valid    <= frag_barrier;
      ev_label_drops <= drops_valid ? 18'(drops_low) + 18'(drops_high) : '0;
    end
  end

  // The drop counts are added over two cycles.
  always_ff @(posedge clk) begin
    if (frag_barrier) begin
      drops_low  <= 17'(frag_drops[0]) + 17'(frag_drops[1]);
      drops_high <= 17'(frag_drops[2]) + 17'(frag_drops[3]);
    end
  end

endmodule
