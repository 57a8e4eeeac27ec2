// ============================================================================
// cct_merge_linker.sv : link queue and label-pair sequencer
// ============================================================================

module cct_merge_linker
  import cct_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Link entries from the boundary map
  input  logic [1:0]               link_valid,
  input  logic [1:0][24:0]         link_entry,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                     idle,

  // Flow control
  input  logic                     blocked,
  input  logic                     hold,

  // Label read
  output logic                     read_previous,
  output logic [1:0]               read_quadrant,
  output logic [4:0]               read_position,
  input  logic [LABEL_W-1:0]       read_label,

  // Operations
  output logic                     op_valid,
  output logic                     op_join,
  output logic [7:0]               op_x,
  output logic [7:0]               op_y
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Link queue
  // ---------------------------------------------------------------------------

  logic [24:0]   entry [DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic [1:0]    pushed;
  logic          popped;

  assign pushed = {1'b0, link_valid[0]} + {1'b0, link_valid[1]};

  always_ff @(posedge clk) begin
    if (link_valid[0]) begin
      entry[write_pointer] <= link_entry[0];
    end
    if (link_valid[1]) begin
      entry[write_pointer + AW'(link_valid[0])] <= link_entry[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + AW'(pushed);
      read_pointer  <= read_pointer + AW'(popped);
      count         <= count + CW'(pushed) - CW'(popped);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot selection
  // ---------------------------------------------------------------------------

  logic [24:0]      head;
  logic             head_join;
  logic [1:0]       head_quadrant;
  logic [5:0]       head_first;
  logic [5:0]       head_second;
  logic [9:0]       emitted;
  logic [9:0]       remaining;
  logic [9:0]       chosen;
  logic [3:0]       chosen_index;
  logic [2:0]       chosen_slot;
  logic             last;
  logic             fire;
  logic [4:0][1:0]  slot_quadrant;
  logic [4:0][4:0]  slot_position;
  logic [1:0]       target_quadrant;
  logic [4:0]       target_position;

  assign head          = entry[read_pointer];
  assign head_join     = head[24];
  assign head_quadrant = head[23:22];
  assign head_first    = head[21:16];
  assign head_second   = head[15:10];
  assign remaining     = head[9:0] & ~emitted;

  cct_merge_slots u_slots (
    .quadrant      (head_quadrant),
    .position      (head_first[4:0]),
    .slot_quadrant (slot_quadrant),
    .slot_position (slot_position)
  );

  always_comb begin
    chosen_index = '0;
    for (int s = 9; s >= 0; s--) begin
      if (remaining[s]) begin
        chosen_index = 4'(s);
      end
    end
    chosen      = 10'd1 << chosen_index;
    chosen_slot = (chosen_index >= 4'd5) ? 3'(chosen_index - 4'd5) : chosen_index[2:0];
    last        = head_join || (remaining & ~chosen) == '0;

    target_quadrant = slot_quadrant[0];
    target_position = slot_position[0];
    for (int s = 1; s < 5; s++) begin
      if (chosen_slot == 3'(s)) begin
        target_quadrant = slot_quadrant[s];
        target_position = slot_position[s];
      end
    end
  end

  assign fire   = !hold && !blocked && count != '0;
  assign popped = fire && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitted <= '0;
    end else if (fire) begin
      emitted <= last ? '0 : (emitted | chosen);
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  logic             pair_valid;
  logic             pair_join;
  logic [1:0]       pair_quadrant;
  logic [5:0]       pair_first;
  logic [5:0]       pair_second;
  logic             pair_previous;
  logic [1:0]       pair_target_quadrant;
  logic [4:0]       pair_target_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      pair_join            <= head_join;
      pair_quadrant        <= head_quadrant;
      pair_first           <= head_first;
      pair_second          <= head_second;
      pair_previous        <= chosen_index >= 4'd5;
      pair_target_quadrant <= target_quadrant;
      pair_target_position <= target_position;
    end
  end

  assign idle = count == '0 && !pair_valid;

  // ---------------------------------------------------------------------------
  // Label pair
  // ---------------------------------------------------------------------------

  assign read_previous = pair_previous;
  assign read_quadrant = pair_target_quadrant;
  assign read_position = pair_target_position;

  assign op_valid = pair_valid;
  assign op_join  = pair_join;
  assign op_x     = pair_join ? {pair_quadrant, pair_first} : {pair_quadrant, pair_second};
  assign op_y     = pair_join ? {pair_quadrant, pair_second} : {pair_target_quadrant, read_label};

endmodule
