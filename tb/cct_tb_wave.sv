// ============================================================================
// cct_tb_wave.sv : pass-through stimulus and two-cycle check
// ============================================================================

module cct_tb_wave (
  input  logic         clk,
  output logic         wave_in_valid,
  output logic [127:0] wave_in_data,
  input  logic         wave_out_valid,
  input  logic [127:0] wave_out_data,
  output int           checked,
  output int           errors
);

  logic         sent_valid [3];
  logic [127:0] sent_data [3];
  int           edges;

  initial begin
    wave_in_valid = 1'b0;
    wave_in_data = '0;
    checked = 0;
    errors = 0;
    edges = 0;
    for (int stage = 0; stage < 3; stage++) begin
      sent_valid[stage] = 1'b0;
      sent_data[stage] = '0;
    end
  end

  // Random words, and every output against the input two edges earlier
  always @(posedge clk) begin
    sent_valid[2] = sent_valid[1];
    sent_data[2] = sent_data[1];
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = wave_in_valid;
    sent_data[0] = wave_in_data;
    if (edges >= 3) begin
      checked <= checked + 1;
      if (wave_out_valid !== sent_valid[2] || wave_out_data !== sent_data[2]) begin
        errors <= errors + 1;
        if (errors < 5)
          $display("ERROR pass-through at %0t: out %b %h, expected %b %h", $time,
                   wave_out_valid, wave_out_data, sent_valid[2], sent_data[2]);
      end
    end
    edges <= edges + 1;
    wave_in_valid <= ($urandom_range(3) != 0);
    wave_in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
  end

endmodule
