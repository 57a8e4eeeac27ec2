// ============================================================================
// cct_merge_boundary.sv : inner-boundary map, link test and link sequencer
// ============================================================================

module cct_merge_boundary
  import cct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Issued records, both of one quadrant
  input  logic                    load,
  input  logic [1:0]              load_valid,
  input  logic                    load_barrier,
  input  logic                    load_late,
  input  logic                    load_end,
  input  logic [1:0]              load_quadrant,
  input  logic [1:0][EQUIV_W-1:0] load_record,
  output logic                    advance_epoch,
  input  logic                    link_hold,
  output logic                    stage_ready,
  output logic                    links_idle,

  // Label operations
  output logic                    op_valid,
  output logic                    op_join,
  output logic [LABEL_W+1:0]      op_x,
  output logic [LABEL_W+1:0]      op_y,
  input  logic                    op_ready
);

  // ---------------------------------------------------------------------------
  // Map storage
  // ---------------------------------------------------------------------------

  // Two banks of 4 x 31 pixels. Bank "bank" holds the epoch being processed
  // and the other one the epoch before it. Position 0 to 15 is local row 15
  // at that column, and 16 + r is local column 15 at row r below 15.
  logic               map_valid [2][4][31];
  logic [1:0]         map_tick  [2][4][31];
  logic [LABEL_W-1:0] map_label [2][4][31];
  logic               bank;
  logic               record_bank;

  // ---------------------------------------------------------------------------
  // Record stage
  // ---------------------------------------------------------------------------

  logic                    stage_full;
  logic [1:0]              stage_valid;
  logic                    stage_barrier;
  logic                    stage_late;
  logic                    stage_end;
  logic                    stage_forget;
  logic                    stage_drop;
  logic [1:0]              stage_quadrant;
  logic [1:0][EQUIV_W-1:0] stage_record;
  logic                    fire;
  logic                    link_busy;
  logic                    pick_valid;

  // The stage writes the map and hands its links on only when the link
  // sequencer is empty, so links reach the label tables in record order.
  // A barrier in the stage advances the epoch as it fires, after its
  // records, or before them when they are marked late.
  assign fire          = stage_full && !link_busy && !pick_valid;
  assign stage_ready   = !stage_full || fire;
  assign advance_epoch = fire && stage_barrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full    <= 1'b0;
      stage_valid   <= '0;
      stage_barrier <= 1'b0;
      stage_late    <= 1'b0;
      stage_end     <= 1'b0;
      stage_forget  <= 1'b0;
      stage_drop    <= 1'b0;
    end else if (stage_ready) begin
      stage_full    <= load;
      stage_valid   <= load ? load_valid : 2'b00;
      stage_barrier <= load_barrier;
      stage_late    <= load_late;
      stage_end     <= load_end;
      stage_forget  <= load_end && load_late;
      stage_drop    <= load_end && !load_late;
    end
  end

  always_ff @(posedge clk) begin
    if (load && stage_ready) begin
      stage_quadrant <= load_quadrant;
      stage_record   <= load_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------

  logic [1:0]               is_boundary;
  logic                     is_join;
  logic [1:0][LABEL_W-1:0]  label;
  logic [1:0][4:0]          position;
  logic [1:0][1:0]          tick;
  logic [LABEL_W-1:0]       survivor;
  logic [1:0]               adjacent;
  logic [1:0]               on_column;
  logic [1:0][3:0]          index;
  logic [1:0]               corner;

  // Late records of an end barrier follow the end, so their adjacent bit is
  // ignored.
  for (genvar r = 0; r < 2; r++) begin : g_field
    // Position 31 is not a pixel, so such a record writes and links nothing.
    assign is_boundary[r] = stage_valid[r]
                         && stage_record[r][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_BOUNDARY
                         && stage_record[r][EQUIV_POS_LSB +: 5] != 5'd31;
    assign label[r]       = stage_record[r][EQUIV_LABEL_LSB +: LABEL_W];
    assign position[r]    = stage_record[r][EQUIV_POS_LSB +: 5];
    assign tick[r]        = stage_record[r][EQUIV_TICK_LSB +: 2];
    assign adjacent[r]    = stage_record[r][0] && !stage_forget;
    assign on_column[r]   = position[r][4];
    assign index[r]       = position[r][3:0];
    assign corner[r]      = position[r] == 5'd15;
  end

  // A join record's absorbed label sits in the label field
  assign survivor = stage_record[0][LABEL_W-1:0];
  assign is_join  = stage_valid[0] && stage_record[0][EQUIV_TYPE_LSB +: 2] == EQUIV_TYPE_JOIN;

  // Late records already belong to the next epoch. They write the bank that
  // the barrier clears in this cycle and see the current bank as their
  // previous one. The bank they write still holds the epoch before last, so
  // its entries are neither linked nor kept as the pixel's own.
  assign record_bank = bank ^ stage_late;

  // ---------------------------------------------------------------------------
  // Facing edges
  // ---------------------------------------------------------------------------

  // A row-edge pixel faces the quadrant across the row edge (q ^ 2) and a
  // column-edge pixel the one across the column edge (q ^ 1). Both edges are
  // read as 16 pixels ordered by column or row, the corner last.
  logic [1:0]      row_quadrant;
  logic [1:0]      column_quadrant;
  logic [1:0]      diagonal_quadrant;
  logic [1:0][15:0] face_current;
  logic [1:0][15:0] face_previous;
  logic [1:0][15:0][1:0] face_tick;
  logic            diagonal_current;
  logic            diagonal_previous;
  logic [1:0]      diagonal_tick;

  assign row_quadrant      = stage_quadrant ^ 2'd2;
  assign column_quadrant   = stage_quadrant ^ 2'd1;
  assign diagonal_quadrant = stage_quadrant ^ 2'd3;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      face_current[0][k]  = map_valid[bank][row_quadrant][k];
      face_previous[0][k] = map_valid[!record_bank][row_quadrant][k];
      face_tick[0][k]     = map_tick[!record_bank][row_quadrant][k];
      face_current[1][k]  = map_valid[bank][column_quadrant][(k == 15) ? 15 : 16 + k];
      face_previous[1][k] = map_valid[!record_bank][column_quadrant][(k == 15) ? 15 : 16 + k];
      face_tick[1][k]     = map_tick[!record_bank][column_quadrant][(k == 15) ? 15 : 16 + k];
    end
    diagonal_current  = map_valid[bank][diagonal_quadrant][15];
    diagonal_previous = map_valid[!record_bank][diagonal_quadrant][15];
    diagonal_tick     = map_tick[!record_bank][diagonal_quadrant][15];
  end

  // ---------------------------------------------------------------------------
  // Link test
  // ---------------------------------------------------------------------------

  // Slots 0 to 2 are the facing pixels before, across and after the record's
  // pixel. Slots 3 and 4 are the column-edge pixels next to a corner, and
  // slot 5 the diagonal corner. Links are {record, slot, previous}.
  logic [1:0][5:0] slot_ok;
  logic [1:0][5:0] slot_current;
  logic [1:0][5:0] slot_previous;
  logic [1:0][5:0][1:0] slot_tick;
  logic [23:0]     links;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      slot_ok[r][0] = index[r] != 4'd0;
      slot_ok[r][1] = 1'b1;
      slot_ok[r][2] = index[r] != 4'd15;
      slot_ok[r][3] = corner[r];
      slot_ok[r][4] = corner[r];
      slot_ok[r][5] = corner[r];

      slot_current[r][0]  = face_current[on_column[r]][index[r] - 4'd1];
      slot_previous[r][0] = face_previous[on_column[r]][index[r] - 4'd1];
      slot_tick[r][0]     = face_tick[on_column[r]][index[r] - 4'd1];
      slot_current[r][1]  = face_current[on_column[r]][index[r]];
      slot_previous[r][1] = face_previous[on_column[r]][index[r]];
      slot_tick[r][1]     = face_tick[on_column[r]][index[r]];
      slot_current[r][2]  = face_current[on_column[r]][index[r] + 4'd1];
      slot_previous[r][2] = face_previous[on_column[r]][index[r] + 4'd1];
      slot_tick[r][2]     = face_tick[on_column[r]][index[r] + 4'd1];
      slot_current[r][3]  = face_current[1][14];
      slot_previous[r][3] = face_previous[1][14];
      slot_tick[r][3]     = face_tick[1][14];
      slot_current[r][4]  = face_current[1][15];
      slot_previous[r][4] = face_previous[1][15];
      slot_tick[r][4]     = face_tick[1][15];
      slot_current[r][5]  = diagonal_current;
      slot_previous[r][5] = diagonal_previous;
      slot_tick[r][5]     = diagonal_tick;

      for (int s = 0; s < 6; s++) begin
        links[12*r + 2*s]     = is_boundary[r] && slot_ok[r][s] && slot_current[r][s] && !stage_late;
        links[12*r + 2*s + 1] = is_boundary[r] && slot_ok[r][s] && adjacent[r]
                             && slot_previous[r][s] && slot_tick[r][s] > tick[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quadrant view
  // ---------------------------------------------------------------------------

  // The stage quadrant's 62 entries are selected once and shared by the
  // own-pixel read and the rename compare.
  logic                     view_valid [2][31];
  logic [1:0]               view_tick  [2][31];
  logic [LABEL_W-1:0]       view_label [2][31];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 31; p++) begin
        view_valid[b][p] = map_valid[b][stage_quadrant][p];
        view_tick[b][p]  = map_tick[b][stage_quadrant][p];
        view_label[b][p] = map_label[b][stage_quadrant][p];
      end
    end
  end

  // Keep the latest tick of the slice at the record's own pixel. Two
  // records at one pixel write once, with the later record's label and the
  // later of both ticks.
  logic            same_pixel;
  logic [1:0][1:0] new_tick;

  assign same_pixel = is_boundary[0] && is_boundary[1] && position[0] == position[1];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic       own_valid;
      logic [1:0] own_tick;
      logic [1:0] record_tick;

      own_valid   = view_valid[bank][position[r]] && !stage_late;
      own_tick    = view_tick[bank][position[r]];
      record_tick = tick[r];
      if (same_pixel && tick[r ^ 1] > tick[r]) begin
        record_tick = tick[r ^ 1];
      end
      new_tick[r] = (own_valid && own_tick > record_tick) ? own_tick : record_tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Map write
  // ---------------------------------------------------------------------------

  // Entries at one position share their data, so the two records of a cycle
  // need one mux per position. A rename keeps the entry's tick, which the
  // view holds in that cycle.
  logic [30:0]              write_first;
  logic [30:0]              write_second;
  logic [LABEL_W-1:0]       label_bus [31];
  logic [1:0]               tick_bus  [2][31];
  logic                     rename    [2][31];

  always_comb begin
    for (int p = 0; p < 31; p++) begin
      write_first[p]  = fire && is_boundary[0] && position[0] == 5'(p);
      write_second[p] = fire && is_boundary[1] && position[1] == 5'(p);
      if (is_join) begin
        label_bus[p] = survivor;
      end else if (write_second[p]) begin
        label_bus[p] = label[1];
      end else begin
        label_bus[p] = label[0];
      end
      for (int b = 0; b < 2; b++) begin
        if (is_join) begin
          tick_bus[b][p] = view_tick[b][p];
        end else begin
          tick_bus[b][p] = write_second[p] ? new_tick[1] : new_tick[0];
        end
        rename[b][p] = fire && is_join && view_valid[b][p] && view_label[b][p] == label[0];
      end
    end
  end

  // An end barrier clears both banks. Only the records after it are kept,
  // so no later record links to an entry from before the end. The end flags
  // have flops of their own, so that they add no logic to the bank select.
  logic [1:0] bank_write;
  logic [1:0] bank_clear;

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign bank_write[b] = record_bank == 1'(b) && !stage_drop;
    assign bank_clear[b] = advance_epoch && (bank != 1'(b) || stage_end);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      for (genvar p = 0; p < 31; p++) begin : g_pixel
        logic filled;
        logic written;
        logic clear;
        logic entry_clk;
        logic valid_clk;

        assign filled  = bank_write[b] && stage_quadrant == 2'(q) && (write_first[p] || write_second[p]);
        assign written = filled || (rename[b][p] && stage_quadrant == 2'(q));
        assign clear   = bank_clear[b];

        // A join renames the absorbed label in both banks of its quadrant,
        // so that the map holds only labels that are still roots. Clearing a
        // bank leaves its labels in place for links that still wait.
        cct_clock_gate u_gate (
          .clk         (clk),
          .enable      (written),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        cct_clock_gate u_valid_gate (
          .clk         (clk),
          .enable      (written || clear || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (valid_clk)
        );

        logic               stored_valid;
        logic [1:0]         stored_tick;
        logic [LABEL_W-1:0] stored_label;

        always_ff @(posedge entry_clk) begin
          stored_label <= label_bus[p];
          stored_tick  <= tick_bus[b][p];
        end

        always_ff @(posedge valid_clk or negedge rst_n) begin
          if (!rst_n) begin
            stored_valid <= 1'b0;
          end else begin
            stored_valid <= filled || !clear;
          end
        end

        assign map_valid[b][q][p] = stored_valid;
        assign map_tick[b][q][p]  = stored_tick;
        assign map_label[b][q][p] = stored_label;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (advance_epoch) begin
      bank <= !bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Link stage
  // ---------------------------------------------------------------------------

  logic [23:0]              link_left;
  logic                     join_left;
  logic [1:0]               link_quadrant;
  logic [1:0][LABEL_W-1:0]  link_label;
  logic [1:0][4:0]          link_position;
  logic [LABEL_W-1:0]       join_survivor;
  logic                     link_bank;
  logic                     pick;
  logic [4:0]               pick_index;
  logic                     pick_record;
  logic [2:0]               pick_slot;
  logic                     send_join;
  logic                     op_load;
  logic                     links_late;
  logic                     links_held;

  // Links of records after a barrier wait until the fragments of that
  // barrier are folded. They are the only links in the sequencer then,
  // because the stage fires only into an empty one.
  assign links_held = link_hold && links_late;
  assign link_busy  = link_left != '0 || join_left;
  assign op_load    = !op_valid || op_ready;
  assign pick       = link_left != '0 && (!pick_valid || op_load) && !links_held;
  assign send_join  = join_left && !pick_valid && op_load && !links_held;

  always_comb begin
    pick_index = '0;
    for (int i = 23; i >= 0; i--) begin
      if (link_left[i]) begin
        pick_index = 5'(i);
      end
    end
    pick_record = pick_index >= 5'd12;
    pick_slot   = 3'((pick_record ? pick_index - 5'd12 : pick_index) >> 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_left  <= '0;
      join_left  <= 1'b0;
      links_late <= 1'b0;
    end else if (fire) begin
      link_left  <= links;
      join_left  <= is_join;
      links_late <= link_hold || stage_late;
    end else begin
      if (pick) begin
        link_left[pick_index] <= 1'b0;
      end
      if (send_join) begin
        join_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      link_quadrant    <= stage_quadrant;
      link_label       <= label;
      link_position    <= position;
      join_survivor    <= survivor;
      link_bank        <= record_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------

  logic [LABEL_W+1:0] pick_x;
  logic [1:0]         pick_quadrant;
  logic [30:0]        pick_position;
  logic               pick_bank;
  logic [1:0]         target_quadrant;
  logic [4:0]         target_position;

  // The facing pixel of the picked slot, as in the link test
  always_comb begin
    logic [4:0] own;
    logic [3:0] step;

    own  = link_position[pick_record];
    step = own[3:0];
    if (pick_slot == 3'd0) begin
      step = own[3:0] - 4'd1;
    end else if (pick_slot == 3'd2) begin
      step = own[3:0] + 4'd1;
    end

    target_quadrant = link_quadrant ^ (own[4] ? 2'd1 : 2'd2);
    target_position = (own[4] && step != 4'd15) ? {1'b1, step} : {1'b0, step};

    if (pick_slot == 3'd3) begin
      target_quadrant = link_quadrant ^ 2'd1;
      target_position = 5'd30;
    end else if (pick_slot == 3'd4) begin
      target_quadrant = link_quadrant ^ 2'd1;
      target_position = 5'd15;
    end else if (pick_slot == 3'd5) begin
      target_quadrant = link_quadrant ^ 2'd3;
      target_position = 5'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick) begin
      pick_valid <= 1'b1;
    end else if (op_load) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_x        <= {link_quadrant, link_label[pick_record]};
      pick_quadrant <= target_quadrant;
      pick_position <= 31'(1) << target_position;
      pick_bank     <= link_bank ^ pick_index[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  // The pick register holds its position one-hot, so the facing label is
  // read through an AND-OR level per bank and quadrant and a small 8:1
  // choice, without a binary select that fans out over the whole map.
  logic [LABEL_W-1:0] facing_label [2][4];
  logic [LABEL_W-1:0] pick_label;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        facing_label[b][q] = '0;
        for (int p = 0; p < 31; p++) begin
          facing_label[b][q] = facing_label[b][q] | (map_label[b][q][p] & {LABEL_W{pick_position[p]}});
        end
      end
    end
    pick_label = facing_label[pick_bank][pick_quadrant];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_load) begin
      op_valid <= pick_valid || send_join;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load && pick_valid) begin
      op_join <= 1'b0;
      op_x    <= pick_x;
      op_y    <= {pick_quadrant, pick_label};
    end else if (op_load && send_join) begin
      op_join <= 1'b1;
      op_x    <= {link_quadrant, link_label[0]};
      op_y    <= {link_quadrant, join_survivor};
    end
  end

  assign links_idle = (!link_busy || links_late) && !pick_valid && !op_valid;

endmodule
