// ============================================================================
// cct_merge_boundary.sv : inner-boundary map and link test
// ============================================================================

module cct_merge_boundary
  import cct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Issued records
  input  logic [1:0]            issue_valid,
  input  logic [1:0][1:0]       issue_quadrant,
  input  logic [1:0][15:0]      issue_record,
  input  logic                  advance_epoch,
  output logic [1:0]            pending,

  // Link entries
  output logic [1:0]            link_valid,
  output logic [1:0][24:0]      link_entry,

  // Label read for the linker
  input  logic                  read_previous,
  input  logic [1:0]            read_quadrant,
  input  logic [4:0]            read_position,
  output logic [LABEL_W-1:0]    read_label
);

  // ---------------------------------------------------------------------------
  // Map storage
  // ---------------------------------------------------------------------------

  // Two banks of 4 x 31 pixels. The current bank holds the epoch being
  // processed and the other one the epoch before it.
  logic               map_valid [2][4][31];
  logic [LABEL_W-1:0] map_label [2][4][31];
  logic [1:0]         map_tick  [2][4][31];
  logic               bank;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic [1:0]       stage_valid;
  logic [1:0][1:0]  stage_quadrant;
  logic [1:0][15:0] stage_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_quadrant <= issue_quadrant;
    stage_record   <= issue_record;
  end

  assign pending = {stage_valid[1] & stage_valid[0], stage_valid[1] ^ stage_valid[0]};

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------

  logic [1:0]               is_boundary;
  logic [1:0]               is_join;
  logic [1:0][LABEL_W-1:0]  label;
  logic [1:0][4:0]          position;
  logic [1:0]               known;
  logic [1:0][4:0]          pixel;
  logic [1:0][1:0]          tick;
  logic [1:0]               adjacent;
  logic [1:0][4:0]          slot_valid;
  logic [1:0][4:0][1:0]     slot_quadrant;
  logic [1:0][4:0][4:0]     slot_position;

  for (genvar r = 0; r < 2; r++) begin : g_record
    assign is_boundary[r] = stage_valid[r] && stage_record[r][15:14] == EQUIV_TYPE_BOUNDARY;
    assign is_join[r]     = stage_valid[r] && stage_record[r][15:14] == EQUIV_TYPE_JOIN;
    assign label[r]       = stage_record[r][13:8];
    assign position[r]    = stage_record[r][7:3];

    // Position 31 is not a pixel. Such a record writes nothing and links
    // nowhere, and its reads are kept inside the map.
    assign known[r]       = position[r] != 5'd31;
    assign pixel[r]       = known[r] ? position[r] : 5'd0;
    assign tick[r]        = stage_record[r][2:1];
    assign adjacent[r]    = stage_record[r][0];

    // Slots 0 and 2 run along the edge, slots 3 and 4 serve the corner only.
    assign slot_valid[r][0] = known[r] && position[r] != 5'd0 && position[r] != 5'd16;
    assign slot_valid[r][1] = known[r];
    assign slot_valid[r][2] = known[r];
    assign slot_valid[r][3] = position[r] == 5'd15;
    assign slot_valid[r][4] = position[r] == 5'd15;

    cct_merge_slots u_slots (
      .quadrant      (stage_quadrant[r]),
      .position      (pixel[r]),
      .slot_quadrant (slot_quadrant[r]),
      .slot_position (slot_position[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Link test
  // ---------------------------------------------------------------------------

  // Record 1 follows record 0 within the cycle, so it sees the pixel that
  // record 0 writes as a current-bank entry.
  logic [1:0][4:0]  link_current;
  logic [1:0][4:0]  link_previous;
  logic [1:0]       own_valid;
  logic [1:0][1:0]  own_tick;
  logic [1:0][1:0]  new_tick;
  logic             same_pixel;

  assign same_pixel = is_boundary[0]
                   && stage_quadrant[1] == stage_quadrant[0]
                   && position[1] == position[0];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 5; s++) begin
        logic [1:0] target_quadrant;
        logic [4:0] target_position;
        logic       current_valid;
        logic       previous_valid;
        logic [1:0] previous_tick;

        target_quadrant = slot_quadrant[r][s];
        target_position = slot_position[r][s];
        current_valid   = slot_valid[r][s] && map_valid[bank][target_quadrant][target_position];
        previous_valid  = slot_valid[r][s] && map_valid[!bank][target_quadrant][target_position];
        previous_tick   = map_tick[!bank][target_quadrant][target_position];

        if (r == 1 && is_boundary[0]
            && target_quadrant == stage_quadrant[0]
            && target_position == position[0]) begin
          current_valid = slot_valid[r][s];
        end

        link_current[r][s]  = current_valid;
        link_previous[r][s] = previous_valid && adjacent[r] && previous_tick > tick[r];
      end
    end
  end

  always_comb begin
    own_valid[0] = known[0] && map_valid[bank][stage_quadrant[0]][pixel[0]];
    own_tick[0]  = map_tick[bank][stage_quadrant[0]][pixel[0]];

    // Keep the latest tick of the slice at the pixel.
    new_tick[0]  = (own_valid[0] && own_tick[0] > tick[0]) ? own_tick[0] : tick[0];

    own_valid[1] = known[1] && map_valid[bank][stage_quadrant[1]][pixel[1]];
    own_tick[1]  = map_tick[bank][stage_quadrant[1]][pixel[1]];
    if (same_pixel) begin
      own_valid[1] = 1'b1;
      own_tick[1]  = new_tick[0];
    end
    new_tick[1]  = (own_valid[1] && own_tick[1] > tick[1]) ? own_tick[1] : tick[1];
  end

  // ---------------------------------------------------------------------------
  // Link entries
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : g_link
    logic [9:0] links;

    assign links = {link_previous[r], link_current[r]};

    assign link_valid[r] = (is_boundary[r] && links != '0) || (r == 0 && is_join[r]);
    assign link_entry[r] = is_join[r]
                         ? {1'b1, stage_quadrant[r], stage_record[r][13:8], stage_record[r][5:0], 10'd0}
                         : {1'b0, stage_quadrant[r], 1'b0, position[r], label[r], links};
  end

  // ---------------------------------------------------------------------------
  // Map update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int q = 0; q < 4; q++) begin
          for (int p = 0; p < 31; p++) begin
            map_valid[b][q][p] <= 1'b0;
          end
        end
      end
    end else if (advance_epoch) begin
      bank <= !bank;
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < 31; p++) begin
          map_valid[!bank][q][p] <= 1'b0;
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (is_boundary[r] && known[r]) begin
          map_valid[bank][stage_quadrant[r]][pixel[r]] <= 1'b1;
        end
      end
    end
  end

  // A join renames the absorbed label in both banks of its quadrant, so that
  // the map holds only labels that are still roots. Joins issue alone.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (is_boundary[r] && known[r]) begin
        map_label[bank][stage_quadrant[r]][pixel[r]] <= label[r];
        map_tick[bank][stage_quadrant[r]][pixel[r]]  <= new_tick[r];
      end
    end

    if (is_join[0]) begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 31; p++) begin
          if (map_label[b][stage_quadrant[0]][p] == stage_record[0][13:8]) begin
            map_label[b][stage_quadrant[0]][p] <= stage_record[0][5:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Label read
  // ---------------------------------------------------------------------------

  assign read_label = map_label[bank ^ read_previous][read_quadrant][read_position];

endmodule
