// ============================================================================
// cct_skid_buffer.sv : two-entry buffer behind a registered ready
// ============================================================================

module cct_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign accept    = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;

  // Occupancy
  always_comb begin
    main_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= enable & ~(main_valid_next & skid_valid_next);
    end
  end

  // Data. The consumer's ready only enables the output register, and the
  // source of its word follows from the skid entry alone.
  logic main_load;

  assign main_load = main_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (~main_free & accept) begin
      skid_data <= in_data;
    end
  end

endmodule
