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
  input  logic                    equiv_idle,
  output logic                    load,
  output logic [1:0]              load_valid,
  output logic [1:0]              load_quadrant,
  output logic [1:0][EQUIV_W-1:0] load_record,
  output logic                    advance_epoch,

  // Fragment queues
  input  logic [3:0]              frag_first_full,
  input  logic [3:0]              frag_last_full,
  input  logic [3:0]              frag_last_slice,
  input  logic [3:0][15:0]        frag_drops,
  output logic [3:0]              frag_barrier_pop,

  // Fragment lookup
  output logic                    frag_phase,
  output logic                    pick_valid,
  output logic [1:0]              pick_quadrant,
  input  logic                    pick_taken,
  input  logic                    lookup_valid,
  input  logic [1:0]              lookup_quadrant,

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

    // Two boundary records of one quadrant at different pixels share a cycle.
    assign pairable[q] = head_boundary
                      && equiv_second_valid[q]
                      && second_boundary
                      && equiv_head[q][7:3] != equiv_second[q][7:3];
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

  assign equiv_barrier = at_slice == 4'hf && equiv_idle && !frag_phase;
  assign load          = found && stage_ready && !frag_phase;
  assign advance_epoch = equiv_barrier;

  assign load_quadrant  = chosen;
  assign load_record[0] = equiv_head[chosen];
  assign load_record[1] = equiv_second[chosen];
  assign load_valid     = {pairable[chosen], 1'b1};

  always_comb begin
    equiv_take = '0;
    if (equiv_barrier) begin
      for (int q = 0; q < 4; q++) begin
        equiv_take[q] = 2'd1;
      end
    end else if (load) begin
      equiv_take[chosen] = pairable[chosen] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equiv_pointer <= '0;
    end else if (load) begin
      equiv_pointer <= chosen + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment pick
  // ---------------------------------------------------------------------------

  // A quadrant whose fragment is already picked or looked up is skipped, so
  // each fragment is taken once.
  logic [1:0] frag_pointer;
  logic [3:0] candidate;
  logic       frag_found;
  logic [1:0] frag_choice;
  logic       pick_load;

  for (genvar q = 0; q < 4; q++) begin : g_candidate
    assign candidate[q] = frag_first_full[q]
                       && !(pick_valid && pick_quadrant == 2'(q))
                       && !(lookup_valid && lookup_quadrant == 2'(q));
  end

  always_comb begin
    frag_found  = 1'b0;
    frag_choice = frag_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[frag_pointer + 2'(i)]) begin
        frag_found  = 1'b1;
        frag_choice = frag_pointer + 2'(i);
      end
    end
  end

  assign pick_load = frag_phase && frag_found && (!pick_valid || pick_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      pick_quadrant <= '0;
      frag_pointer  <= '0;
    end else begin
      if (pick_load) begin
        pick_valid    <= 1'b1;
        pick_quadrant <= frag_choice;
        frag_pointer  <= frag_choice + 2'd1;
      end else if (pick_taken) begin
        pick_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice barriers
  // ---------------------------------------------------------------------------

  // Fragments closed at a marker are taken only after the slice-done records
  // of that marker from all four equivalence streams. The fragment barrier
  // needs every fragment of the marker popped, which the queue heads show.
  logic        frag_barrier;
  logic [17:0] drop_sum;

  assign frag_barrier     = frag_phase && (frag_last_full & frag_last_slice & ~frag_first_full) == 4'hf;
  assign frag_barrier_pop = frag_barrier ? 4'hf : 4'h0;

  always_comb begin
    drop_sum = '0;
    for (int q = 0; q < 4; q++) begin
      drop_sum = drop_sum + 18'(frag_drops[q]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_phase     <= 1'b0;
      ev_label_drops <= '0;
    end else begin
      if (equiv_barrier) begin
        frag_phase <= 1'b1;
      end else if (frag_barrier) begin
        frag_phase <= 1'b0;
      end
      ev_label_drops <= frag_barrier ? drop_sum : '0;
    end
  end

endmodule
