// ============================================================================
// cct_store.sv : page chains, free pages and bank writes
// ============================================================================

module cct_store
  import cct_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Intake
  input  logic            head0_valid,
  input  logic            head1_valid,
  input  logic [48:0]     head0_data,
  input  logic [48:0]     head1_data,
  input  logic [31:0]     head0_chain,
  input  logic [31:0]     head1_chain,
  input  logic [1:0]      write,
  output logic            room0,
  output logic            room1_after0,
  output logic            room1_alone,
  output logic            conflict1,
  output logic            store_full,
  output logic [8:0]      free_pages,

  // Dispatch
  input  logic [2:0]      read_slot,
  input  logic [1:0]      read_slice,
  output logic            read_chain_valid,
  output logic [7:0]      read_chain_head,
  output logic [7:0]      read_chain_tail,
  output logic [7:0]      read_chain_mask,
  input  logic [7:0]      table_page,
  output logic [7:0]      table_next,
  input  logic            free_valid,
  input  logic [7:0]      free_page,
  input  logic            bucket_done,
  input  logic [2:0]      done_slot,

  // Memory port 0
  output logic [3:0]      mem_csb0,
  output logic [3:0]      mem_web0,
  output logic [4*9-1:0]  mem_addr0,
  output logic [4*64-1:0] mem_din0
);

  localparam int CHAIN_LSB = HIT_TS_LSB + 2;
  localparam int STORED_W  = HIT_ADC_LSB + 8;

  // First set bank at or after start, in ring order
  function automatic logic [1:0] first_from(input logic [3:0] banks, input logic [1:0] start);
    logic [1:0] index;
    index = start;
    for (int k = 3; k >= 0; k--) begin
      if (banks[2'(start + 2'(k))]) begin
        index = 2'(start + 2'(k));
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] banks_open(input logic [7:0] slots);
    return slots[3:0] | slots[7:4];
  endfunction

  // A bank with the most free slots among the allowed ones, as slot index
  // {word, bank}. Ties go round from a bank given by the page number, so
  // that two pages seldom end on the same bank.
  function automatic logic [2:0] choose(input logic [7:0] slots, input logic [3:0] allowed,
                                        input logic [1:0] start);
    logic [3:0] two;
    logic [3:0] one;
    logic [1:0] bank;
    two  = slots[3:0] & slots[7:4] & allowed;
    one  = banks_open(slots) & allowed;
    bank = first_from((two != '0) ? two : one, start);
    return {~slots[{1'b0, bank}], bank};
  endfunction

  function automatic logic single_bank(input logic [3:0] banks);
    return (banks != '0) & ((banks & (banks - 4'd1)) == '0);
  endfunction

  function automatic logic single_slot(input logic [7:0] slots);
    return (slots != '0) & ((slots & (slots - 8'd1)) == '0);
  endfunction

  // ==========================================================================
  // Chain descriptors
  // ==========================================================================

  // The mask covers the tail page alone. Every earlier page of a chain is
  // full, because a chain takes a new page only when its tail is full.
  logic [31:0] chain_valid;
  logic [7:0]  chain_head [32];
  logic [7:0]  chain_tail [32];
  logic [7:0]  chain_mask [32];
  logic [7:0]  spare      [4];
  logic [2:0]  spare_count;
  logic [1:0]  link_count;

  // ==========================================================================
  // Stream 0
  // ==========================================================================

  logic [4:0] chain0;
  logic [4:0] chain1;
  logic       valid0;
  logic [7:0] tail0;
  logic [7:0] mask0;
  logic       new0;
  logic [7:0] free_slots0;
  logic       valid1;
  logic [7:0] tail1;
  logic [7:0] mask1;
  logic       new1;
  logic [7:0] free_slots1;
  logic [3:0] avoid0;
  logic [3:0] allowed0;
  logic [2:0] slot0;
  logic [7:0] page0;
  logic [7:0] head_after0;
  logic [7:0] kept0;
  logic [7:0] mask_after0;

  assign chain0 = head0_data[CHAIN_LSB +: 5];
  assign chain1 = head1_data[CHAIN_LSB +: 5];

  // The heads' chains arrive one-hot, so each lookup is a single AND-OR
  logic [7:0] listed_head0;
  logic [7:0] listed_head1;

  always_comb begin
    tail0        = '0;
    mask0        = '0;
    listed_head0 = '0;
    tail1        = '0;
    mask1        = '0;
    listed_head1 = '0;
    for (int k = 0; k < 32; k++) begin
      tail0        = tail0 | (chain_tail[k] & {8{head0_chain[k]}});
      mask0        = mask0 | (chain_mask[k] & {8{head0_chain[k]}});
      listed_head0 = listed_head0 | (chain_head[k] & {8{head0_chain[k]}});
      tail1        = tail1 | (chain_tail[k] & {8{head1_chain[k]}});
      mask1        = mask1 | (chain_mask[k] & {8{head1_chain[k]}});
      listed_head1 = listed_head1 | (chain_head[k] & {8{head1_chain[k]}});
    end
  end

  assign valid0      = (chain_valid & head0_chain) != '0;
  assign new0        = ~valid0 | (mask0 == 8'hff);
  assign free_slots0 = new0 ? 8'hff : ~mask0;

  assign valid1      = (chain_valid & head1_chain) != '0;
  assign new1        = ~valid1 | (mask1 == 8'hff);
  assign free_slots1 = new1 ? 8'hff : ~mask1;

  // Leave stream 1 its only bank where stream 0 has another
  assign avoid0   = (head1_valid & (chain1 != chain0) & single_bank(banks_open(free_slots1))) ?
                    banks_open(free_slots1) : 4'd0;
  assign allowed0 = ((banks_open(free_slots0) & ~avoid0) != '0) ? ~avoid0 : 4'hf;
  assign slot0    = choose(free_slots0, allowed0, page0[1:0]);
  assign page0    = new0 ? spare[0] : tail0;
  assign room0    = ~new0 | (spare_count != '0);

  assign head_after0 = valid0 ? listed_head0 : page0;
  assign kept0       = new0 ? 8'd0 : mask0;
  assign mask_after0 = kept0 | (8'd1 << slot0);

  // ==========================================================================
  // Stream 1 after stream 0
  // ==========================================================================

  logic       same;
  logic       base_valid;
  logic [7:0] base_head;
  logic [7:0] base_tail;
  logic [7:0] base_mask;
  logic       base_new;
  logic [7:0] base_free;
  logic [3:0] allowed1;
  logic       bank_wait;
  logic       link_wait;
  logic [2:0] slot1_after0;
  logic [7:0] page1_after0;

  assign same       = (chain1 == chain0);
  assign base_valid = same | valid1;
  assign base_head  = same ? head_after0 : listed_head1;
  assign base_tail  = same ? page0 : tail1;
  assign base_mask  = same ? mask_after0 : mask1;
  assign base_new   = new_base;
  assign base_free  = base_new ? 8'hff : ~base_mask;
  assign allowed1   = ~(4'd1 << slot0[1:0]);

  // Stream 1 waits a cycle when its tail page has room only in stream 0's
  // bank, or when both streams link pages while two links are still queued.
  // Both tests are taken from the two chain descriptors alone, not from
  // stream 0's bank choice, to keep the choice off the intake's write path.
  // On one chain, stream 1 waits only when the page's free slots are the
  // two words of a single bank. On two chains, stream 0 leaves stream 1 its
  // only bank unless that bank is all that stream 0 has as well.
  logic [3:0] banks0;
  logic [3:0] banks1;
  logic       full_after0;
  logic       new_base;

  assign banks0      = banks_open(free_slots0);
  assign banks1      = banks_open(free_slots1);
  assign full_after0 = ~new0 & single_slot(free_slots0);
  assign new_base    = same ? full_after0 : new1;

  assign bank_wait  = same ? (single_bank(banks0) & ((free_slots0[3:0] & free_slots0[7:4]) != '0))
                           : (~new1 & single_bank(banks1) & (banks0 == banks1));
  assign link_wait  = (link_count == 2'd2) & new0 & valid0 & new_base & base_valid;
  assign conflict1  = bank_wait | link_wait;

  // Stream 1's slot for each slot that stream 0 may take, so that stream 0's
  // choice only selects among them
  logic [2:0] slot1_for [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot1_for[s] = choose(base_new ? 8'hff : ~(same ? (kept0 | (8'd1 << s)) : mask1),
                            ~(4'd1 << s[1:0]), page1_after0[1:0]);
    end
  end

  assign slot1_after0 = slot1_for[slot0];
  assign page1_after0 = base_new ? (new0 ? spare[1] : spare[0]) : base_tail;
  assign room1_after0 = ~new_base | (spare_count > (new0 ? 3'd1 : 3'd0));
  assign room1_alone  = ~new1 | (spare_count != '0);

  // Stream 1 as written
  logic       new1_final;
  logic [2:0] slot1;
  logic [7:0] page1;
  logic       link_valid1;
  logic [7:0] link_tail1;
  logic [7:0] head_after1;
  logic [7:0] mask_after1;

  always_comb begin
    if (write[0]) begin
      new1_final  = base_new;
      slot1       = slot1_after0;
      page1       = page1_after0;
      link_valid1 = base_valid;
      link_tail1  = base_tail;
      head_after1 = (base_new & ~base_valid) ? page1_after0 : base_head;
      mask_after1 = (base_new ? 8'd0 : base_mask) | (8'd1 << slot1_after0);
    end else begin
      new1_final  = new1;
      page1       = new1 ? spare[0] : tail1;
      slot1       = choose(free_slots1, 4'hf, page1[1:0]);
      link_valid1 = valid1;
      link_tail1  = tail1;
      head_after1 = valid1 ? listed_head1 : page1;
      mask_after1 = (new1 ? 8'd0 : mask1) | (8'd1 << slot1);
    end
  end

  // ==========================================================================
  // Chain updates
  // ==========================================================================

  logic [31:0] done_chains;
  logic [31:0] chain_write0;
  logic [31:0] chain_write1;

  // Write the done mask as a shift, not as a variable part-select on the
  // left. Yosys writes that select out from a negative base, which Verilator
  // reads as zero for every slot but the first, so those chains never close.
  assign done_chains = bucket_done ? 32'hf << {done_slot, 2'd0} : '0;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      chain_write0[k] = write[0] & (chain0 == 5'(k));
      chain_write1[k] = write[1] & (chain1 == 5'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= '0;
    end else begin
      chain_valid <= (chain_valid & ~done_chains) | chain_write0 | chain_write1;
    end
  end

  // A chain's clock runs whenever a waiting hit names it, and the write
  // itself only selects the data. This keeps the intake's decision off the
  // clock gates, whose clock arrives early.
  logic [31:0] chain_named;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      chain_named[k] = (head0_valid & head0_chain[k]) | (head1_valid & head1_chain[k]);
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_chain
    logic chain_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (chain_named[k]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    logic [7:0] head;
    logic [7:0] tail;
    logic [7:0] mask;

    always_ff @(posedge chain_clk) begin
      if (chain_write1[k]) begin
        head <= head_after1;
        tail <= page1;
        mask <= mask_after1;
      end else if (chain_write0[k]) begin
        head <= head_after0;
        tail <= page0;
        mask <= mask_after0;
      end
    end

    assign chain_head[k] = head;
    assign chain_tail[k] = tail;
    assign chain_mask[k] = mask;
  end

  // ==========================================================================
  // Next-page table
  // ==========================================================================

  // Links queue in two registers ahead of the single write port. Stream 1
  // waits rather than overflow them, so a link is written at most two
  // cycles after its hit. Dispatch reads a link no earlier than three
  // cycles after the hit that closed its bucket.
  logic       link0;
  logic       link1;
  logic [7:0] link_page   [2];
  logic [7:0] link_target [2];
  logic       link_kept;
  logic [7:0] next_page   [256];

  assign link0     = write[0] & new0 & valid0;
  assign link1     = write[1] & new1_final & link_valid1;
  assign link_kept = (link_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= '0;
    end else begin
      link_count <= 2'(link_kept) + 2'(link0) + 2'(link1);
    end
  end

  always_ff @(posedge clk) begin
    if (link_kept) begin
      link_page[0]   <= link_page[1];
      link_target[0] <= link_target[1];
      link_page[1]   <= link0 ? tail0 : link_tail1;
      link_target[1] <= link0 ? page0 : page1;
    end else begin
      link_page[0]   <= link0 ? tail0 : link_tail1;
      link_target[0] <= link0 ? page0 : page1;
      link_page[1]   <= link_tail1;
      link_target[1] <= page1;
    end
  end

  for (genvar p = 0; p < 256; p++) begin : g_page
    logic page_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((link_count != '0) & (link_page[0] == 8'(p))),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    logic [7:0] next;

    always_ff @(posedge page_clk) begin
      next <= link_target[0];
    end

    assign next_page[p] = next;
  end

  // ==========================================================================
  // Free pages
  // ==========================================================================

  // A window of 16 pages of the free map is searched each cycle, and up to
  // two pages found there join the spare list.
  logic [255:0] free_map;
  logic [3:0]   scan;
  logic [15:0]  window;
  logic [3:0]   found_low;
  logic [3:0]   found_high;
  logic [1:0]   found_count;
  logic [1:0]   pushed;
  logic [1:0]   allocated;
  logic [255:0] taken_map;
  logic [255:0] freed_map;

  assign window = free_map[16*scan +: 16];

  always_comb begin
    found_low  = 4'd0;
    found_high = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (window[i]) begin
        found_low = 4'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (window[i]) begin
        found_high = 4'(i);
      end
    end
  end

  assign found_count = (window == '0) ? 2'd0 : ((found_low == found_high) ? 2'd1 : 2'd2);
  assign pushed      = (spare_count <= 3'd2) ? found_count : 2'd0;
  assign allocated   = 2'(write[0] & new0) + 2'(write[1] & new1_final);

  logic [8:0] free_returned;

  assign free_returned = free_pages + 9'(free_valid);

  always_comb begin
    taken_map = '0;
    freed_map = '0;
    if (pushed != 2'd0) begin
      taken_map[{scan, found_low}] = 1'b1;
    end
    if (pushed == 2'd2) begin
      taken_map[{scan, found_high}] = 1'b1;
    end
    if (free_valid) begin
      freed_map[free_page] = 1'b1;
    end
  end

  // Spare list: the allocated front entries leave and found pages join behind
  logic [7:0] spare_next [4];
  logic [2:0] source;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source = 3'(i) + 3'(allocated);
      if (source < spare_count) begin
        spare_next[i] = spare[source[1:0]];
      end else if (source == spare_count) begin
        spare_next[i] = {scan, found_low};
      end else begin
        spare_next[i] = {scan, found_high};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map    <= '1;
      scan        <= '0;
      spare_count <= '0;
      free_pages  <= 9'd256;
    end else begin
      free_map    <= (free_map & ~taken_map) | freed_map;
      scan        <= scan + 4'(pushed == found_count);
      spare_count <= spare_count - 3'(allocated) + 3'(pushed);
      free_pages  <= free_returned - 9'(allocated);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      spare[i] <= spare_next[i];
    end
  end

  assign store_full = (free_pages == '0);

  // ==========================================================================
  // Dispatch reads
  // ==========================================================================

  assign read_chain_valid = chain_valid[{read_slot, read_slice}];
  assign read_chain_head  = chain_head[{read_slot, read_slice}];
  assign read_chain_tail  = chain_tail[{read_slot, read_slice}];
  assign read_chain_mask  = chain_mask[{read_slot, read_slice}];
  assign table_next       = next_page[table_page];

  // ==========================================================================
  // Memory port 0
  // ==========================================================================

  // Each stream's write is registered once before the banks, so that the
  // banks' clock gates are enabled from flops. A word then reaches its macro
  // two edges after the decision, and dispatch reads a closed bucket no
  // earlier than five edges after it closes.
  logic [1:0]          store_valid;
  logic [2:0]          store_slot [2];
  logic [7:0]          store_page [2];
  logic [STORED_W-1:0] store_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write[0]) begin
      store_slot[0] <= slot0;
      store_page[0] <= page0;
      store_word[0] <= head0_data;
    end
    if (write[1]) begin
      store_slot[1] <= slot1;
      store_page[1] <= page1;
      store_word[1] <= head1_data;
    end
  end

  logic [3:0]          bank_write;
  logic [3:0]          bank_stream0;
  logic [3:0]          bank_stream1;
  logic [8:0]          address [4];
  logic [STORED_W-1:0] word    [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_stream0[b] = store_valid[0] & (store_slot[0][1:0] == 2'(b));
      bank_stream1[b] = store_valid[1] & (store_slot[1][1:0] == 2'(b));
      bank_write[b]   = bank_stream0[b] | bank_stream1[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_csb0 <= '1;
    end else begin
      mem_csb0 <= ~bank_write;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_clk;

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [8:0]          held_address;
    logic [STORED_W-1:0] held_word;

    // The streams never share a bank in one cycle, so a written bank that
    // stream 0 does not take is stream 1's
    always_ff @(posedge bank_clk) begin
      if (~bank_stream0[b]) begin
        held_address <= {store_page[1], store_slot[1][2]};
        held_word    <= store_word[1];
      end else begin
        held_address <= {store_page[0], store_slot[0][2]};
        held_word    <= store_word[0];
      end
    end

    assign address[b] = held_address;
    assign word[b]    = held_word;
  end

  // Port 0 only writes in function mode, and bits above the ADC are never read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mem_addr0[9*b +: 9]  = address[b];
      mem_din0[64*b +: 64] = {{(64-STORED_W){1'b0}}, word[b]};
    end
  end

  assign mem_web0 = '0;

endmodule
