// ============================================================================
// cct_store.sv : page chains, free pages and bank writes
// ============================================================================

module cct_store
  import cct_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Intake
  input  logic            head1_valid,
  input  logic [48:0]     head0_data,
  input  logic [48:0]     head1_data,
  input  logic [1:0]      write,
  output logic            room0,
  output logic            room1_after0,
  output logic            room1_alone,
  output logic            store_full,
  output logic [8:0]      free_pages,

  // Dispatch
  input  logic [2:0]      read_slot,
  input  logic [1:0]      read_slice,
  output logic            read_chain_valid,
  output logic [7:0]      read_chain_head,
  output logic [7:0]      read_chain_tail,
  input  logic [7:0]      table_page,
  output logic [7:0]      table_next,
  output logic [7:0]      table_mask,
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

  function automatic logic [2:0] lowest(input logic [7:0] slots);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (slots[j]) begin
        index = 3'(j);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] bank_slots(input logic [1:0] bank);
    return (8'd1 << bank) | (8'd16 << bank);
  endfunction

  function automatic logic single_bank(input logic [7:0] slots);
    logic [3:0] banks;
    banks = slots[3:0] | slots[7:4];
    return (banks != '0) & ((banks & (banks - 4'd1)) == '0);
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [31:0] chain_valid;
  logic [7:0]  chain_head [32];
  logic [7:0]  chain_tail [32];
  logic [7:0]  chain_mask [32];
  logic [7:0]  next_page  [256];
  logic [7:0]  page_mask  [256];
  logic [255:0] free_map;
  logic [7:0]  spare      [4];
  logic [2:0]  spare_count;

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
  logic [7:0] avoid0;
  logic [7:0] pick0;
  logic [2:0] slot0;
  logic [7:0] page0;
  logic [7:0] head_after0;
  logic [7:0] mask_after0;

  assign chain0 = head0_data[CHAIN_LSB +: 5];
  assign chain1 = head1_data[CHAIN_LSB +: 5];

  assign valid0      = chain_valid[chain0];
  assign tail0       = chain_tail[chain0];
  assign mask0       = chain_mask[chain0];
  assign new0        = ~valid0 | (mask0 == 8'hff);
  assign free_slots0 = new0 ? 8'hff : ~mask0;

  // Stream 1 alone
  logic       valid1;
  logic [7:0] tail1;
  logic [7:0] mask1;
  logic       new1;
  logic [7:0] free_slots1;

  assign valid1      = chain_valid[chain1];
  assign tail1       = chain_tail[chain1];
  assign mask1       = chain_mask[chain1];
  assign new1        = ~valid1 | (mask1 == 8'hff);
  assign free_slots1 = new1 ? 8'hff : ~mask1;

  // Leave stream 1 its only bank
  assign avoid0 = (head1_valid & (chain1 != chain0) & single_bank(free_slots1)) ?
                  (free_slots1 | {free_slots1[3:0], free_slots1[7:4]}) : 8'd0;
  assign pick0  = free_slots0 & ~avoid0;
  assign slot0  = (pick0 != '0) ? lowest(pick0) : lowest(free_slots0);
  assign page0  = new0 ? spare[0] : tail0;
  assign room0  = ~new0 | (spare_count != '0);

  assign head_after0 = valid0 ? chain_head[chain0] : page0;
  assign mask_after0 = (new0 ? 8'd0 : mask0) | (8'd1 << slot0);

  // ==========================================================================
  // Stream 1 after stream 0
  // ==========================================================================

  logic       same;
  logic       base_valid;
  logic [7:0] base_head;
  logic [7:0] base_tail;
  logic [7:0] base_mask;
  logic       base_new;
  logic [7:0] bank0_free;
  logic [7:0] candidates;
  logic       new1_after0;
  logic [2:0] slot1_after0;
  logic [7:0] page1_after0;

  assign same       = (chain1 == chain0);
  assign base_valid = same | valid1;
  assign base_head  = same ? head_after0 : chain_head[chain1];
  assign base_tail  = same ? page0 : tail1;
  assign base_mask  = same ? mask_after0 : mask1;
  assign base_new   = ~base_valid | (base_mask == 8'hff);
  assign bank0_free = ~bank_slots(slot0[1:0]);
  assign candidates = (base_new ? 8'hff : ~base_mask) & bank0_free;

  assign new1_after0  = base_new | (candidates == '0);
  assign slot1_after0 = lowest(new1_after0 ? bank0_free : candidates);
  assign page1_after0 = new1_after0 ? (new0 ? spare[1] : spare[0]) : base_tail;
  assign room1_after0 = ~new1_after0 | (spare_count > (new0 ? 3'd1 : 3'd0));

  assign room1_alone = ~new1 | (spare_count != '0);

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
      new1_final  = new1_after0;
      slot1       = slot1_after0;
      page1       = page1_after0;
      link_valid1 = base_valid;
      link_tail1  = base_tail;
      head_after1 = (new1_after0 & ~base_valid) ? page1_after0 : base_head;
      mask_after1 = (new1_after0 ? 8'd0 : base_mask) | (8'd1 << slot1_after0);
    end else begin
      new1_final  = new1;
      slot1       = lowest(free_slots1);
      page1       = new1 ? spare[0] : tail1;
      link_valid1 = valid1;
      link_tail1  = tail1;
      head_after1 = valid1 ? chain_head[chain1] : page1;
      mask_after1 = (new1 ? 8'd0 : mask1) | (8'd1 << lowest(free_slots1));
    end
  end

  // ==========================================================================
  // Chain updates
  // ==========================================================================

  logic [31:0] done_chains;

  always_comb begin
    done_chains = '0;
    if (bucket_done) begin
      done_chains[{done_slot, 2'd0} +: 4] = 4'hf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if ((write[0] & (chain0 == 5'(k))) | (write[1] & (chain1 == 5'(k)))) begin
          chain_valid[k] <= 1'b1;
        end else if (done_chains[k]) begin
          chain_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (write[1] & (chain1 == 5'(k))) begin
        chain_head[k] <= head_after1;
        chain_tail[k] <= page1;
        chain_mask[k] <= mask_after1;
      end else if (write[0] & (chain0 == 5'(k))) begin
        chain_head[k] <= head_after0;
        chain_tail[k] <= page0;
        chain_mask[k] <= mask_after0;
      end
    end
  end

  // Page links and slot masks
  logic link0;
  logic link1;

  assign link0 = write[0] & new0 & valid0;
  assign link1 = write[1] & new1_final & link_valid1;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 256; p++) begin
      if (link1 & (link_tail1 == 8'(p))) begin
        next_page[p] <= page1;
      end else if (link0 & (tail0 == 8'(p))) begin
        next_page[p] <= page0;
      end
      if (write[1] & (page1 == 8'(p))) begin
        page_mask[p] <= mask_after1;
      end else if (write[0] & (page0 == 8'(p))) begin
        page_mask[p] <= mask_after0;
      end
    end
  end

  // ==========================================================================
  // Free pages
  // ==========================================================================

  logic [1:0]   allocated;
  logic [7:0]   found_low;
  logic [7:0]   found_high;
  logic [1:0]   found_count;
  logic [1:0]   pushed;
  logic [255:0] taken_map;
  logic [255:0] freed_map;

  assign allocated = 2'(write[0] & new0) + 2'(write[1] & new1_final);

  // Lowest and highest free page by a balanced tree, with a count up to two
  logic       node_any   [9][256];
  logic [1:0] node_count [9][256];
  logic [7:0] node_low   [9][256];
  logic [7:0] node_high  [9][256];

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      node_any[0][i]   = free_map[i];
      node_count[0][i] = 2'(free_map[i]);
      node_low[0][i]   = 8'd0;
      node_high[0][i]  = 8'd0;
    end
    for (int level = 1; level <= 8; level++) begin
      for (int i = 0; i < 256; i++) begin
        node_any[level][i]   = 1'b0;
        node_count[level][i] = 2'd0;
        node_low[level][i]   = 8'd0;
        node_high[level][i]  = 8'd0;
      end
      for (int i = 0; i < (256 >> level); i++) begin
        node_any[level][i]   = node_any[level-1][2*i] | node_any[level-1][2*i+1];
        node_count[level][i] = (node_count[level-1][2*i][1] | node_count[level-1][2*i+1][1] |
                                (node_count[level-1][2*i][0] & node_count[level-1][2*i+1][0])) ?
                               2'd2 : (node_count[level-1][2*i] | node_count[level-1][2*i+1]);
        node_low[level][i]   = node_any[level-1][2*i] ? node_low[level-1][2*i]
                                                      : (node_low[level-1][2*i+1] | (8'd1 << (level-1)));
        node_high[level][i]  = node_any[level-1][2*i+1] ? (node_high[level-1][2*i+1] | (8'd1 << (level-1)))
                                                        : node_high[level-1][2*i];
      end
    end
  end

  assign found_low   = node_low[8][0];
  assign found_high  = node_high[8][0];
  assign found_count = node_count[8][0];
  assign pushed      = (spare_count <= 3'd2) ? found_count : 2'd0;

  always_comb begin
    taken_map = '0;
    freed_map = '0;
    if (pushed != 2'd0) begin
      taken_map[found_low] = 1'b1;
    end
    if (pushed == 2'd2) begin
      taken_map[found_high] = 1'b1;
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
        spare_next[i] = found_low;
      end else begin
        spare_next[i] = found_high;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map    <= '1;
      spare_count <= '0;
      free_pages  <= 9'd256;
    end else begin
      free_map    <= (free_map & ~taken_map) | freed_map;
      spare_count <= spare_count - 3'(allocated) + 3'(pushed);
      free_pages  <= free_pages - 9'(allocated) + 9'(free_valid);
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
  assign table_next       = next_page[table_page];
  assign table_mask       = page_mask[table_page];

  // ==========================================================================
  // Memory port 0
  // ==========================================================================

  logic [3:0]          bank_write;
  logic [8:0]          address [4];
  logic [STORED_W-1:0] word    [4];

  always_comb begin
    bank_write = '0;
    if (write[0]) begin
      bank_write[slot0[1:0]] = 1'b1;
    end
    if (write[1]) begin
      bank_write[slot1[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_csb0 <= '1;
    end else begin
      mem_csb0 <= ~bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write[1] & (slot1[1:0] == 2'(b))) begin
        address[b] <= {page1, slot1[2]};
        word[b]    <= head1_data;
      end else if (write[0] & (slot0[1:0] == 2'(b))) begin
        address[b] <= {page0, slot0[2]};
        word[b]    <= head0_data;
      end
    end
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
