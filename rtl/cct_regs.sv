// ============================================================================
// cct_regs.sv : core-side registers and event counters
// ============================================================================

module cct_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the APB bridge
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Events of this cycle
  input  logic [1:0]  ev_accepted,
  input  logic [1:0]  ev_parity_drop,
  input  logic [1:0]  ev_late_drop,
  input  logic [3:0]  ev_dispatched,
  input  logic [17:0] ev_label_drops,
  input  logic        ev_cluster_out,
  input  logic        ev_merge_split,

  // Status
  input  logic        store_empty,
  input  logic [8:0]  free_pages,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [9:0]  mbist_fail_bits,

  // Controls
  output logic        flush_req,
  output logic [31:0] idle_limit
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CONTROL_ADDR         = 12'h004;
  localparam logic [11:0] STATUS_ADDR          = 12'h008;
  localparam logic [11:0] MBIST_FAIL_ADDR      = 12'h00C;
  localparam logic [11:0] IDLE_LIMIT_ADDR      = 12'h010;
  localparam logic [11:0] HITS_ACCEPTED_ADDR   = 12'h020;
  localparam logic [11:0] PARITY_DROPS_ADDR    = 12'h024;
  localparam logic [11:0] LATE_DROPS_ADDR      = 12'h028;
  localparam logic [11:0] LABEL_DROPS_ADDR     = 12'h02C;
  localparam logic [11:0] CLUSTERS_OUT_ADDR    = 12'h030;
  localparam logic [11:0] FREE_PAGES_ADDR      = 12'h034;
  localparam logic [11:0] HITS_DISPATCHED_ADDR = 12'h038;
  localparam logic [11:0] CYCLE_SNAPSHOT_ADDR  = 12'h03C;
  localparam logic [11:0] MERGE_SPLITS_ADDR    = 12'h040;

  // One second of clk_core
  localparam logic [31:0] IDLE_LIMIT_RESET     = 32'd104_000_000;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The events come from units across the floorplan, so they are registered
  // here before the counter adders.
  logic [1:0]  accepted_event;
  logic [1:0]  parity_event;
  logic [1:0]  late_event;
  logic [3:0]  dispatched_event;
  logic [17:0] label_event;
  logic        cluster_event;
  logic        split_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_event   <= '0;
      parity_event     <= '0;
      late_event       <= '0;
      dispatched_event <= '0;
      label_event      <= '0;
      cluster_event    <= 1'b0;
      split_event      <= 1'b0;
    end else begin
      accepted_event   <= ev_accepted;
      parity_event     <= ev_parity_drop;
      late_event       <= ev_late_drop;
      dispatched_event <= ev_dispatched;
      label_event      <= ev_label_drops;
      cluster_event    <= ev_cluster_out;
      split_event      <= ev_merge_split;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] hits_accepted;
  logic [31:0] parity_drops;
  logic [31:0] late_drops;
  logic [31:0] label_drops;
  logic [31:0] clusters_out;
  logic [31:0] hits_dispatched;
  logic [31:0] merge_splits;
  logic [31:0] cycle_count;
  logic [31:0] cycle_snapshot;

  logic        read_strobe;
  logic        write_strobe;

  assign read_strobe  = reg_strobe && !reg_write;
  assign write_strobe = reg_strobe && reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_accepted   <= '0;
      parity_drops    <= '0;
      late_drops      <= '0;
      label_drops     <= '0;
      clusters_out    <= '0;
      hits_dispatched <= '0;
      merge_splits    <= '0;
      cycle_count     <= '0;
    end else begin
      hits_accepted   <= hits_accepted + 32'(accepted_event);
      parity_drops    <= parity_drops + 32'(parity_event);
      late_drops      <= late_drops + 32'(late_event);
      label_drops     <= label_drops + 32'(label_event);
      clusters_out    <= clusters_out + 32'(cluster_event);
      hits_dispatched <= hits_dispatched + 32'(dispatched_event);
      merge_splits    <= merge_splits + 32'(split_event);
      cycle_count     <= cycle_count + 1'b1;
    end
  end

  // Taken at the same edge as the HITS_DISPATCHED read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_snapshot <= '0;
    end else if (read_strobe && reg_addr == HITS_DISPATCHED_ADDR) begin
      cycle_snapshot <= cycle_count;
    end
  end

  // ==========================================================================
  // Controls
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req  <= 1'b0;
      idle_limit <= IDLE_LIMIT_RESET;
    end else begin
      flush_req <= write_strobe && reg_addr == CONTROL_ADDR && reg_wdata[0];
      if (write_strobe && reg_addr == IDLE_LIMIT_ADDR) begin
        idle_limit <= reg_wdata;
      end
    end
  end

  // ==========================================================================
  // Read mux and errors
  // ==========================================================================

  logic readable;
  logic writable;

  always_comb begin
    reg_rdata = '0;
    readable  = 1'b1;
    writable  = 1'b0;
    case (reg_addr)
      CONTROL_ADDR: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      STATUS_ADDR:          reg_rdata = {29'd0, store_empty, mbist_fail, mbist_done};
      MBIST_FAIL_ADDR:      reg_rdata = {22'd0, mbist_fail_bits};
      IDLE_LIMIT_ADDR: begin
        reg_rdata = idle_limit;
        writable  = 1'b1;
      end
      HITS_ACCEPTED_ADDR:   reg_rdata = hits_accepted;
      PARITY_DROPS_ADDR:    reg_rdata = parity_drops;
      LATE_DROPS_ADDR:      reg_rdata = late_drops;
      LABEL_DROPS_ADDR:     reg_rdata = label_drops;
      CLUSTERS_OUT_ADDR:    reg_rdata = clusters_out;
      FREE_PAGES_ADDR:      reg_rdata = {23'd0, free_pages};
      HITS_DISPATCHED_ADDR: reg_rdata = hits_dispatched;
      CYCLE_SNAPSHOT_ADDR:  reg_rdata = cycle_snapshot;
      MERGE_SPLITS_ADDR:    reg_rdata = merge_splits;
      default:              readable  = 1'b0;
    endcase
  end

  assign reg_error = reg_write ? !writable : !readable;

endmodule
