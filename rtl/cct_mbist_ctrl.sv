// ============================================================================
// cct_mbist_ctrl.sv : March C- controller for all memory collars
// ============================================================================

module cct_mbist_ctrl #(
  parameter int DEPTH   = 512,
  parameter int MACROS  = 10,
  localparam int AW     = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_en,

  // Broadcast to the collars
  output logic              bist_mode,
  output logic              bist_write,
  output logic              bist_read,
  output logic              bist_data,
  output logic [AW-1:0]     bist_addr,
  input  logic [MACROS-1:0] fail_bits,

  // Result
  output logic              done,
  output logic              fail
);

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles from the last operation until its compare has reached the fail
  // bits: collar register, macro register, capture row and fail bit.
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t        phase;
  logic [2:0]    element;
  logic          reading;
  logic [1:0]    drain_count;

  logic          descending;
  logic          read_value;
  logic          last_address;
  logic          next_descending;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign last_address = descending ? (bist_addr == '0) : (bist_addr == AW'(DEPTH - 1));

  // Direction of the following element
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      element     <= '0;
      reading     <= 1'b0;
      bist_addr   <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (mbist_en) begin
            phase <= RUN;
          end
        end

        RUN: begin
          if (reading && element != LAST_ELEMENT) begin
            reading <= 1'b0;
          end else if (!last_address) begin
            reading   <= element != 3'd0;
            bist_addr <= descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
          end else if (element != LAST_ELEMENT) begin
            element   <= element + 1'b1;
            reading   <= 1'b1;
            bist_addr <= next_descending ? AW'(DEPTH - 1) : '0;
          end else begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == DRAIN_LAST) begin
            phase <= FINISHED;
          end
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Broadcast and result
  // ==========================================================================

  assign bist_mode  = (phase == RUN) || (phase == DRAIN);
  assign bist_read  = (phase == RUN) && reading;
  assign bist_write = (phase == RUN) && !reading;
  assign bist_data  = reading ? read_value : (!read_value && element != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == DRAIN && drain_count == DRAIN_LAST) begin
      done <= 1'b1;
      fail <= |fail_bits;
    end
  end

endmodule
