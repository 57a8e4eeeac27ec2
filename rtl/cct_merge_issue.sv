// ============================================================================
// cct_merge_issue.sv : record arbitration and slice barriers of merge
// ============================================================================

module cct_merge_issue
  import cct_pkg::*;
#(
  parameter int LINK_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Equivalence queues
  input  logic [3:0][1:0]               equiv_available,
  input  logic [3:0][EQUIV_W-1:0]       equiv_head,
  input  logic [3:0][EQUIV_W-1:0]       equiv_next,
  output logic [3:0][1:0]               equiv_pop,

  // Fragment queues, bit 64 of a beat is frag_last
  input  logic [3:0][1:0]               frag_available,
  input  logic [3:0][64:0]              frag_head,
  input  logic [3:0][64:0]              frag_next,
  output logic [3:0][1:0]               frag_pop,

  // Boundary map
  output logic [1:0]                    issue_valid,
  output logic [1:0][1:0]               issue_quadrant,
  output logic [1:0][EQUIV_W-1:0]       issue_record,
  input  logic [1:0]                    boundary_pending,
  output logic                          advance_epoch,

  // Linker
  input  logic [$clog2(LINK_DEPTH+1)-1:0] link_count,
  input  logic                          link_idle,
  output logic                          frag_pending,

  // Fragment operations
  input  logic                          hold,
  output logic                          frag_valid,
  output logic [1:0]                    frag_quadrant,
  output logic [LABEL_W-1:0]            frag_label,
  output logic [15:0]                   frag_charge,
  output logic [7:0]                    frag_count,
  output logic [7:0]                    frag_duration,
  output logic [TS_W-1:0]               frag_first,
  output logic [19:0]                   frag_row_sum,
  output logic [19:0]                   frag_col_sum,

  // Events
  output logic [17:0]                   ev_label_drops
);

  localparam int CW = $clog2(LINK_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Equivalence record classes
  // ---------------------------------------------------------------------------

  logic [3:0] at_slice;
  logic [3:0] eligible;
  logic [3:0] boundary_head;
  logic [3:0] boundary_next;

  for (genvar q = 0; q < 4; q++) begin : g_class
    assign at_slice[q]      = equiv_available[q] != 2'd0 && equiv_head[q][15:14] == EQUIV_TYPE_SLICE;
    assign eligible[q]      = equiv_available[q] != 2'd0 && equiv_head[q][15:14] != EQUIV_TYPE_SLICE;
    assign boundary_head[q] = equiv_available[q] != 2'd0 && equiv_head[q][15:14] == EQUIV_TYPE_BOUNDARY;
    assign boundary_next[q] = equiv_available[q] == 2'd2 && equiv_next[q][15:14] == EQUIV_TYPE_BOUNDARY;
  end

  // ---------------------------------------------------------------------------
  // Equivalence issue
  // ---------------------------------------------------------------------------

  // The linker queue must hold the entries of the records now in the map
  // stage and of the two issued here, because every one of them may link.
  logic [1:0] equiv_pointer;
  logic       room;
  logic       equiv_barrier;
  logic       first_found;
  logic [1:0] first_quadrant;
  logic       second_found;
  logic [1:0] second_quadrant;

  assign room = (CW+1)'(link_count) + (CW+1)'(boundary_pending) + (CW+1)'(2) <= (CW+1)'(LINK_DEPTH);

  assign equiv_barrier = at_slice == 4'hf
                      && boundary_pending == 2'd0
                      && link_idle
                      && !frag_pending;

  always_comb begin
    first_found     = 1'b0;
    first_quadrant  = equiv_pointer;
    second_found    = 1'b0;
    second_quadrant = equiv_pointer;

    for (int i = 3; i >= 0; i--) begin
      if (eligible[equiv_pointer + 2'(i)]) begin
        first_found    = 1'b1;
        first_quadrant = equiv_pointer + 2'(i);
      end
    end

    for (int i = 3; i >= 1; i--) begin
      if (boundary_head[first_quadrant + 2'(i)]) begin
        second_found    = 1'b1;
        second_quadrant = first_quadrant + 2'(i);
      end
    end
  end

  always_comb begin
    equiv_pop      = '0;
    issue_valid    = '0;
    issue_quadrant = {second_quadrant, first_quadrant};
    issue_record   = {equiv_head[second_quadrant], equiv_head[first_quadrant]};
    advance_epoch  = 1'b0;

    if (equiv_barrier) begin
      advance_epoch = 1'b1;
      for (int q = 0; q < 4; q++) begin
        equiv_pop[q] = 2'd1;
      end
    end else if (first_found && room) begin
      issue_valid[0]            = 1'b1;
      equiv_pop[first_quadrant] = 2'd1;

      // A second boundary record shares the cycle, from the same stream if
      // it has one, else from the next stream in turn. Joins issue alone.
      if (boundary_head[first_quadrant]) begin
        if (boundary_next[first_quadrant]) begin
          issue_valid[1]            = 1'b1;
          issue_quadrant[1]         = first_quadrant;
          issue_record[1]           = equiv_next[first_quadrant];
          equiv_pop[first_quadrant] = 2'd2;
        end else if (second_found) begin
          issue_valid[1]             = 1'b1;
          equiv_pop[second_quadrant] = 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equiv_pointer <= '0;
    end else if (!equiv_barrier && first_found && room) begin
      equiv_pointer <= first_quadrant + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment issue
  // ---------------------------------------------------------------------------

  logic [3:0] complete;
  logic [3:0] done;
  logic [1:0] frag_pointer;
  logic       frag_found;
  logic [1:0] frag_choice;
  logic       frag_barrier;

  for (genvar q = 0; q < 4; q++) begin : g_fragment
    assign complete[q] = frag_available[q] == 2'd2 && !frag_head[q][64];
    assign done[q]     = frag_available[q] != 2'd0 && frag_head[q][64];
  end

  always_comb begin
    frag_found  = 1'b0;
    frag_choice = frag_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (complete[frag_pointer + 2'(i)]) begin
        frag_found  = 1'b1;
        frag_choice = frag_pointer + 2'(i);
      end
    end
  end

  assign frag_barrier = frag_pending && done == 4'hf;
  assign frag_valid   = frag_pending && frag_found && !hold;

  always_comb begin
    frag_pop = '0;
    if (frag_barrier) begin
      for (int q = 0; q < 4; q++) begin
        frag_pop[q] = 2'd1;
      end
    end else if (frag_valid) begin
      frag_pop[frag_choice] = 2'd2;
    end
  end

  assign frag_quadrant = frag_choice;
  assign frag_label    = frag_head[frag_choice][5:0];
  assign frag_charge   = frag_head[frag_choice][21:6];
  assign frag_count    = frag_head[frag_choice][29:22];
  assign frag_duration = frag_head[frag_choice][37:30];
  assign frag_col_sum  = frag_head[frag_choice][57:38];
  assign frag_first    = frag_next[frag_choice][30:0];
  assign frag_row_sum  = frag_next[frag_choice][50:31];

  // ---------------------------------------------------------------------------
  // Barriers
  // ---------------------------------------------------------------------------

  // Fragments closed at a marker are taken only after the slice-done records
  // of that marker from all four equivalence streams.
  logic [17:0] drop_sum;

  always_comb begin
    drop_sum = '0;
    for (int q = 0; q < 4; q++) begin
      drop_sum = drop_sum + 18'(frag_head[q][15:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_pointer   <= '0;
      frag_pending   <= 1'b0;
      ev_label_drops <= '0;
    end else begin
      if (frag_valid) begin
        frag_pointer <= frag_choice + 2'd1;
      end

      if (equiv_barrier) begin
        frag_pending <= 1'b1;
      end else if (frag_barrier) begin
        frag_pending <= 1'b0;
      end

      ev_label_drops <= frag_barrier ? drop_sum : '0;
    end
  end

endmodule
