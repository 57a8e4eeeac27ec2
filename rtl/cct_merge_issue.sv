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
  output logic                    load_barrier,
  output logic                    load_late,
  output logic                    load_end,
  output logic [1:0]              load_quadrant,
  output logic [1:0][EQUIV_W-1:0] load_record,
  input  logic                    advance_epoch,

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
  // Slice-done records
  // ---------------------------------------------------------------------------

  // A slice-done record is taken as soon as it reaches the head of its
  // queue, and seen remembers it until the barrier issues. The quadrant's
  // later records wait for the barrier. The record that completes the four
  // is issued with the records beside it, so the barrier takes no cycle of
  // its own. Only one barrier is in flight, and only after the fragments of
  // the previous one are folded.
  logic [3:0] seen;
  logic [3:0] slice_head;
  logic [3:0] counted;
  logic       barrier_pending;
  logic       barrier_open;
  logic [3:0] can_close;

  assign barrier_open = !barrier_pending && !frag_wait && !frag_phase;

  for (genvar q = 0; q < 4; q++) begin : g_close
    assign slice_head[q] = equiv_head_valid[q] && !seen[q] && equiv_head[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_SLICE;
    assign counted[q]    = seen[q] || slice_head[q];
    assign can_close[q]  = barrier_open && (counted | 4'(1 << q)) == 4'hf;
  end

  // ---------------------------------------------------------------------------
  // Equivalence record classes
  // ---------------------------------------------------------------------------

  logic [3:0] eligible;
  logic [3:0] blocked;
  logic [3:0] paired;
  logic [3:0] pairable;
  logic [3:0] closing;
  logic [3:0] late;
  logic [3:0] absorb;

  for (genvar q = 0; q < 4; q++) begin : g_class
    logic head_boundary;
    logic head_slice;
    logic second_boundary;
    logic second_slice;

    assign head_boundary   = equiv_head[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_BOUNDARY;
    assign head_slice      = equiv_head[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_SLICE;
    assign second_boundary = equiv_second_valid[q] && equiv_second[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_BOUNDARY;
    assign second_slice    = equiv_second_valid[q] && equiv_second[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_SLICE;

    // A slice-done record at the head competes only with a record behind
    // it, so that a quadrant whose next record waits wins the barrier. The
    // choice does not wait for the barrier test, which is too deep for it.
    // A chosen slice-done record that cannot close the barrier is taken on
    // its own, and nothing issues in that cycle.
    assign eligible[q] = equiv_head_valid[q] && !seen[q] && (!head_slice || equiv_second_valid[q]);
    assign blocked[q]  = head_slice && !can_close[q];

    // A boundary record shares a cycle with the next boundary record, and
    // the slice-done record that closes the barrier goes with the record on
    // either side of it.
    assign paired[q]   = (head_boundary || head_slice) && second_boundary;
    assign pairable[q] = paired[q] || !head_slice && second_slice && can_close[q];
    assign closing[q]  = head_slice || second_slice && can_close[q];
    assign late[q]     = head_slice;
  end

  // ---------------------------------------------------------------------------
  // End barriers
  // ---------------------------------------------------------------------------

  // A barrier is an end barrier when any of its slice-done records carries
  // the end bit. end_seen collects the bits of the records at the heads before
  // the barrier issues, and end_taken adds those of its own cycle. A
  // slice-done record behind the head of a quadrant not yet counted can only
  // be taken as the one that closes the barrier, so its bit is used without
  // the issue choice, which is already deep.
  logic       end_seen;
  logic       end_taken;
  logic [3:0] head_end;
  logic [3:0] second_end;

  for (genvar q = 0; q < 4; q++) begin : g_end
    assign head_end[q]   = slice_head[q] && equiv_head[q][0];
    assign second_end[q] = !seen[q] && !late[q] && equiv_second_valid[q]
                        && equiv_second[q][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_SLICE && equiv_second[q][0];
  end

  // ---------------------------------------------------------------------------
  // Equivalence issue
  // ---------------------------------------------------------------------------

  logic [1:0] equiv_pointer;
  logic       found;
  logic [1:0] chosen;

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

  // With every slice-done record already taken, no quadrant is eligible and
  // the barrier issues alone.
  logic       issue_free;
  logic       issue;
  logic       barrier_alone;
  logic       barrier_issue;
  logic [1:0] chosen_take [4];

  assign issue_free    = !load || stage_ready;
  assign issue         = found && issue_free && !blocked[chosen];
  assign barrier_alone = seen == 4'hf && barrier_open && issue_free;
  assign barrier_issue = issue && closing[chosen] || barrier_alone;
  assign end_taken     = end_seen || head_end != '0 || second_end != '0;

  // Every slice-done record at a head that does not issue is taken at once,
  // and counts for the barrier that issues in this cycle, if any. The take
  // of each quadrant, if chosen, is formed beside the choice.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      absorb[q] = slice_head[q] && !(found && chosen == 2'(q) && !blocked[q]);
      if (blocked[q]) begin
        chosen_take[q] = 2'd1;
      end else if (!issue_free) begin
        chosen_take[q] = 2'd0;
      end else begin
        chosen_take[q] = pairable[q] ? 2'd2 : 2'd1;
      end
      equiv_take[q] = (found && chosen == 2'(q)) ? chosen_take[q] : {1'b0, slice_head[q]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equiv_pointer   <= '0;
      seen            <= '0;
      end_seen        <= 1'b0;
      barrier_pending <= 1'b0;
    end else begin
      if (issue) begin
        equiv_pointer <= chosen + 2'd1;
      end
      if (barrier_issue) begin
        seen     <= '0;
        end_seen <= 1'b0;
      end else begin
        seen     <= seen | absorb;
        end_seen <= end_seen || head_end != '0;
      end
      if (barrier_issue) begin
        barrier_pending <= 1'b1;
      end else if (advance_epoch) begin
        barrier_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  // The chosen records wait here for one cycle, so the queue heads and the
  // round-robin choice do not reach the boundary stage in the same cycle. A
  // slice-done record goes with them as an invalid slot, and load_late
  // marks the records after it, which belong to the next epoch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load         <= 1'b0;
      load_valid   <= '0;
      load_barrier <= 1'b0;
      load_late    <= 1'b0;
      load_end     <= 1'b0;
    end else if (issue_free) begin
      load         <= issue || barrier_alone;
      load_valid   <= issue ? {paired[chosen], !late[chosen]} : 2'b00;
      load_barrier <= barrier_issue;
      load_late    <= issue && late[chosen];
      load_end     <= barrier_issue && end_taken;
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
