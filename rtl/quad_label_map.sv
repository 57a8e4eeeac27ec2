// ============================================================================
// quad_label_map.sv : two-slice label map and neighborhood read
// ============================================================================

module quad_label_map
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   advance,

  // Group entering the read stage
  input  logic [LANES-1:0]                       front_lanes,
  input  quad_hit_t [LANES-1:0]                  front_hits,
  input  logic                                   front_marker,
  input  logic [SLICE_W-1:0]                     front_slice,
  input  logic [SPLIT_W-1:0]                     front_split,
  input  logic                                   front_end,

  // Write port of the hits leaving the union stage
  input  logic [LANES-1:0]                       write_valid,
  input  quad_hit_t [LANES-1:0]                  write_hits,
  input  logic [LANES-1:0][INDEX_W-1:0]          write_label,
  input  logic [LANES-1:0][1:0]                  write_tick,
  input  logic [LANES-1:0][EPOCH_W-1:0]          write_epoch,

  // Neighborhood register
  output logic [LANES-1:0]                       map_lanes,
  output quad_hit_t [LANES-1:0]                  map_hits,
  output logic [LANES-1:0][EPOCH_W-1:0]          map_epoch,
  output logic [LANES-1:0]                       map_adjacent,
  output quad_slot_t [LANES-1:0][SLOTS-1:0]     map_current,
  output quad_slot_t [LANES-1:0][SLOTS-1:0]     map_previous,
  output logic [LANES-1:0]                       map_center_valid,
  output logic [LANES-1:0][1:0]                  map_center_tick,
  output logic                                   map_marker,
  output logic [SPLIT_W-1:0]                     map_split,
  output logic                                   map_end,
  output logic                                   map_marker_parity
);

  localparam int WORD_W = INDEX_W + 2;

  // ==========================================================================
  // Slice bookkeeping
  // ==========================================================================

  logic [1:0][SLICE_W-1:0]       tag;
  logic [1:0][EPOCH_W-1:0]       tag_epoch;
  logic [1:0]                    tag_valid;
  logic [EPOCH_W-1:0]            epoch;
  logic [SLICE_W-1:0]            last_marker;
  logic                          marker_seen;
  logic [SLICE_W-1:0]            last_marker_next;
  logic [SLICE_W-1:0]            front_slice_next;
  logic [LANES-1:0]              lane_post;
  logic [LANES-1:0][SLICE_W-1:0] lane_slice;
  logic [LANES-1:0]              lane_bank;
  logic [LANES-1:0][EPOCH_W-1:0] lane_epoch;
  logic [LANES-1:0]              lane_adjacent;
  logic [LANES-1:0]              lane_current_ok;
  logic [LANES-1:0]              lane_previous_ok;

  assign last_marker_next = last_marker + 1'b1;
  assign front_slice_next = front_slice + 1'b1;

  // A lane behind an end marker finds both banks empty and no previous
  // slice, whatever their tags still hold.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slice[lane] = front_hits[lane].ts[TS_W-1:2];
      lane_bank[lane]  = front_hits[lane].ts[2];
      lane_post[lane]  = front_marker && (lane >= int'(front_split));
      lane_epoch[lane] = epoch + {{(EPOCH_W-1){1'b0}}, lane_post[lane]};
      if (lane_post[lane]) begin
        lane_adjacent[lane] = !front_end && lane_slice[lane] == front_slice_next;
        lane_previous_ok[lane] = lane_adjacent[lane] && tag_valid[~lane_bank[lane]] && tag[~lane_bank[lane]] == front_slice;
      end else begin
        lane_adjacent[lane] = marker_seen && lane_slice[lane] == last_marker_next;
        lane_previous_ok[lane] = lane_adjacent[lane] && tag_valid[~lane_bank[lane]] && tag[~lane_bank[lane]] == last_marker;
      end
      lane_current_ok[lane] = !(lane_post[lane] && front_end) && tag_valid[lane_bank[lane]] && tag[lane_bank[lane]] == lane_slice[lane];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      epoch       <= '0;
      last_marker <= '0;
      marker_seen <= 1'b0;
    end else if (advance && front_marker) begin
      epoch       <= epoch + 1'b1;
      last_marker <= front_slice;
      marker_seen <= !front_end;
    end
  end

  // ==========================================================================
  // Bank tags
  // ==========================================================================

  // The first hit of a new slice clears its bank; reads of that bank in the
  // same cycle already miss on the old tag. An end marker empties both
  // banks, so only a lane behind it leaves its bank's tag valid.
  logic                    end_taken;
  logic [1:0][SLICE_W-1:0] tag_next;
  logic [1:0][EPOCH_W-1:0] tag_epoch_next;
  logic [1:0]              tag_valid_next;
  logic [1:0]              bank_claim;
  logic [1:0]              bank_clear;

  assign end_taken = advance && front_marker && front_end;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tag_next[bank]       = tag[bank];
      tag_epoch_next[bank] = tag_epoch[bank];
      tag_valid_next[bank] = tag_valid[bank] && !end_taken;
      bank_claim[bank]     = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (front_lanes[lane] && lane_bank[lane] == bank[0] && !lane_current_ok[lane]) begin
          bank_claim[bank] = 1'b1;
          if (advance) begin
            tag_next[bank]       = lane_slice[lane];
            tag_epoch_next[bank] = lane_epoch[lane];
            tag_valid_next[bank] = !end_taken || lane_post[lane];
          end
        end
      end
      bank_clear[bank] = advance && bank_claim[bank];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tag       <= '0;
      tag_epoch <= '0;
      tag_valid <= '0;
    end else begin
      tag       <= tag_next;
      tag_epoch <= tag_epoch_next;
      tag_valid <= tag_valid_next;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // A hit whose slice no longer owns its bank is not written. A bank that
  // the read stage clears in the same cycle has passed to a newer slice.
  // Slices can repeat after an end marker, so the epoch must match as well.
  // Only written lanes decode, since an idle lane may still hold a stale hit
  // on the same pixel.
  logic [LANES-1:0]              write_owned;
  logic [LANES-1:0][1:0][15:0]   write_claim;
  logic [LANES-1:0][1:0][15:0]   write_row;
  logic [LANES-1:0][15:0]        write_col;
  logic [LANES-1:0][WORD_W-1:0]  write_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_owned[lane] = write_valid[lane] && tag_valid[write_hits[lane].ts[2]] && tag[write_hits[lane].ts[2]] == write_hits[lane].ts[TS_W-1:2]
                          && tag_epoch[write_hits[lane].ts[2]] == write_epoch[lane];
      write_claim[lane] = '0;
      write_col[lane]   = '0;
      if (write_owned[lane]) begin
        write_claim[lane][write_hits[lane].ts[2]][write_hits[lane].row] = 1'b1;
        write_col[lane][write_hits[lane].col] = 1'b1;
      end
      write_row[lane]  = advance ? write_claim[lane] : '0;
      write_word[lane] = {write_label[lane], write_tick[lane]};
    end
  end

  // ==========================================================================
  // Pixel cells
  // ==========================================================================

  logic [1:0][15:0][15:0]              store_valid;
  logic [1:0][15:0][15:0][WORD_W-1:0]  store_word;

  // One clock gate serves a row of one bank, which keeps the gate count and
  // the simulator's clock events low. A bank clear opens every row gate of
  // the bank and drops the valid bits alone.
  // The gates open on the requests alone, without advance, which settles
  // late and would have to reach a gate that is clocked about 1.5 ns ahead
  // of its registers. A row opened while the group is held keeps its values.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < 16; row++) begin : g_row

      logic row_written;
      logic gated_clk;

      always_comb begin
        row_written = bank_claim[bank];
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_claim[lane][bank][row]) begin
            row_written = 1'b1;
          end
        end
      end

      cct_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (row_written),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // The highest lane on a pixel carries the newest tick. The selects are
      // one-hot with the hold term, so each bit is one AND-OR gate.
      logic [15:0][LANES-1:0]  take;
      logic [15:0]             hold;
      logic [15:0]             valid_next;
      logic [15:0][WORD_W-1:0] word_next;

      always_comb begin
        for (int col = 0; col < 16; col++) begin
          hold[col] = 1'b1;
          for (int lane = LANES - 1; lane >= 0; lane--) begin
            take[col][lane] = hold[col] && write_row[lane][bank][row] && write_col[lane][col];
            hold[col]       = hold[col] && !(write_row[lane][bank][row] && write_col[lane][col]);
          end
          word_next[col] = hold[col] ? store_word[bank][row][col] : '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (take[col][lane]) begin
              word_next[col] = word_next[col] | write_word[lane];
            end
          end
          valid_next[col] = !bank_clear[bank] && (!hold[col] || store_valid[bank][row][col]);
        end
      end

      always_ff @(posedge gated_clk) begin
        for (int col = 0; col < 16; col++) begin
          store_valid[bank][row][col] <= valid_next[col];
          store_word[bank][row][col]  <= word_next[col];
        end
      end

    end
  end

  // ==========================================================================
  // Residue classes
  // ==========================================================================

  // Rows r-1, r and r+1 fall in the three residue classes modulo 3, one each,
  // so a 3x3 read takes one row and one column per class from at most six.
  quad_entry_t [1:0][2:0][5:0][15:0] class_rows;

  for (genvar bank = 0; bank < 2; bank++) begin : g_class_bank
    for (genvar residue = 0; residue < 3; residue++) begin : g_class_residue
      for (genvar step = 0; step < 6; step++) begin : g_class_step
        for (genvar col = 0; col < 16; col++) begin : g_class_col
          if (3 * step + residue < 16) begin : g_present
            assign class_rows[bank][residue][step][col] = {store_valid[bank][3*step+residue][col], store_word[bank][3*step+residue][col]};
          end else begin : g_absent
            assign class_rows[bank][residue][step][col] = '0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Neighborhood read
  // ==========================================================================

  quad_slot_t [LANES-1:0][SLOTS-1:0] slot_current;
  quad_slot_t [LANES-1:0][SLOTS-1:0] slot_previous;
  logic [LANES-1:0]                  center_valid;
  logic [LANES-1:0][1:0]             center_tick;

  // First valid entry of a run of neighbors
  function automatic quad_slot_t pick(input quad_entry_t first, input quad_entry_t second, input quad_entry_t third);
    quad_entry_t chosen;
    chosen = first.valid ? first : second.valid ? second : third;
    return {chosen.valid, chosen.label};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read

    logic [2:0][5:0]                  row_pick;
    logic [2:0][5:0]                  col_pick;
    logic [2:0][2:0]                  row_class;
    logic [2:0][2:0]                  col_class;
    quad_entry_t [1:0][2:0][15:0]     class_row;
    quad_entry_t [1:0][2:0][2:0]      class_entry;
    quad_entry_t [1:0][2:0][2:0]      column_order;
    quad_entry_t [1:0][NEIGHBORS-1:0] window;
    quad_entry_t [NEIGHBORS-1:0]      current;
    quad_entry_t [NEIGHBORS-1:0]      previous;

    // Each select is decoded from the hit's row or column, so every array
    // index below is a loop constant. A residue index computed modulo 3 never
    // passes 2, but synthesis could not prove it and took the read as open.
    always_comb begin
      for (int residue = 0; residue < 3; residue++) begin
        for (int step = 0; step < 6; step++) begin
          row_pick[residue][step] = 3 * step + residue < 16 && int'(front_hits[lane].row) + 1 >= 3 * step + residue && int'(front_hits[lane].row) <= 3 * step + residue + 1;
          col_pick[residue][step] = 3 * step + residue < 16 && int'(front_hits[lane].col) + 1 >= 3 * step + residue && int'(front_hits[lane].col) <= 3 * step + residue + 1;
        end
      end
      for (int offset = 0; offset < 3; offset++) begin
        for (int residue = 0; residue < 3; residue++) begin
          row_class[offset][residue] = (int'(front_hits[lane].row) + offset + 2) % 3 == residue;
          col_class[offset][residue] = (int'(front_hits[lane].col) + offset + 2) % 3 == residue;
        end
      end
    end

    // One row, then one column, per class
    always_comb begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int residue = 0; residue < 3; residue++) begin
          class_row[bank][residue] = '0;
          for (int step = 0; step < 6; step++) begin
            if (row_pick[residue][step]) begin
              class_row[bank][residue] = class_row[bank][residue] | class_rows[bank][residue][step];
            end
          end
          for (int col_residue = 0; col_residue < 3; col_residue++) begin
            class_entry[bank][residue][col_residue] = '0;
            for (int step = 0; step < 6; step++) begin
              if (3 * step + col_residue < 16 && col_pick[col_residue][step]) begin
                class_entry[bank][residue][col_residue] = class_entry[bank][residue][col_residue] | class_row[bank][residue][3*step+col_residue];
              end
            end
          end
        end
      end
    end

    // Back to neighbor order, columns first
    always_comb begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row_residue = 0; row_residue < 3; row_residue++) begin
          for (int col_offset = 0; col_offset < 3; col_offset++) begin
            column_order[bank][row_residue][col_offset] = '0;
            for (int col_residue = 0; col_residue < 3; col_residue++) begin
              if (col_class[col_offset][col_residue]) begin
                column_order[bank][row_residue][col_offset] = column_order[bank][row_residue][col_offset] | class_entry[bank][row_residue][col_residue];
              end
            end
          end
        end
        for (int row_offset = 0; row_offset < 3; row_offset++) begin
          for (int col_offset = 0; col_offset < 3; col_offset++) begin
            window[bank][3*row_offset+col_offset] = '0;
            for (int row_residue = 0; row_residue < 3; row_residue++) begin
              if (row_class[row_offset][row_residue]) begin
                window[bank][3*row_offset+col_offset] = window[bank][3*row_offset+col_offset] | column_order[bank][row_residue][col_offset];
              end
            end
          end
        end
      end
    end

    always_comb begin
      for (int position = 0; position < NEIGHBORS; position++) begin
        current[position]        = window[lane_bank[lane]][position];
        previous[position]       = window[~lane_bank[lane]][position];
        current[position].valid  = window[lane_bank[lane]][position].valid && lane_current_ok[lane];
        previous[position].valid = window[~lane_bank[lane]][position].valid && lane_previous_ok[lane] && window[~lane_bank[lane]][position].tick > front_hits[lane].ts[1:0];
      end
    end

    // Adjacent entries of one slice share a class, so four entries per bank
    // stand for all nine.
    always_comb begin
      slot_current[lane][0]  = pick(current[POS_CENTER], current[POS_N], current[POS_NE]);
      slot_current[lane][1]  = pick(current[POS_E], current[POS_SE], '0);
      slot_current[lane][2]  = pick(current[POS_S], current[POS_SW], '0);
      slot_current[lane][3]  = pick(current[POS_W], current[POS_NW], '0);
      slot_previous[lane][0] = pick(previous[POS_CENTER], previous[POS_N], previous[POS_NE]);
      slot_previous[lane][1] = pick(previous[POS_E], previous[POS_SE], '0);
      slot_previous[lane][2] = pick(previous[POS_S], previous[POS_SW], '0);
      slot_previous[lane][3] = pick(previous[POS_W], previous[POS_NW], '0);
      center_valid[lane]     = current[POS_CENTER].valid;
      center_tick[lane]      = current[POS_CENTER].tick;
    end

  end

  // ==========================================================================
  // Neighborhood register
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      map_lanes  <= '0;
      map_marker <= 1'b0;
    end else if (advance) begin
      map_lanes  <= front_lanes;
      map_marker <= front_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      map_hits          <= front_hits;
      map_epoch         <= lane_epoch;
      map_adjacent      <= lane_adjacent;
      map_current       <= slot_current;
      map_previous      <= slot_previous;
      map_center_valid  <= center_valid;
      map_center_tick   <= center_tick;
      map_split         <= front_split;
      map_end           <= front_end;
      map_marker_parity <= epoch[0];
    end
  end

endmodule
