// ============================================================================
// cct_quad_queue.sv : hit and marker queue of one quadrant
// ============================================================================

module cct_quad_queue
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES,
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,

  // Steering: entries booked in this cycle, written from the steering
  // register in the next
  input  logic [2:0]              book,
  input  logic [3:0]              write_select,
  input  logic [4*18-1:0]         write_hits,
  input  logic                    write_marker,
  input  logic [2:0]              write_epoch,
  input  logic                    write_end,
  output logic [3:0]              room,

  // Bucket of each epoch half
  input  logic [2*BUCKET_W-1:0]   bucket_tags,

  // Partition
  input  logic                    lane_ready,
  output logic [LANES-1:0]        lane_valid,
  output logic [LANE_W*LANES-1:0] lane_data,
  input  logic                    slice_ready,
  output logic                    slice_valid,
  output logic [SLICE_W-1:0]      slice_number,
  output logic [SPLIT_W-1:0]      slice_split,
  output logic                    slice_end
);

  localparam int PW      = $clog2(DEPTH);
  localparam int ROWS    = DEPTH / 4;
  localparam int RW      = $clog2(ROWS);
  localparam int HIT_W   = 18;
  localparam int ENTRY_W = 1 + 3 + HIT_W;
  localparam int CW      = $clog2(LANES + 2);

  // Entry: marker flag, epoch, then adc, tick, local column, local row. A
  // marker keeps its end flag in bit 0.
  localparam int EPOCH_LSB  = HIT_W;
  localparam int MARKER_BIT = HIT_W + 3;

  logic [PW-1:0] write_pointer;
  logic [PW:0]   count;
  logic [PW:0]   booked;

  // ==========================================================================
  // Room
  // ==========================================================================

  // Room counts the entries booked by steering and not yet written as well
  for (genvar k = 0; k < 4; k++) begin : g_room
    assign room[k] = booked < (PW+1)'(DEPTH - k);
  end

  // ==========================================================================
  // Storage in four banks
  // ==========================================================================

  // Up to four entries are written in a cycle, one in each bank, so that
  // every entry has a single write source and the steering crossbar is
  // built once per queue rather than once per entry. Steering has already
  // booked them under the function enable, so writes are not gated again.
  logic [2:0]         written;
  logic [2:0]         hits_written;
  logic [1:0]         source [4];
  logic [ENTRY_W-1:0] bank_data  [4];
  logic [3:0]         bank_write;
  logic [RW-1:0]      bank_row   [4];
  logic [ENTRY_W-1:0] stored     [4][ROWS];

  // Source slot of the k-th hit written in this cycle. A marker is never
  // written with hits, so it stays out of the ranking.
  always_comb begin
    hits_written = '0;
    for (int k = 0; k < 4; k++) begin
      source[k] = '0;
    end
    for (int j = 0; j < 4; j++) begin
      if (write_select[j]) begin
        source[hits_written[1:0]] = 2'(j);
      end
      hits_written = hits_written + 3'(write_select[j]);
    end
    written = hits_written | 3'(write_marker);
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset        = 2'(b) - write_pointer[1:0];
      bank_write[b] = 3'(offset) < written;
      bank_row[b]   = RW'(write_pointer[PW-1:2] + RW'(2'(b) < write_pointer[1:0]));
      if (write_marker) begin
        bank_data[b] = {1'b1, write_epoch, HIT_W'(write_end)};
      end else begin
        bank_data[b] = {1'b0, write_epoch, write_hits[HIT_W*source[offset] +: HIT_W]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic               entry_clk;
      logic [ENTRY_W-1:0] held;

      cct_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && bank_row[b] == RW'(r)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= bank_data[b];
      end

      assign stored[b][r] = held;
    end
  end

  // ==========================================================================
  // Head entries
  // ==========================================================================

  // The read place of each head entry is a register of its own, so that no
  // adder precedes the entry reads.
  logic [ENTRY_W-1:0] head  [LANES+1];
  logic [PW-1:0]      place [LANES+1];
  logic [LANES:0]     present;

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      head[k]    = stored[place[k][1:0]][place[k][PW-1:2]];
      present[k] = count > (PW+1)'(k);
    end
  end

  // ==========================================================================
  // Issue choice
  // ==========================================================================

  // Two choices are formed before the partition's readies arrive. With
  // slice_ready, up to LANES hits and one marker leave in queue order, and
  // the marker's place among the lanes is its split. With lane_ready alone,
  // hits leave up to the first marker.
  logic [LANES-1:0]   marker_lanes;
  logic [LANES-1:0]   hit_lanes;
  logic               marker_found;
  logic [SPLIT_W-1:0] marker_split;
  logic [2:0]         marker_epoch;
  logic               marker_end;
  logic [CW-1:0]      marker_taken;
  logic [CW-1:0]      hit_taken;
  logic [HIT_W+2:0]   lane_entry [LANES];

  always_comb begin
    logic [CW-1:0] hits;
    logic          open;

    marker_lanes = '0;
    marker_found = 1'b0;
    marker_split = '0;
    marker_epoch = head[0][EPOCH_LSB +: 3];
    marker_end   = 1'b0;
    marker_taken = '0;
    hits         = '0;
    open         = enable;
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = head[k][HIT_W+2:0];
    end
    for (int k = 0; k <= LANES; k++) begin
      open = open && present[k];
      if (head[k][MARKER_BIT]) begin
        open = open && !marker_found;
        if (open) begin
          marker_found = 1'b1;
          marker_split = SPLIT_W'(hits);
          marker_epoch = head[k][EPOCH_LSB +: 3];
          marker_end   = head[k][0];
        end
      end else begin
        open = open && hits < CW'(LANES);
        if (open) begin
          marker_lanes[hits[$clog2(LANES+1)-1:0]] = 1'b1;
          lane_entry[hits[$clog2(LANES+1)-1:0]]   = head[k][HIT_W+2:0];
          hits                                     = hits + CW'(1);
        end
      end
      if (open) begin
        marker_taken = marker_taken + CW'(1);
      end
    end
  end

  always_comb begin
    logic open;

    hit_lanes = '0;
    hit_taken = '0;
    open      = enable;
    for (int k = 0; k < LANES; k++) begin
      open = open && present[k] && !head[k][MARKER_BIT];
      hit_lanes[k] = open;
      if (open) begin
        hit_taken = hit_taken + CW'(1);
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The readies meet the two choices only in the last gate before the flops
  logic [PW:0]   count_written;
  logic [PW:0]   count_after_marker;
  logic [PW:0]   count_after_hits;
  logic [PW:0]   booked_new;
  logic [PW:0]   booked_after_marker;
  logic [PW:0]   booked_after_hits;

  assign count_written       = count + (PW+1)'(written);
  assign count_after_marker  = count_written - (PW+1)'(marker_taken);
  assign count_after_hits    = count_written - (PW+1)'(hit_taken);
  assign booked_new          = booked + (PW+1)'(book);
  assign booked_after_marker = booked_new - (PW+1)'(marker_taken);
  assign booked_after_hits   = booked_new - (PW+1)'(hit_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count         <= '0;
      booked        <= '0;
      for (int k = 0; k <= LANES; k++) begin
        place[k] <= PW'(k);
      end
    end else begin
      write_pointer <= write_pointer + PW'(written);
      for (int k = 0; k <= LANES; k++) begin
        if (slice_ready) begin
          place[k] <= place[k] + PW'(marker_taken);
        end else if (lane_ready) begin
          place[k] <= place[k] + PW'(hit_taken);
        end
      end
      if (slice_ready) begin
        count        <= count_after_marker;
        booked       <= booked_after_marker;
      end else if (lane_ready) begin
        count        <= count_after_hits;
        booked       <= booked_after_hits;
      end else begin
        count        <= count_written;
        booked       <= booked_new;
      end
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  // A lane word or marker is shown for one cycle after its ready was seen
  // high, and the partition takes every valid one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      slice_valid <= 1'b0;
      slice_end   <= 1'b0;
    end else begin
      lane_valid  <= slice_ready ? marker_lanes : (lane_ready ? hit_lanes : '0);
      slice_valid <= slice_ready && marker_found;
      slice_end   <= slice_ready && marker_found && marker_end;
    end
  end

  // Where lane_ready alone issues a lane, no marker is ahead of it, so the
  // marker choice's lane words serve both choices.
  logic [LANE_W-1:0] issue_word [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [2:0] epoch;
      epoch                                  = lane_entry[k][EPOCH_LSB +: 3];
      issue_word[k]                          = '0;
      issue_word[k][LANE_ROW_LSB +: 4]       = lane_entry[k][3:0];
      issue_word[k][LANE_COL_LSB +: 4]       = lane_entry[k][7:4];
      issue_word[k][LANE_TS_LSB +: TS_W]     = {bucket_tags[BUCKET_W*epoch[2] +: BUCKET_W], epoch[1:0],
                                                lane_entry[k][9:8]};
      issue_word[k][LANE_ADC_LSB +: 8]       = lane_entry[k][17:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_data[LANE_W*k +: LANE_W] <= issue_word[k];
    end
    slice_split  <= marker_split;

    // An end marker repeats the number of the quadrant's last slice marker.
    // Its own epoch's tag may already name a later bucket, since the end
    // marker is not counted among the markers shown.
    if (slice_ready && marker_found && !marker_end) begin
      slice_number <= {bucket_tags[BUCKET_W*marker_epoch[2] +: BUCKET_W], marker_epoch[1:0]};
    end
  end

endmodule
