// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv : 256x32 macro model with a stuck bit
// ============================================================================

// Stands in for the kit's model of the 1RW+1R macro. Inputs are taken at the
// rising edge and the array is written and read at the falling edge, read
// data following 3 ns later. In the instance whose path contains +fault=TEXT,
// bit 5 of word 37 is stuck at 1.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT  = 5;

  logic [31:0] memory [256];
  logic        faulty;
  string       pattern;
  string       path;

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  function automatic logic contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] stored(input logic [7:0] address);
    logic [31:0] word;
    word = memory[address];
    if (faulty && address == FAULT_WORD)
      word[FAULT_BIT] = 1'b1;
    return word;
  endfunction

  initial begin
    path = $sformatf("%m");
    faulty = $value$plusargs("fault=%s", pattern) && pattern.len() > 0 && contains(path, pattern);
    if ($test$plusargs("list_macros") || faulty)
      $display("macro %s%s", path, faulty ? " (faulty)" : "");
  end

  // Port 0
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8 * lane +: 8] <= data0[8 * lane +: 8];
    end
    if (select0 && !write0)
      dout0 <= #3 stored(address0);
  end

  // Port 1
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  always @(negedge clk1) begin
    if (select1)
      dout1 <= #3 stored(address1);
  end

endmodule
