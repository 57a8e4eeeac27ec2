// ============================================================================
// cct_apb_bridge.sv : APB3 slave and handshake to the core
// ============================================================================

module cct_apb_bridge (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Register file, clk_core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [11:0] ID_ADDR  = 12'h000;
  localparam logic [31:0] BLOCK_ID = 32'h4343_5401;

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_ready_synced;
  logic        core_ready_seen;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        core_error;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // A handshake starts as early as the setup phase, so that a core reset
  // that comes later in the transfer only delays it. Answers given here wait
  // for the access phase.
  logic       idle;
  logic       id_read;
  logic       start;
  logic       core_down;
  logic       give_up;
  logic [2:0] core_wait;

  // A shortest core reset, with its release synchronizer and the four pclk
  // flops of the ready level behind it, can hide the core for five pclk
  // edges of an access phase. An access waits one edge more than that before
  // it fails as one made during a core reset.
  localparam logic [2:0] CORE_WAIT_LAST = 3'd5;

  assign idle      = psel && !pready && !request;
  assign id_read   = !pwrite && paddr == ID_ADDR;
  assign start     = idle && core_ready_seen && !id_read && !acknowledge_seen;
  assign core_down = idle && penable && !core_ready_seen;
  assign give_up   = core_down && core_wait == CORE_WAIT_LAST;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
      core_wait <= '0;
    end else begin
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      core_wait <= (core_down && !give_up) ? core_wait + 1'b1 : '0;
      if (give_up) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= '0;
      end else if (idle && penable && core_ready_seen && id_read) begin
        pready  <= 1'b1;
        prdata  <= BLOCK_ID;
      end else if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= core_error;
        prdata  <= core_rdata;
      end
    end
  end

  // Held for the whole handshake
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= pwrite;
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
    end
  end

  cct_sync2 u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The core reset clears this synchronizer directly, so that the level falls
  // as the core enters reset and an APB reset alone leaves it high.
  cct_sync2 u_core_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_ready_synced)
  );

  // The synchronizer's output falls at any point of a pclk cycle, as the
  // core reset clears it. A second synchronizer, cleared only by the APB
  // reset, gives the APB logic a level that changes at a pclk edge, so that
  // request, the held access and the ID answer all take the same side of the
  // fall.
  cct_sync2 u_core_ready_hold (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_ready_synced),
    .q     (core_ready_seen)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  cct_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_strobe  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_strobe  <= request_seen && !acknowledge && !reg_strobe;
      acknowledge <= reg_strobe || (acknowledge && request_seen);
    end
  end

  // Not reset, so that a core reset cannot change an answer that the APB
  // side may be taking
  always_ff @(posedge clk) begin
    if (reg_strobe) begin
      core_rdata <= reg_rdata;
      core_error <= reg_error;
    end
  end

  assign reg_write = hold_write;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
