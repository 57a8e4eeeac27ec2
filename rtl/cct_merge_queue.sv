// ============================================================================
// cct_merge_queue.sv : registered-ready record queue of merge
// ============================================================================

module cct_merge_queue #(
  parameter int WIDTH = 16,
  parameter int SLOTS = 2,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Partition side
  input  logic [SLOTS-1:0]       in_valid,
  output logic                   in_ready,
  input  logic [WIDTH*SLOTS-1:0] in_data,

  // Issue side
  output logic [1:0]             available,
  output logic [WIDTH-1:0]       head,
  output logic [WIDTH-1:0]       next,
  input  logic [1:0]             pop
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam int SW = $clog2(SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]       stage_valid;
  logic [WIDTH*SLOTS-1:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= in_valid & {SLOTS{in_ready}};
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] entry [DEPTH];
  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;
  logic [CW-1:0]    count;
  logic [SW-1:0]    pushed;

  // Valid slots are contiguous from slot 0, so the push count is a sum.
  always_comb begin
    pushed = '0;
    for (int k = 0; k < SLOTS; k++) begin
      pushed = pushed + SW'(stage_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (stage_valid[k]) begin
        entry[write_pointer + AW'(k)] <= stage_data[WIDTH*k +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + AW'(pushed);
      read_pointer  <= read_pointer + AW'(pop);
      count         <= count + CW'(pushed) - CW'(pop);
    end
  end

  assign head      = entry[read_pointer];
  assign next      = entry[read_pointer + AW'(1)];
  assign available = (count >= CW'(2)) ? 2'd2 : 2'(count);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready is computed without this cycle's pops, so that no issue logic sits
  // on its path. The bound leaves room for the slots held in the boundary
  // registers, those that may arrive in the cycle the ready is registered,
  // and those of the cycle after.
  logic [CW+1:0] committed;

  assign committed = (CW+2)'(count) + (CW+2)'(pushed)
                   + (in_ready ? (CW+2)'(SLOTS) : '0) + (CW+2)'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= committed <= (CW+2)'(DEPTH);
    end
  end

endmodule
