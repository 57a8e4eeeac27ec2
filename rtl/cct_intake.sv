// ============================================================================
// cct_intake.sv : hit ports, late rule and bucket ring
// ============================================================================

module cct_intake
  import cct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  func_enable,

  // Hit streams
  input  logic                  hit0_valid,
  output logic                  hit0_ready,
  input  logic [63:0]           hit0_data,
  input  logic                  hit1_valid,
  output logic                  hit1_ready,
  input  logic [63:0]           hit1_data,

  // Commands
  input  logic                  flush_req,
  input  logic [31:0]           idle_limit,

  // Store requests
  output logic                  head0_valid,
  output logic                  head1_valid,
  output logic [48:0]           head0_word,
  output logic [48:0]           head1_word,
  output logic [31:0]           head0_chain,
  output logic [31:0]           head1_chain,
  input  logic                  room0,
  input  logic                  room1_after0,
  input  logic                  room1_alone,
  input  logic                  conflict1,
  input  logic                  store_full,
  output logic [1:0]            write,

  // End markers
  output logic                  end_limit,
  output logic                  end_request,
  output logic [BUCKET_W-1:0]   end_bucket,
  output logic                  end_known,
  input  logic                  end_sent,

  // Bucket ring
  output logic [7:0]            slot_used,
  output logic [7:0]            slot_open,
  output logic [8*BUCKET_W-1:0] slot_tag,
  output logic [8*4-1:0]        slot_seq,
  input  logic                  bucket_done,
  input  logic [2:0]            done_slot,

  // Status
  output logic [1:0]            ev_accepted,
  output logic [1:0]            ev_parity_drop,
  output logic [1:0]            ev_late_drop,
  output logic                  store_empty
);

  localparam int BUCKET_LSB = HIT_TS_LSB + 4;
  localparam int CHAIN_LSB  = HIT_TS_LSB + 2;

  // Serial a > b, with the inequality taken from the operands so that it
  // runs beside the subtraction rather than after it
  function automatic logic later_than(input logic [BUCKET_W-1:0] a, input logic [BUCKET_W-1:0] b);
    logic [BUCKET_W-1:0] diff;
    diff = a - b;
    return ~diff[BUCKET_W-1] & (a != b);
  endfunction

  // Ring distance within an advance of diff buckets, which saturates at 8
  function automatic logic in_advance(input logic [2:0] distance, input logic [BUCKET_W-1:0] diff);
    return (diff[BUCKET_W-1:3] != '0) | (distance <= diff[2:0]);
  endfunction

  function automatic logic [31:0] chain_select(input logic [63:0] word);
    return 32'd1 << word[CHAIN_LSB +: 5];
  endfunction

  function automatic logic [3:0] quarter_parity(input logic [63:0] word);
    for (int q = 0; q < 4; q++) begin
      quarter_parity[q] = ^word[16*q +: 16];
    end
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic                present_valid;
  logic [BUCKET_W-1:0] present;
  logic [BUCKET_W-1:0] closed;
  logic [BUCKET_W-1:0] closed_p4;
  logic                flush_asked;
  logic                flush_valid;
  logic                flush_apply;
  logic                flush_close;
  logic                flush_raise;
  logic [2:0]          flush_near;
  logic [12:0]         end_low_p4;
  logic                end_busy;
  logic                frozen;
  logic                restart_pending;
  logic                hold;
  logic                page_wait;
  logic [31:0]         idle_left;
  logic                idle_due;
  logic [3:0]          close_count;
  logic [BUCKET_W-1:0] tag  [8];
  logic [3:0]          seq  [8];

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  logic        port_enable;
  logic [1:0]  consume;
  logic [1:0]  head_valid;
  logic [84:0] head0_data;
  logic [84:0] head1_data;

  assign port_enable = func_enable & ~hold & ~restart_pending & ~frozen;

  // The buffers keep the used fields, the parity of each 16-bit quarter and
  // the slice chain as one-hot. The quarters are joined behind the buffer to
  // keep the port's path short, and the store selects chains by the one-hot
  // field.
  cct_skid_buffer #(.WIDTH(85)) u_skid0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (port_enable),
    .in_valid  (hit0_valid),
    .in_ready  (hit0_ready),
    .in_data   ({chain_select(hit0_data), quarter_parity(hit0_data), hit0_data[48:0]}),
    .out_valid (head_valid[0]),
    .out_ready (consume[0]),
    .out_data  (head0_data)
  );

  cct_skid_buffer #(.WIDTH(85)) u_skid1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (port_enable),
    .in_valid  (hit1_valid),
    .in_ready  (hit1_ready),
    .in_data   ({chain_select(hit1_data), quarter_parity(hit1_data), hit1_data[48:0]}),
    .out_valid (head_valid[1]),
    .out_ready (consume[1]),
    .out_data  (head1_data)
  );

  // ==========================================================================
  // Head fields
  // ==========================================================================

  assign head0_valid = head_valid[0];
  assign head1_valid = head_valid[1];
  assign head0_word  = head0_data[48:0];
  assign head1_word  = head1_data[48:0];
  assign head0_chain = head0_data[84:53];
  assign head1_chain = head1_data[84:53];

  logic [BUCKET_W-1:0] bucket0;
  logic [BUCKET_W-1:0] bucket1;
  logic [2:0]          slot0;
  logic [2:0]          slot1;
  logic                parity_error0;
  logic                parity_error1;

  assign bucket0       = head0_data[BUCKET_LSB +: BUCKET_W];
  assign bucket1       = head1_data[BUCKET_LSB +: BUCKET_W];
  assign slot0         = bucket0[2:0];
  assign slot1         = bucket1[2:0];
  assign parity_error0 = ^head0_data[52:49];
  assign parity_error1 = ^head1_data[52:49];

  // Differences that size the group of buckets to close
  logic [BUCKET_W-1:0] diff0_closed_m4;
  logic [BUCKET_W-1:0] diff1_closed_m4;
  logic [BUCKET_W-1:0] diff10;
  logic [BUCKET_W-1:0] bucket0_m4;
  logic [BUCKET_W-1:0] bucket1_m4;

  assign diff0_closed_m4 = bucket0 - closed - BUCKET_W'(4);
  assign diff1_closed_m4 = bucket1 - closed - BUCKET_W'(4);
  assign diff10          = bucket1 - bucket0;
  assign bucket0_m4      = bucket0 - BUCKET_W'(4);
  assign bucket1_m4      = bucket1 - BUCKET_W'(4);

  // Order of each head against present, closed-through and the other head.
  // Every decision below is a function of these flags, so the compares run
  // side by side and only single bits are selected after them.
  logic after_present0;
  logic after_closed0;
  logic beyond_closed0;
  logic after_present1;
  logic after_closed1;
  logic beyond_closed1;
  logic after10;
  logic after10_m4;

  assign after_present0 = later_than(bucket0, present);
  assign after_closed0  = later_than(bucket0, closed);
  assign beyond_closed0 = later_than(bucket0, closed_p4);
  assign after_present1 = later_than(bucket1, present);
  assign after_closed1  = later_than(bucket1, closed);
  assign beyond_closed1 = later_than(bucket1, closed_p4);
  assign after10        = later_than(bucket1, bucket0);
  assign after10_m4     = later_than(bucket1, bucket0_m4);

  // ==========================================================================
  // Cycle kind
  // ==========================================================================

  logic [7:0] closed_used;
  logic [2:0] ring_distance [8];
  logic [2:0] oldest_slot;
  logic       force_close;
  logic       judge;

  assign closed_used = slot_used & ~slot_open;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ring_distance[s] = 3'(s - closed[2:0]);
    end
  end

  // Oldest open bucket
  always_comb begin
    oldest_slot = 3'd0;
    for (int k = 7; k >= 1; k--) begin
      if (slot_open[3'(closed[2:0] + k)]) begin
        oldest_slot = 3'(closed[2:0] + k);
      end
    end
  end

  // A full store with nothing left to drain closes its oldest open bucket.
  // A flush applies in two cycles of its own, so that no hit compare depends
  // on it.
  logic flush_cycle;

  assign flush_cycle = flush_apply | flush_close;
  assign force_close = func_enable & ~hold & ~restart_pending & ~flush_cycle & page_wait & store_full &
                       (closed_used == '0) & (slot_open != '0);
  assign judge       = func_enable & ~hold & ~restart_pending & ~flush_cycle & ~frozen & ~force_close;

  // ==========================================================================
  // Stream 0
  // ==========================================================================

  logic                judge0;
  logic                first0;
  logic                late0;
  logic                newer0;
  logic                update0;
  logic                advance0;
  logic                slot_free0;
  logic                write0;
  logic                parity_drop0;
  logic                drop0;
  logic                wait0;

  assign judge0     = judge & head_valid[0] & ~parity_error0 & ~yield0;
  assign first0     = judge0 & ~present_valid;
  assign late0      = judge0 & present_valid & ~after_closed0;
  assign newer0     = judge0 & present_valid & ~late0 & after_present0;
  assign update0    = first0 | newer0;
  assign advance0   = first0 | (newer0 & beyond_closed0);

  assign slot_free0 = ~slot_used[slot0] | (tag[slot0] == bucket0);
  assign write0     = judge0 & ~late0 & slot_free0 & room0;
  assign drop0      = parity_drop0 | late0;
  assign wait0      = judge0 & ~late0 & slot_free0 & ~room0;

  // ==========================================================================
  // Stream 1, after stream 0
  // ==========================================================================

  logic judge1_try;
  logic judge1;
  logic valid_after0;
  logic after_new1;
  logic after_start1;
  logic beyond_start1;
  logic first1;
  logic late1;
  logic newer1;
  logic moves1;
  logic stall1;
  logic update1;
  logic advance1;
  logic slot_free1;
  logic room1;
  logic write1;
  logic parity_drop1;
  logic drop1;
  logic wait1;

  // Stream 1 is judged against present and closed-through as stream 0
  // leaves them
  assign valid_after0  = present_valid | first0;
  assign after_new1    = update0 ? after10 : after_present1;
  assign after_start1  = advance0 ? after10_m4 : after_closed1;
  assign beyond_start1 = advance0 ? after10 : beyond_closed1;

  assign judge1_try = judge & head_valid[1] & ~parity_error1;
  assign first1     = judge1_try & ~valid_after0;
  assign late1      = judge1_try & valid_after0 & ~after_start1;
  assign newer1     = judge1_try & valid_after0 & ~late1 & after_new1;
  assign moves1     = newer1 & beyond_start1;

  // One group of buckets closes per cycle, so stream 1 waits when it would
  // close a second one.  This needs two new present buckets in one cycle.
  assign stall1   = moves1 & advance0;
  assign judge1   = judge1_try & ~stall1 & ~yield1;
  assign update1  = judge1 & (first1 | newer1);
  assign advance1 = judge1 & (first1 | moves1);

  assign slot_free1 = (write0 & (slot1 == slot0)) ? (bucket1 == bucket0)
                                                  : (~slot_used[slot1] | (tag[slot1] == bucket1));
  assign room1  = write0 ? room1_after0 : room1_alone;
  assign write1 = judge1 & ~late1 & slot_free1 & room1 & ~(write0 & conflict1);
  assign drop1  = parity_drop1 | (judge1 & late1);
  assign wait1  = judge1 & ~late1 & slot_free1 & ~room1;

  // Turns under contention. A stream whose hit waited while the other
  // stream's hit was taken goes alone from the next cycle until its hit is
  // taken, as long as its hit is not the later one. Otherwise stream 0 would win every contended cycle
  // while the store is full, run ahead in time, and make the hits that reach
  // stream 1 three buckets late arrive four buckets late.
  logic yield0;
  logic yield1;
  logic after01;

  assign after01 = later_than(bucket0, bucket1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yield0 <= 1'b0;
      yield1 <= 1'b0;
    end else begin
      if (restart_pending) begin
        yield0 <= 1'b0;
        yield1 <= 1'b0;
      end else if (judge) begin
        yield0 <= head_valid[1] & ~consume[1] & ~after10 & (yield0 | consume[0]);
        yield1 <= head_valid[0] & ~consume[0] & ~after01 & (yield1 | consume[1]);
      end
    end
  end

  assign parity_drop0 = judge & head_valid[0] & parity_error0;
  assign parity_drop1 = judge & head_valid[1] & parity_error1;
  assign consume      = {write1 | drop1, write0 | drop0};
  assign write   = {write1, write0};

  // ==========================================================================
  // Buckets that close
  // ==========================================================================

  logic [7:0] opened0;
  logic [7:0] opened1;
  logic [7:0] open_after0;
  logic [7:0] reach0;
  logic [7:0] reach1;
  logic [7:0] reach1_moved;
  logic [7:0] reach1_kept;
  logic [7:0] reach_flush;
  logic       grows_after0;
  logic [7:0] closing_other;
  logic [7:0] closing_hit;
  logic [7:0] closing;
  logic       any_write;
  logic       restart_now;

  assign opened0     = (write0 & ~slot_used[slot0]) ? (8'd1 << slot0) : 8'd0;
  assign opened1     = (write1 & ~slot_used[slot1] & ~opened0[slot1]) ? (8'd1 << slot1) : 8'd0;
  assign open_after0 = slot_open | opened0;

  // Slots within each stream's advance, for either outcome of stream 0
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      reach0[s]       = in_advance(ring_distance[s], diff0_closed_m4);
      reach1_moved[s] = in_advance(ring_distance[s], diff10);
      reach1_kept[s]  = in_advance(ring_distance[s], diff1_closed_m4);
    end
  end

  // A flush closes the open buckets up to its own bucket F and none opened
  // after its write with a later number. F is at most C + 4, since C was at
  // least P - 4 at the write and only grows. C is before F exactly when F's
  // own bucket is open, because every hit of F that was judged has then been
  // written and a closed F would have moved C to F or beyond. That takes an
  // equality test in place of a serial compare, and F - C fits in three
  // bits and ranks the open buckets as a hit's advance does. Both are taken
  // in the flush's first cycle and used in its second, when C and the open
  // buckets are still the same.
  always_ff @(posedge clk) begin
    if (flush_apply) begin
      flush_raise <= end_known & slot_open[end_bucket[2:0]] & (tag[end_bucket[2:0]] == end_bucket);
      flush_near  <= end_bucket[2:0] - closed[2:0];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      reach_flush[s] = flush_raise & in_advance(ring_distance[s], BUCKET_W'(flush_near));
    end
  end

  assign reach1 = advance0 ? reach1_moved : reach1_kept;

  // No hit is judged in a cycle that closes for another reason, so the two
  // sets are simply joined and the hit decisions meet no priority chain.
  always_comb begin
    closing_other = '0;
    if (restart_pending) begin
      closing_other = slot_open;
    end else if (force_close) begin
      closing_other = slot_open & (8'd1 << oldest_slot);
    end else if (flush_close) begin
      closing_other = slot_open & reach_flush;
    end
  end

  always_comb begin
    closing_hit  = '0;
    grows_after0 = 1'b0;
    if (advance0 & present_valid) begin
      closing_hit = slot_open & reach0;
    end else if (advance1 & valid_after0) begin
      closing_hit  = open_after0 & reach1;
      grows_after0 = 1'b1;
    end
  end

  assign closing = closing_other | closing_hit;

  // Dispatch order is ring order from the old closed-through bucket. Every
  // open slot nearer than a closing one closes with it, so a slot's rank is
  // the count of open slots before it, taken from registers, plus one where
  // stream 0 opens a nearer slot in the same cycle. The closing count is
  // brought up to date a cycle late for the same reason.
  logic [7:0] ahead       [8];
  logic [3:0] rank_open   [8];
  logic [3:0] closed_last_total;
  logic [3:0] count_now;
  logic [3:0] seq_base    [8];
  logic [7:0] closed_last;

  always_comb begin
    closed_last_total = '0;
    for (int t = 0; t < 8; t++) begin
      closed_last_total = closed_last_total + 4'(closed_last[t]);
    end
    count_now = close_count + closed_last_total;
    for (int s = 0; s < 8; s++) begin
      rank_open[s] = '0;
      for (int t = 0; t < 8; t++) begin
        ahead[s][t]  = ring_distance[t] < ring_distance[s];
        rank_open[s] = rank_open[s] + 4'(slot_open[t] & ahead[s][t]);
      end
      seq_base[s] = force_close ? count_now : count_now + rank_open[s];
    end
  end

  // ==========================================================================
  // Flush and idle restart
  // ==========================================================================

  // A flush takes F, the present bucket after the hits of its write's cycle.
  // It applies once no hit of bucket F or earlier waits at its port, because
  // such a hit was judged against the old closed-through bucket and would
  // otherwise be dropped as late. A flush written while an end is still to
  // be sent holds both streams until it has gone, so that F stays the
  // present bucket of the write. A second flush written before the first
  // applies takes a new F for both. One written in the first flush's apply
  // cycle is not captured in the closing cycle and waits for the end that
  // the closing raises. Taken there, its F would move that end past buckets
  // that close only later, against the order dispatch relies on.
  logic after_flush0;
  logic after_flush1;
  logic flush_held;
  logic flush_take;
  logic capture;
  logic apply_next;

  assign after_flush0 = later_than(bucket0, end_bucket);
  assign after_flush1 = later_than(bucket1, end_bucket);
  assign flush_held   = end_known & ((judge0 & ~late0 & ~write0 & ~after_flush0) |
                                     (judge1 & ~late1 & ~write1 & ~after_flush1));

  // F is loaded at the end of the capture cycle, so the compares above are
  // valid from the next one. A waiting hit is judged in every judge cycle.
  assign flush_take = flush_req & ~restart_pending & ~hold;
  assign capture    = flush_asked & ~end_busy & ~flush_close;
  assign apply_next = flush_valid & ~flush_cycle & ~flush_take & ~capture & judge & ~flush_held;

  // A restart waits for every flush and end to finish
  assign any_write   = write0 | write1;
  assign restart_now = present_valid & ~hold & ~restart_pending & (idle_limit != '0) &
                       ~any_write & idle_due &
                       ~flush_req & ~flush_asked & ~flush_valid & ~end_busy;

  assign frozen      = flush_asked & end_busy;
  assign end_limit   = flush_valid | end_busy;
  assign end_request = end_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_asked <= 1'b0;
      flush_valid <= 1'b0;
      flush_apply <= 1'b0;
      flush_close <= 1'b0;
      end_busy    <= 1'b0;
      end_known   <= 1'b0;
    end else begin
      if (flush_take) begin
        flush_asked <= 1'b1;
      end else if (capture) begin
        flush_asked <= 1'b0;
      end
      if (capture) begin
        flush_valid <= 1'b1;
      end else if (flush_close) begin
        flush_valid <= 1'b0;
      end
      flush_apply <= apply_next;
      flush_close <= flush_apply;

      if (restart_pending | flush_close) begin
        end_busy <= 1'b1;
      end else if (end_sent) begin
        end_busy <= 1'b0;
      end
      if (restart_pending) begin
        end_known <= 1'b1;
      end else if (capture) begin
        end_known <= present_valid;
      end
    end
  end

  // F + 4 is formed in two halves around a registered carry, so that no
  // 25-bit carry chain ends in C + 4. F is taken at least three cycles
  // before the flush closes, so the low half has settled by then.
  always_ff @(posedge clk) begin
    if (restart_pending | capture) begin
      end_bucket <= present;
    end
    end_low_p4 <= {1'b0, end_bucket[13:2]} + 13'd1;
  end

  // ==========================================================================
  // Present and closed-through
  // ==========================================================================

  // Closed-through is also kept plus four, for the compares against C + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_valid   <= 1'b0;
      present         <= '0;
      closed          <= '0;
      closed_p4       <= BUCKET_W'(4);
      restart_pending <= 1'b0;
      hold            <= 1'b0;
      page_wait       <= 1'b0;
      idle_left       <= '0;
      idle_due        <= 1'b0;
    end else begin
      page_wait <= wait0 | wait1;

      if (restart_pending) begin
        hold            <= 1'b1;
        restart_pending <= 1'b0;
      end else if (hold) begin
        if ((slot_used == '0) & ~end_busy) begin
          present_valid <= 1'b0;
          hold          <= 1'b0;
        end
      end else if (flush_close) begin
        if (flush_raise) begin
          closed    <= end_bucket;
          closed_p4 <= {end_bucket[BUCKET_W-1:14] + (BUCKET_W-14)'(end_low_p4[12]), end_low_p4[11:0],
                        end_bucket[1:0]};
        end
      end else if (force_close) begin
        closed          <= tag[oldest_slot];
        closed_p4       <= tag[oldest_slot] + BUCKET_W'(4);
        restart_pending <= restart_now;
      end else if (judge) begin
        if (update1) begin
          present <= bucket1;
        end else if (update0) begin
          present <= bucket0;
        end
        if (advance1) begin
          closed    <= bucket1_m4;
          closed_p4 <= bucket1;
        end else if (advance0) begin
          closed    <= bucket0_m4;
          closed_p4 <= bucket0;
        end
        if (update0 | update1) begin
          present_valid <= 1'b1;
        end
        restart_pending <= restart_now;
      end else begin
        restart_pending <= restart_now;
      end

      // The limit test is made a cycle early for both outcomes of this cycle,
      // so the write decision only selects between them. The count runs down
      // from the limit to keep arithmetic off the register's path. A hit
      // offered or held in a skid buffer restarts it, so that a full store
      // holding the ports never passes for an idle stream.
      if (any_write | hit0_valid | hit1_valid | (head_valid != '0) | ~present_valid | hold) begin
        idle_left <= idle_limit;
        idle_due  <= (idle_limit == 32'd1);
      end else if (idle_left != '0) begin
        idle_left <= idle_left - 32'd1;
        idle_due  <= (idle_left <= 32'd2);
      end
    end
  end

  // ==========================================================================
  // Bucket ring
  // ==========================================================================

  logic [7:0] done_mask;

  assign done_mask = bucket_done ? (8'd1 << done_slot) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used   <= '0;
      slot_open   <= '0;
      close_count <= '0;
      closed_last <= '0;
    end else begin
      slot_used   <= (slot_used | opened0 | opened1) & ~done_mask;
      slot_open   <= (slot_open | opened0 | opened1) & ~closing;
      close_count <= count_now;
      closed_last <= closing;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (opened0[s]) begin
        tag[s] <= bucket0;
      end else if (opened1[s]) begin
        tag[s] <= bucket1;
      end
      if (closing[s]) begin
        seq[s] <= (grows_after0 & ((opened0 & ahead[s]) != '0)) ? seq_base[s] + 4'd1 : seq_base[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_tag[BUCKET_W*s +: BUCKET_W] = tag[s];
      slot_seq[4*s +: 4]               = seq[s];
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accepted    <= '0;
      ev_parity_drop <= '0;
      ev_late_drop   <= '0;
    end else begin
      ev_accepted    <= 2'(write0) + 2'(write1);
      ev_parity_drop <= 2'(parity_drop0) + 2'(parity_drop1);
      ev_late_drop   <= 2'(late0) + 2'(judge1 & late1);
    end
  end

  assign store_empty = (slot_used == '0);

endmodule
