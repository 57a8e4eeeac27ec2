// ============================================================================
// cct_merge_slots.sv : boundary pixels facing one boundary hit
// ============================================================================

module cct_merge_slots (
  input  logic [1:0]      quadrant,
  input  logic [4:0]      position,
  output logic [4:0][1:0] slot_quadrant,
  output logic [4:0][4:0] slot_position
);

  // Positions 0 to 15 lie on local row 15 and face quadrant q^2 at equal
  // columns. Positions 16 to 30 lie on local column 15 and face q^1 at equal
  // rows, where row 15 of that column is position 15. The corner pixel at
  // position 15 also faces q^1 along its column and q^3 diagonally.
  logic [1:0] across;
  logic       corner;

  always_comb begin
    corner = position == 5'd15;
    across = (position <= 5'd15) ? (quadrant ^ 2'd2) : (quadrant ^ 2'd1);

    // Previous pixel along the edge, absent at positions 0 and 16
    slot_quadrant[0] = across;
    slot_position[0] = (position == 5'd0) ? 5'd0 : position - 5'd1;

    // Pixel straight across
    slot_quadrant[1] = across;
    slot_position[1] = position;

    // Next pixel along the edge, which for position 30 is the corner
    slot_quadrant[2] = corner ? (quadrant ^ 2'd1) : across;
    if (corner) begin
      slot_position[2] = 5'd30;
    end else if (position == 5'd30) begin
      slot_position[2] = 5'd15;
    end else begin
      slot_position[2] = position + 5'd1;
    end

    // Corner neighbors
    slot_quadrant[3] = quadrant ^ 2'd1;
    slot_position[3] = 5'd15;

    slot_quadrant[4] = quadrant ^ 2'd3;
    slot_position[4] = 5'd15;
  end

endmodule
