// ============================================================================
// cct_tb_stream.sv : hit stream driver for the testbench
// ============================================================================

module cct_tb_stream #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        start,
  input  int          first_line,
  input  int          last_line,
  input  logic        start_single,
  input  logic [63:0] single_word,
  input  logic        abort,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic        busy,
  output int          waited,
  output int          taken
);

  localparam int SCRIPT_LINES = 65536;
  localparam logic [7:0] OP_HIT = 8'h01;

  logic [127:0] script [SCRIPT_LINES];
  string        test_name;
  string        cases_folder;

  logic [63:0]  pending_word [$];
  int unsigned  pending_cycle [$];
  int unsigned  cycle;

  // Script load
  initial begin
    valid = 1'b0;
    data = '0;
    busy = 1'b0;
    waited = 0;
    taken = 0;
    cycle = 0;
    for (int line = 0; line < SCRIPT_LINES; line++)
      script[line] = '0;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if ($value$plusargs("test=%s", test_name))
      $readmemh({cases_folder, "/", test_name, ".hex"}, script);
  end

  // Offer hits in order, each no earlier than its cycle
  always @(posedge clk) begin
    if (abort) begin
      pending_word.delete();
      pending_cycle.delete();
      valid <= 1'b0;
      busy <= 1'b0;
      waited <= 0;
    end else begin
      if (start) begin
        pending_word.delete();
        pending_cycle.delete();
        for (int line = first_line; line < last_line; line++) begin
          if (script[line][127:120] == OP_HIT && script[line][96] == STREAM[0]) begin
            pending_word.push_back(script[line][63:0]);
            pending_cycle.push_back(script[line][95:64]);
          end
        end
        cycle = 0;
      end else if (start_single) begin
        pending_word.delete();
        pending_cycle.delete();
        pending_word.push_back(single_word);
        pending_cycle.push_back(0);
        cycle = 0;
      end else begin
        if (valid && ready) begin
          void'(pending_word.pop_front());
          void'(pending_cycle.pop_front());
          taken <= taken + 1;
        end
        cycle = cycle + 1;
      end

      waited <= (valid && !ready) ? waited + 1 : 0;
      if (pending_word.size() > 0 && pending_cycle[0] <= cycle) begin
        valid <= 1'b1;
        data <= pending_word[0];
      end else begin
        valid <= 1'b0;
      end
      busy <= pending_word.size() > 0;
    end
  end

endmodule
