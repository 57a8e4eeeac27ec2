// ============================================================================
// scan_shift_check.sv : pattern through every chain, exact lag
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS  = 8,
  parameter int PATTERN = 96
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  int                lengths [CHAINS],
  input  logic              start,
  output logic              done,
  output int                errors
);

  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [];

  // Each chain gets its own random bits, one a cycle. The bit sent before
  // edge k must leave after edge k + length - 1, and nothing known may leave
  // before it. Edges before the first bit shift in x, so that they cannot
  // pass for data.
  initial begin
    scan_in = 'x;
    done    = 1'b0;
    errors  = 0;
    wait (start);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0) begin
        errors++;
        $error("chain %0d: no length in the chain map", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + PATTERN;
    sent = new[cycles + 1];

    @(negedge clk);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        sent[edge_count][chain] = $urandom_range(1, 0);
      scan_in = sent[edge_count];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, edge_count);
    end
    done = 1'b1;
  end

  task automatic check(input int chain, input int edge_count);
    int first;
    first = edge_count - lengths[chain] + 1;
    if (lengths[chain] <= 0 || edge_count > lengths[chain] + PATTERN)
      return;
    if (first < 1) begin
      if (scan_out[chain] !== 1'bx) begin
        errors++;
        if (errors < 20)
          $error("chain %0d: %b leaves after edge %0d, before the first bit is due after edge %0d",
                 chain, scan_out[chain], edge_count, lengths[chain]);
      end
    end else if (scan_out[chain] !== sent[first][chain]) begin
      errors++;
      if (errors < 20)
        $error("chain %0d: %b after edge %0d, expected %b sent before edge %0d",
               chain, scan_out[chain], edge_count, sent[first][chain], first);
    end
  endtask

endmodule
