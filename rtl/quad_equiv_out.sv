// ============================================================================
// quad_equiv_out.sv : equivalence records, queue and output slots
// ============================================================================

module quad_equiv_out
  import cct_pkg::*;
  import quad_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  // Union register
  input  logic [LANES-1:0]              union_lanes,
  input  quad_hit_t [LANES-1:0]         union_hits,
  input  logic [LANES-1:0][INDEX_W-1:0] union_image,
  input  logic [LANES-1:0]              union_boundary,
  input  logic [LANES-1:0]              union_adjacent,
  input  logic                          union_marker,
  input  logic [SPLIT_W-1:0]            union_split,
  input  logic                          union_end,

  // Joins of the group entering the union register
  input  logic [LANES-1:0][LABELS-1:0]  group_joins,

  // The whole pipeline moves only when the group's records are queued and
  // its sums are folded
  input  logic                          sums_hold,
  output logic                          advance,

  // Output slots
  output logic [LANES-1:0]              equiv_valid,
  input  logic                          equiv_ready,
  output logic [EQUIV_W*LANES-1:0]      equiv_data
);

  localparam int MOST = 2 * LANES + 1;

  // ==========================================================================
  // Records of the group in order
  // ==========================================================================

  logic [LANES-1:0][LABELS-1:0]  joins_left;
  logic [LANES-1:0]              sent_boundary;
  logic                          sent_marker;
  logic [LANES-1:0][LABELS-1:0]  joins_left_next;
  logic [LANES-1:0]              sent_boundary_next;
  logic                          sent_marker_next;
  logic [MOST-1:0][EQUIV_W-1:0]  record;
  logic [3:0]                    record_count;
  logic                          group_done;
  logic                          queue_room;
  logic [EQUIV_INDEX_W:0]        queue_count;

  function automatic logic [EQUIV_W-1:0] boundary_record(input quad_hit_t hit,
                                                         input logic [INDEX_W-1:0] label,
                                                         input logic adjacent);
    logic [4:0] position;
    if (hit.row == 4'd15) begin
      position = {1'b0, hit.col};
    end else begin
      position = 5'd16 + {1'b0, hit.row};
    end
    return {EQUIV_TYPE_BOUNDARY, label, position, hit.ts[1:0], adjacent};
  endfunction

  function automatic logic [EQUIV_W-1:0] join_record(input logic [INDEX_W-1:0] absorbed,
                                                     input logic [INDEX_W-1:0] survivor);
    logic [EQUIV_W-1:0] value;
    value = '0;
    value[EQUIV_TYPE_LSB +: 2]        = EQUIV_TYPE_JOIN;
    value[EQUIV_LABEL_LSB +: LABEL_W] = absorbed;
    value[LABEL_W-1:0]                = survivor;
    return value;
  endfunction

  // Bit 0 marks the slice-done record of an end marker
  logic [EQUIV_W-1:0] slice_record;

  assign slice_record = {EQUIV_TYPE_SLICE, {(EQUIV_W-3){1'b0}}, union_end};

  // A lane with more than one join left sends one and holds the rest of the
  // group back to the next cycle.
  always_comb begin
    logic              blocked;
    logic [LABELS-1:0] remaining;
    logic [LABELS-1:0] pick;

    blocked            = 1'b0;
    remaining          = '0;
    pick               = '0;
    record             = '0;
    record_count       = '0;
    joins_left_next    = joins_left;
    sent_boundary_next = sent_boundary;
    sent_marker_next   = sent_marker;

    for (int lane = 0; lane < LANES; lane++) begin
      if (union_marker && int'(union_split) == lane && !sent_marker && !blocked) begin
        record[record_count] = slice_record;
        record_count         = record_count + 1'b1;
        sent_marker_next     = 1'b1;
      end
      if (union_lanes[lane] && !blocked) begin
        remaining = joins_left[lane];
        if (remaining != '0) begin
          pick                  = lowest_label(remaining);
          record[record_count]  = join_record(label_index(pick), union_image[lane]);
          record_count          = record_count + 1'b1;
          joins_left_next[lane] = remaining & ~pick;
          remaining             = remaining & ~pick;
        end
        if (remaining != '0) begin
          blocked = 1'b1;
        end else if (union_boundary[lane] && !sent_boundary[lane]) begin
          record[record_count]     = boundary_record(union_hits[lane], union_image[lane], union_adjacent[lane]);
          record_count             = record_count + 1'b1;
          sent_boundary_next[lane] = 1'b1;
        end
      end
    end
    if (union_marker && int'(union_split) >= LANES && !sent_marker && !blocked) begin
      record[record_count] = slice_record;
      record_count         = record_count + 1'b1;
      sent_marker_next     = 1'b1;
    end

    group_done = !blocked;
    queue_room = 6'(record_count) + 6'(queue_count) <= 6'(EQUIV_DEPTH);
    advance    = queue_room && group_done && !sums_hold;
  end

  // The union register's joins are kept here and cleared as they are sent
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      joins_left    <= '0;
      sent_boundary <= '0;
      sent_marker   <= 1'b0;
    end else if (advance) begin
      joins_left    <= group_joins;
      sent_boundary <= '0;
      sent_marker   <= 1'b0;
    end else if (queue_room) begin
      joins_left    <= joins_left_next;
      sent_boundary <= sent_boundary_next;
      sent_marker   <= sent_marker_next;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [EQUIV_DEPTH-1:0][EQUIV_W-1:0] queue;
  logic [EQUIV_INDEX_W-1:0]            write_pointer;
  logic [EQUIV_INDEX_W-1:0]            read_pointer;
  logic [EQUIV_INDEX_W:0]              pushed;
  logic [EQUIV_INDEX_W:0]              popped;
  logic                                load;
  logic [LANES-1:0]                    slot_fill;

  assign pushed = queue_room ? (EQUIV_INDEX_W+1)'(record_count) : '0;
  assign load   = equiv_ready || !equiv_valid[0];

  // The top takes about one transfer every second cycle whatever its slot
  // count, so a partly filled transfer waits until its oldest record has
  // spent a cycle in the queue, to let a following record share it.
  logic held;
  logic send;

  assign send = load && (int'(queue_count) >= LANES || held);

  always_comb begin
    slot_fill = '0;
    popped    = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (send && slot < int'(queue_count)) begin
        slot_fill[slot] = 1'b1;
        popped          = popped + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= queue_count != popped;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < MOST; index++) begin
      if (index < int'(pushed)) begin
        queue[write_pointer + EQUIV_INDEX_W'(index)] <= record[index];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + pushed[EQUIV_INDEX_W-1:0];
      read_pointer  <= read_pointer + popped[EQUIV_INDEX_W-1:0];
      queue_count   <= queue_count + pushed - popped;
    end
  end

  // ==========================================================================
  // Output slots
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      equiv_valid <= '0;
    end else if (load) begin
      equiv_valid <= slot_fill;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      for (int slot = 0; slot < LANES; slot++) begin
        equiv_data[EQUIV_W*slot +: EQUIV_W] <= queue[read_pointer + EQUIV_INDEX_W'(slot)];
      end
    end
  end

endmodule
