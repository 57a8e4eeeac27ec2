// ============================================================================
// cct_quad_queue.sv : lane queue and issue registers of one quadrant
// ============================================================================

module cct_quad_queue #(
  parameter int LANES = cct_pkg::QUAD_LANES,
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,

  // Steering
  input  logic                write_valid,
  input  logic [3:0]          write_select,
  input  logic [4*49-1:0]     write_data,
  output logic [3:0]          free_count,

  // Slice order
  input  logic [1:0]          epoch,
  input  logic                marker_due,
  input  logic                all_slice_ready,
  output logic                near_end,
  output logic [1:0]          split,

  // Lanes
  input  logic                lane_ready,
  output logic [LANES-1:0]    lane_valid,
  output logic [64*LANES-1:0] lane_data
);

  localparam int PW = $clog2(DEPTH);

  logic [48:0]   entry [DEPTH];
  logic [PW-1:0] read_pointer;
  logic [PW:0]   count;
  logic [46:0]   issue_data [LANES];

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

  assign read_now   = read_pointer + PW'(issued);
  assign count_now  = count - issued;
  assign free_count = 4'(DEPTH) - 4'(count_now);

  // ==========================================================================
  // Head entries
  // ==========================================================================

  logic [48:0]    head      [LANES];
  logic [1:0]     head_epoch [LANES+1];
  logic [LANES:0] current;
  logic [LANES:0] following;
  logic [LANES:0] go;
  logic           issue_enable;

  // The entry behind the lanes is read for its slice tag alone
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head[k] = entry[PW'(read_now + PW'(k))];
    end
    for (int k = 0; k <= LANES; k++) begin
      head_epoch[k] = entry[PW'(read_now + PW'(k))][48:47];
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

  // A marker cycle waits for every quadrant so that its lanes and marker load together
  assign issue_enable = marker_due ? all_slice_ready : lane_ready;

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
      lane_valid <= issue_enable ? go[LANES-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      issue_data[k] <= head[k][46:0];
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

  logic [PW:0]   rank  [4];
  logic [PW:0]   written;
  logic [PW-1:0] write_pointer;

  always_comb begin
    written = '0;
    for (int j = 0; j < 4; j++) begin
      rank[j] = written;
      written = written + (PW+1)'(write_select[j]);
    end
  end

  assign write_pointer = read_now + PW'(count_now);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_valid & write_select[j] & (PW'(write_pointer + PW'(rank[j])) == PW'(i))) begin
          entry[i] <= write_data[49*j +: 49];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
    end else begin
      read_pointer <= read_now;
      count        <= count_now + (write_valid ? written : '0);
    end
  end

endmodule
