// ============================================================================
// cct_quad_queue.sv : lane queue and issue registers of one quadrant
// ============================================================================

module cct_quad_queue
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  // Steering
  input  logic [3:0]           write_select,
  input  logic [4*20-1:0]      write_data,
  output logic [3:0]           free_count,

  // Slice order
  input  logic [1:0]           epoch,
  input  logic [4*SLICE_W-1:0] epoch_slices,
  input  logic                 marker_due,
  input  logic [3:0]           slice_ready,
  output logic                 near_end,
  output logic [1:0]           split,

  // Lanes
  input  logic                 lane_ready,
  output logic [LANES-1:0]     lane_valid,
  output logic [64*LANES-1:0]  lane_data
);

  localparam int PW = $clog2(DEPTH);

  // Entry: epoch, adc, tick, local column, local row
  localparam int ENTRY_W = 20;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer, input logic [PW:0] step);
    logic [PW+1:0] sum;
    sum = (PW+2)'(pointer) + (PW+2)'(step);
    if (sum >= (PW+2)'(DEPTH)) begin
      sum = sum - (PW+2)'(DEPTH);
    end
    return sum[PW-1:0];
  endfunction

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [PW-1:0]      read_pointer;
  logic [PW:0]        count;
  logic [46:0]        issue_data [LANES];

  // ==========================================================================
  // Entries issued in the last cycle leave now
  // ==========================================================================

  logic [PW:0]   issued;
  logic [PW-1:0] read_now;
  logic [PW:0]   count_now;

  always_comb begin
    issued = '0;
    for (int k = 0; k < LANES; k++) begin
      issued = issued + (PW+1)'(lane_valid[k]);
    end
  end

  assign read_now   = advance(read_pointer, issued);
  assign count_now  = count - issued;
  assign free_count = 4'(DEPTH) - 4'(count_now);

  // ==========================================================================
  // Head entries
  // ==========================================================================

  logic [ENTRY_W-1:0] head       [LANES];
  logic [1:0]         head_epoch [LANES+1];
  logic [LANES:0]     current;
  logic [LANES:0]     following;
  logic [LANES:0]     go;
  logic [LANES-1:0]   go_marker;
  logic [LANES-1:0]   go_lane;

  // The entry behind the lanes is read for its slice tag alone
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head[k] = entry[advance(read_now, (PW+1)'(k))];
    end
    for (int k = 0; k <= LANES; k++) begin
      head_epoch[k] = entry[advance(read_now, (PW+1)'(k))][19:18];
      current[k]    = (count_now > (PW+1)'(k)) & (head_epoch[k] == epoch);
      following[k]  = (count_now > (PW+1)'(k)) & (head_epoch[k] == epoch + 2'd1);
    end
  end

  // Hits of the next slice go only behind the marker of this one
  always_comb begin
    logic open_lanes;
    open_lanes = enable;
    for (int k = 0; k <= LANES; k++) begin
      open_lanes = open_lanes & (current[k] | (marker_due & following[k]));
      go[k]      = open_lanes;
    end
  end

  always_comb begin
    split = '0;
    for (int k = 0; k < LANES; k++) begin
      split = split + 2'(go[k] & current[k]);
    end
  end

  assign near_end = ~current[LANES];

  // A marker cycle waits for every quadrant so that its lanes and marker load
  // together. The partitions' readies arrive late over long wires, so they
  // meet the lanes already chosen in the last gate before the flops.
  assign go_marker = marker_due ? go[LANES-1:0] : '0;
  assign go_lane   = marker_due ? '0 : go[LANES-1:0];

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  // A lane word is shown for one cycle after lane_ready was seen high, and the
  // partition takes every valid word.  Its entries leave the queue in the next
  // cycle, counted from lane_valid, so lane_ready reaches nothing but this load.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= (go_marker & {LANES{&slice_ready}}) | (go_lane & {LANES{lane_ready}});
    end
  end

  // The timestamp is the slice number of the entry's epoch and its tick
  logic [46:0] issue_word [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      issue_word[k]                        = '0;
      issue_word[k][LANE_ROW_LSB +: 4]     = head[k][3:0];
      issue_word[k][LANE_COL_LSB +: 4]     = head[k][7:4];
      issue_word[k][LANE_TS_LSB +: TS_W]   = {epoch_slices[SLICE_W*head[k][19:18] +: SLICE_W], head[k][9:8]};
      issue_word[k][LANE_ADC_LSB +: 8]     = head[k][17:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      issue_data[k] <= issue_word[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_data[64*k +: 64] = {17'd0, issue_data[k]};
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic [2:0]    written;
  logic [1:0]    source [4];
  logic [PW-1:0] write_pointer;

  // Source of the k-th write
  always_comb begin
    written = '0;
    for (int k = 0; k < 4; k++) begin
      source[k] = '0;
    end
    for (int j = 0; j < 4; j++) begin
      if (write_select[j]) begin
        source[written[1:0]] = 2'(j);
      end
      written = written + 3'(write_select[j]);
    end
  end

  assign write_pointer = advance(read_now, count_now);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [PW-1:0] offset;
    logic          entry_write;
    logic          entry_clk;

    assign offset      = advance(PW'(i), (PW+1)'(DEPTH) - (PW+1)'(write_pointer));
    assign entry_write = (3'(offset) < written);

    cct_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] held;

    always_ff @(posedge entry_clk) begin
      held <= write_data[ENTRY_W*source[2'(offset)] +: ENTRY_W];
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
    end else begin
      read_pointer <= read_now;
      count        <= count_now + (PW+1)'(written);
    end
  end

endmodule
