// ============================================================================
// cct_dispatch.sv : bucket reads, steering and slice markers
// ============================================================================

module cct_dispatch
  import cct_pkg::*;
#(
  parameter int LANES       = QUAD_LANES,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        func_enable,

  // Bucket ring
  input  logic [7:0]                  slot_used,
  input  logic [7:0]                  slot_open,
  input  logic [8*BUCKET_W-1:0]       slot_tag,
  input  logic [8*4-1:0]              slot_seq,
  output logic                        bucket_done,
  output logic [2:0]                  done_slot,

  // End markers
  input  logic                        end_limit,
  input  logic                        end_request,
  input  logic [BUCKET_W-1:0]         end_bucket,
  input  logic                        end_known,
  output logic                        end_sent,

  // Store tables
  output logic [2:0]                  read_slot,
  output logic [1:0]                  read_slice,
  input  logic                        read_chain_valid,
  input  logic [7:0]                  read_chain_head,
  input  logic [7:0]                  read_chain_tail,
  input  logic [7:0]                  read_chain_mask,
  output logic [7:0]                  table_page,
  input  logic [7:0]                  table_next,
  output logic                        free_valid,
  output logic [7:0]                  free_page,

  // Memory port 1
  output logic [3:0]                  mem_csb1,
  output logic [4*9-1:0]              mem_addr1,
  input  logic [4*64-1:0]             mem_dout1,

  // Quadrants
  output logic [4*LANES-1:0]          lane_valid,
  output logic [4*LANE_W*LANES-1:0]   lane_data,
  input  logic [3:0]                  lane_ready,
  output logic [3:0]                  slice_valid,
  input  logic [3:0]                  slice_ready,
  output logic [4*SLICE_W-1:0]        slice_number,
  output logic [4*SPLIT_W-1:0]        slice_split,
  output logic [3:0]                  slice_end,
  output logic [3:0]                  ev_dispatched
);

  localparam logic [5:0] SETTLE = 6'd63;
  localparam int         RETURN_DEPTH = 4;
  localparam int         RW = $clog2(RETURN_DEPTH);

  // Serial a > b
  function automatic logic later_than(input logic [BUCKET_W-1:0] a, input logic [BUCKET_W-1:0] b);
    logic [BUCKET_W-1:0] diff;
    diff = a - b;
    return ~diff[BUCKET_W-1] & (a != b);
  endfunction

  // ==========================================================================
  // Epochs
  // ==========================================================================

  // Every slice walked is an epoch, four to a bucket, so epoch[1:0] is the
  // slice within its bucket and epoch[2] picks one of two bucket tags. Each
  // quadrant counts the slice markers it has been shown, end markers aside.
  // A bucket starts only when every quadrant has been shown all markers of
  // the bucket before the last, so the tag it overwrites is no longer read.
  logic [3:0]          walk_epoch;
  logic [3:0]          shown [4];
  logic [3:0]          slice_counted;
  logic [BUCKET_W-1:0] bucket_tag [2];
  logic                bucket_room;

  always_comb begin
    bucket_room = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (4'(walk_epoch - shown[q]) > 4'd4) begin
        bucket_room = 1'b0;
      end
    end
  end

  assign slice_counted = slice_valid & ~slice_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        shown[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        shown[q] <= shown[q] + 4'(slice_counted[q]);
      end
    end
  end

  // ==========================================================================
  // Walker: one page or slice marker per cycle, in bucket and slice order
  // ==========================================================================

  logic       walk_active;
  logic [2:0] walk_slot;
  logic [1:0] walk_slice;
  logic       walk_in_chain;
  logic [3:0] walk_seq;

  logic       item_valid;
  logic [7:0] item_page;
  logic [7:0] item_tail;
  logic [7:0] item_tail_mask;
  logic [2:0] item_epoch;
  logic       item_marker;
  logic       item_end;
  logic       item_final_slice;
  logic [2:0] item_slot;
  logic       item_last;

  logic [7:0] page_fifo_page        [4];
  logic [7:0] page_fifo_mask        [4];
  logic [2:0] page_fifo_epoch       [4];
  logic       page_fifo_marker      [4];
  logic       page_fifo_end         [4];
  logic       page_fifo_bucket_last [4];
  logic [2:0] page_fifo_slot        [4];
  logic [1:0] page_fifo_read;
  logic [2:0] page_fifo_count;

  logic [7:0] ready_slots;
  logic [2:0] found_slot;
  logic       start;
  logic       room;
  logic       chain_end;
  logic       emit;
  logic       emit_marker;
  logic [7:0] emit_page;

  assign read_slot  = walk_slot;
  assign read_slice = walk_slice;
  assign table_page = item_page;

  // Next closed bucket
  always_comb begin
    found_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      ready_slots[s] = slot_used[s] & ~slot_open[s] & (slot_seq[4*s +: 4] == walk_seq);
      if (ready_slots[s]) begin
        found_slot = 3'(s);
      end
    end
  end

  // Whether a page ends its chain is decided a cycle after it is emitted,
  // from the item register, to keep the compare off the next-page table's
  // read. The slice's marker is emitted in that cycle. A slice without a
  // chain emits its marker alone.
  assign item_last   = item_page == item_tail;
  assign chain_end   = walk_in_chain & item_last;

  assign room        = (3'(page_fifo_count) + 3'(item_valid)) <= 3'd3;
  assign emit        = func_enable & walk_active & room;
  assign emit_marker = walk_in_chain ? chain_end : ~read_chain_valid;
  assign emit_page   = walk_in_chain ? table_next : read_chain_head;

  // When dispatch has caught up with the closed buckets, the next one waits
  // SETTLE cycles. The lanes then keep that much work in hand against the
  // jitter of closing times, which would otherwise show as bubbles at full rate.
  logic [5:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE;
    end else if (walk_active) begin
      settle <= '0;
    end else if (ready_slots == '0) begin
      settle <= SETTLE;
    end else if (settle != '0) begin
      settle <= settle - 6'd1;
    end
  end

  // End marker. While an end is due after bucket F, no later bucket starts,
  // and the end leaves once the next closed bucket is later than F or none
  // is left. The next bucket's tag is registered and compared with F in the
  // following cycle, and both decisions are registered again. They cannot go
  // stale, because the next bucket stays the same until it starts, a walk
  // lasts longer than the two cycles, F only moves later, and no bucket up
  // to F closes once the end is requested. A decision counts only from a
  // tag taken while the end was already due.
  logic [BUCKET_W-1:0] next_tag;
  logic                next_found;
  logic                next_limit;
  logic                next_request;
  logic                end_beyond;
  logic                end_fit;
  logic                end_clear;
  logic                end_emit;

  always_ff @(posedge clk) begin
    next_tag <= slot_tag[BUCKET_W*found_slot +: BUCKET_W];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_found   <= 1'b0;
      next_limit   <= 1'b0;
      next_request <= 1'b0;
    end else begin
      next_found   <= (ready_slots != '0);
      next_limit   <= end_limit;
      next_request <= end_request;
    end
  end

  assign end_beyond = ~end_known | later_than(next_tag, end_bucket);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_fit   <= 1'b0;
      end_clear <= 1'b0;
    end else begin
      end_fit   <= end_limit & next_limit & next_found & ~end_beyond;
      end_clear <= end_request & next_request & (~next_found | end_beyond);
    end
  end

  assign end_emit = func_enable & ~walk_active & end_request & end_clear & room;
  assign end_sent = end_emit;

  assign start = func_enable & ~walk_active & (ready_slots != '0) & (settle == '0) & bucket_room &
                 (~end_limit | end_fit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active   <= 1'b0;
      walk_slot     <= '0;
      walk_slice    <= '0;
      walk_in_chain <= 1'b0;
      walk_seq      <= '0;
      walk_epoch    <= '0;
      item_valid    <= 1'b0;
    end else begin
      item_valid <= emit | end_emit;
      if (start) begin
        walk_active <= 1'b1;
        walk_slot   <= found_slot;
        walk_slice  <= '0;
        walk_seq    <= walk_seq + 4'd1;
      end else if (emit & emit_marker) begin
        walk_in_chain <= 1'b0;
        walk_slice    <= walk_slice + 2'd1;
        walk_epoch    <= walk_epoch + 4'd1;
        if (walk_slice == 2'd3) begin
          walk_active <= 1'b0;
        end
      end else if (emit) begin
        walk_in_chain <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bucket_tag[walk_epoch[2]] <= slot_tag[BUCKET_W*found_slot +: BUCKET_W];
    end
    if (emit | end_emit) begin
      item_page        <= emit_page;
      item_tail        <= read_chain_tail;
      item_tail_mask   <= read_chain_mask;
      item_marker      <= emit_marker | end_emit;
      item_end         <= end_emit;
      item_final_slice <= (walk_slice == 2'd3) & ~end_emit;
      item_slot        <= walk_slot;
    end
    if (emit) begin
      item_epoch <= walk_epoch[2:0];
    end
  end

  // ==========================================================================
  // Page FIFO
  // ==========================================================================

  logic [7:0] head_page;
  logic [7:0] head_mask;
  logic       head_marker;
  logic       head_valid;
  logic [1:0] word_used;
  logic       word;
  logic       last_word;
  logic       issue_phase;
  logic       credit;
  logic       issue_read;
  logic       issue_marker;
  logic       pop;
  logic [1:0] page_fifo_write;

  assign head_valid      = (page_fifo_count != '0);
  assign head_page       = page_fifo_page[page_fifo_read];
  assign head_mask       = page_fifo_mask[page_fifo_read];
  assign head_marker     = page_fifo_marker[page_fifo_read];
  assign page_fifo_write = page_fifo_read + 2'(page_fifo_count);

  always_ff @(posedge clk) begin
    if (item_valid) begin
      page_fifo_page[page_fifo_write]        <= item_page;
      page_fifo_mask[page_fifo_write]        <= item_last ? item_tail_mask : 8'hff;
      page_fifo_epoch[page_fifo_write]       <= item_epoch;
      page_fifo_marker[page_fifo_write]      <= item_marker;
      page_fifo_end[page_fifo_write]         <= item_end;
      page_fifo_bucket_last[page_fifo_write] <= item_marker & item_final_slice;
      page_fifo_slot[page_fifo_write]        <= item_slot;
    end
  end

  // ==========================================================================
  // Read issue: one word of all four banks, or one marker, per cycle
  // ==========================================================================

  logic          stage_valid  [3];
  logic          stage_marker [3];
  logic          stage_end    [3];
  logic [3:0]    stage_slots  [3];
  logic [2:0]    stage_epoch  [3];
  logic [RW:0]   return_count;
  logic [RW-1:0] return_read;
  logic [2:0]    in_flight;
  logic          pop_return;

  // A marker takes an issue slot and a return entry like a word, so that it
  // reaches the quadrant queues behind every hit of its slice.
  assign in_flight    = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign credit       = (4'(return_count) + 4'(in_flight)) < 4'(RETURN_DEPTH);
  assign word_used    = {head_mask[7:4] != '0, head_mask[3:0] != '0};
  assign word         = ~(word_used[0] & ~issue_phase);
  assign last_word    = word | ~word_used[1];
  assign issue_read   = func_enable & head_valid & ~head_marker & credit;
  assign issue_marker = func_enable & head_valid & head_marker & credit;
  assign pop          = issue_marker | (issue_read & last_word);

  // A page returns to the free list once its last word is read, and a
  // bucket is done with the marker of its last slice.
  assign free_valid  = issue_read & last_word;
  assign free_page   = head_page;
  assign bucket_done = pop & page_fifo_bucket_last[page_fifo_read];
  assign done_slot   = page_fifo_slot[page_fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_fifo_read  <= '0;
      page_fifo_count <= '0;
      issue_phase     <= 1'b0;
      mem_csb1        <= '1;
      for (int k = 0; k < 3; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      page_fifo_read  <= page_fifo_read + 2'(pop);
      page_fifo_count <= page_fifo_count + 3'(item_valid) - 3'(pop);
      if (pop) begin
        issue_phase <= 1'b0;
      end else if (issue_read) begin
        issue_phase <= 1'b1;
      end
      mem_csb1       <= issue_read ? ~head_mask[4*word +: 4] : 4'hf;
      stage_valid[0] <= issue_read | issue_marker;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  // Each macro gets its own address register at its port-1 corner
  logic [8:0] read_address [4];

  always_ff @(posedge clk) begin
    if (issue_read) begin
      for (int b = 0; b < 4; b++) begin
        read_address[b] <= {head_page, word};
      end
    end
    if (issue_read | issue_marker) begin
      stage_slots[0]  <= issue_marker ? 4'd0 : head_mask[4*word +: 4];
      stage_marker[0] <= issue_marker;
      stage_end[0]    <= issue_marker & page_fifo_end[page_fifo_read];
      stage_epoch[0]  <= page_fifo_epoch[page_fifo_read];
    end
    for (int k = 1; k < 3; k++) begin
      stage_slots[k]  <= stage_slots[k-1];
      stage_marker[k] <= stage_marker[k-1];
      stage_end[k]    <= stage_end[k-1];
      stage_epoch[k]  <= stage_epoch[k-1];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mem_addr1[9*b +: 9] = read_address[b];
    end
  end

  // ==========================================================================
  // Return FIFO: read data registered at E3
  // ==========================================================================

  // A hit keeps its quadrant, local coordinates, tick and adc. The rest of
  // its timestamp is the slice of its epoch.
  logic [1:0]    return_quad   [RETURN_DEPTH][4];
  logic [17:0]   return_hit    [RETURN_DEPTH][4];
  logic [3:0]    return_slots  [RETURN_DEPTH];
  logic [2:0]    return_epoch  [RETURN_DEPTH];
  logic          return_marker [RETURN_DEPTH];
  logic          return_end    [RETURN_DEPTH];
  logic [RW-1:0] return_write;
  logic [1:0]    read_quad [4];
  logic [17:0]   read_hit  [4];
  logic [63:0]   read_word;

  assign return_write = RW'(return_read + RW'(return_count));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_word    = mem_dout1[64*b +: 64];
      read_quad[b] = {read_word[HIT_ROW_LSB+4], read_word[HIT_COL_LSB+4]};
      read_hit[b]  = {read_word[HIT_ADC_LSB +: 8],
                      read_word[HIT_TS_LSB +: 2],
                      read_word[HIT_COL_LSB +: 4] ^ {4{read_word[HIT_COL_LSB+4]}},
                      read_word[HIT_ROW_LSB +: 4] ^ {4{read_word[HIT_ROW_LSB+4]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int b = 0; b < 4; b++) begin
        return_quad[return_write][b] <= read_quad[b];
        return_hit[return_write][b]  <= read_hit[b];
      end
      return_slots[return_write]  <= stage_slots[2];
      return_epoch[return_write]  <= stage_epoch[2];
      return_marker[return_write] <= stage_marker[2];
      return_end[return_write]    <= stage_end[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_read  <= '0;
      return_count <= '0;
    end else begin
      return_read  <= RW'(return_read + RW'(pop_return));
      return_count <= return_count + (RW+1)'(stage_valid[2]) - (RW+1)'(pop_return);
    end
  end

  // ==========================================================================
  // Steering into the quadrant queues
  // ==========================================================================

  // Each queue takes the oldest hits of the head word that it has room for,
  // and the word leaves once every hit of it has been taken. A marker entry
  // goes into every queue, each as soon as it has room. The taken bits
  // stand for the word's slots, or for the quadrants at a marker.
  logic            return_head;
  logic            marker_head;
  logic [3:0]      head_taken;
  logic [3:0]      remaining;
  logic [3:0]      select [4];
  logic [3:0]      member [4];
  logic [3:0]      queue_room [4];
  logic [3:0]      taken_now;
  logic [3:0]      marker_now;
  logic [2:0]      rank;
  logic [4*18-1:0] queue_hits;

  assign return_head = (return_count != '0);
  assign marker_head = return_head & return_marker[return_read];
  assign remaining   = (return_head & ~marker_head) ? (return_slots[return_read] & ~head_taken) : 4'd0;

  always_comb begin
    taken_now = '0;
    for (int q = 0; q < 4; q++) begin
      rank = '0;
      for (int j = 0; j < 4; j++) begin
        member[q][j] = remaining[j] & (return_quad[return_read][j] == 2'(q));
        select[q][j] = func_enable & member[q][j] & queue_room[q][rank[1:0]];
        rank         = rank + 3'(member[q][j]);
      end
      taken_now     = taken_now | select[q];
      marker_now[q] = func_enable & marker_head & ~head_taken[q] & queue_room[q][0];
    end
    for (int j = 0; j < 4; j++) begin
      queue_hits[18*j +: 18] = return_hit[return_read][j];
    end
  end

  assign pop_return = marker_head ? ((~head_taken & ~marker_now) == '0)
                                  : (return_head & ((remaining & ~taken_now) == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_taken <= '0;
    end else if (pop_return) begin
      head_taken <= '0;
    end else begin
      head_taken <= head_taken | taken_now | marker_now;
    end
  end

  // The choice is registered before the queues' bank crossbars, and each
  // queue books its entries in the cycle of the choice, so that room stays
  // exact.
  logic [3:0]      steer_select [4];
  logic [3:0]      steer_marker;
  logic [4*18-1:0] steer_hits;
  logic [2:0]      steer_epoch;
  logic            steer_end;
  logic [2:0]      book [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      book[q] = 3'(marker_now[q]) + 3'(select[q][0]) + 3'(select[q][1]) + 3'(select[q][2]) + 3'(select[q][3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_marker <= '0;
      for (int q = 0; q < 4; q++) begin
        steer_select[q] <= '0;
      end
    end else begin
      steer_marker <= marker_now;
      for (int q = 0; q < 4; q++) begin
        steer_select[q] <= select[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_head) begin
      steer_hits  <= queue_hits;
      steer_epoch <= return_epoch[return_read];
      steer_end   <= return_end[return_read];
    end
  end

  // ==========================================================================
  // Quadrant queues
  // ==========================================================================

  logic [2*BUCKET_W-1:0] bucket_tags;

  assign bucket_tags = {bucket_tag[1], bucket_tag[0]};

  for (genvar q = 0; q < 4; q++) begin : g_quad
    cct_quad_queue #(
      .LANES (LANES),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (func_enable),
      .book         (book[q]),
      .write_select (steer_select[q]),
      .write_hits   (steer_hits),
      .write_marker (steer_marker[q]),
      .write_epoch  (steer_epoch),
      .write_end    (steer_end),
      .room         (queue_room[q]),
      .bucket_tags  (bucket_tags),
      .lane_ready   (lane_ready[q]),
      .lane_valid   (lane_valid[LANES*q +: LANES]),
      .lane_data    (lane_data[LANE_W*LANES*q +: LANE_W*LANES]),
      .slice_ready  (slice_ready[q]),
      .slice_valid  (slice_valid[q]),
      .slice_number (slice_number[SLICE_W*q +: SLICE_W]),
      .slice_split  (slice_split[SPLIT_W*q +: SPLIT_W]),
      .slice_end    (slice_end[q])
    );
  end

  always_comb begin
    ev_dispatched = '0;
    for (int k = 0; k < 4*LANES; k++) begin
      ev_dispatched = ev_dispatched + 4'(lane_valid[k]);
    end
  end

endmodule
