// ============================================================================
// cct_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module cct_tb;

  import cct_pkg::*;

  // ==========================================================================
  // Script operations and registers
  // ==========================================================================

  localparam logic [7:0] OP_END              = 8'h00;
  localparam logic [7:0] OP_HIT              = 8'h01;
  localparam logic [7:0] OP_RUN              = 8'h02;
  localparam logic [7:0] OP_JOIN             = 8'h03;
  localparam logic [7:0] OP_WAIT             = 8'h04;
  localparam logic [7:0] OP_WRITE            = 8'h10;
  localparam logic [7:0] OP_READ             = 8'h11;
  localparam logic [7:0] OP_READ_BACKGROUND  = 8'h12;
  localparam logic [7:0] OP_POLL             = 8'h13;
  localparam logic [7:0] OP_RECORD           = 8'h20;
  localparam logic [7:0] OP_CHECK            = 8'h21;
  localparam logic [7:0] OP_LOOSE_CHECK      = 8'h22;
  localparam logic [7:0] OP_CONSERVE         = 8'h23;
  localparam logic [7:0] OP_DISCARD          = 8'h24;
  localparam logic [7:0] OP_RESET_CORE       = 8'h30;
  localparam logic [7:0] OP_RESET_APB        = 8'h31;
  localparam logic [7:0] OP_RESET_BOTH       = 8'h32;
  localparam logic [7:0] OP_RESET_IN_ACCESS  = 8'h33;
  localparam logic [7:0] OP_ACCESS_IN_RESET  = 8'h34;
  localparam logic [7:0] OP_APB_RESET_SWEEP  = 8'h35;
  localparam logic [7:0] OP_CORE_RESET_SWEEP = 8'h36;
  localparam logic [7:0] OP_BOTH_RESET_SWEEP = 8'h37;
  localparam logic [7:0] OP_TEST_MODE_RESETS = 8'h38;
  localparam logic [7:0] OP_RESET_IN_SETUP   = 8'h39;
  localparam logic [7:0] OP_READY            = 8'h40;
  localparam logic [7:0] OP_STALL            = 8'h41;
  localparam logic [7:0] OP_MEASURE          = 8'h50;
  localparam logic [7:0] OP_SNAPSHOT         = 8'h51;
  localparam logic [7:0] OP_COVER            = 8'h52;
  localparam logic [7:0] OP_MBIST            = 8'h60;
  localparam logic [7:0] OP_MBIST_FAULT      = 8'h61;

  localparam int READY_HIGH    = 0;
  localparam int READY_LOW     = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_PATTERN = 3;

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL      = 12'h00C;
  localparam logic [11:0] REG_IDLE_LIMIT      = 12'h010;
  localparam logic [11:0] REG_HITS_ACCEPTED   = 12'h020;
  localparam logic [11:0] REG_LABEL_DROPS     = 12'h02C;
  localparam logic [11:0] REG_HITS_DISPATCHED = 12'h038;
  localparam logic [11:0] REG_CYCLE_SNAPSHOT  = 12'h03C;

  localparam logic [31:0] ID_VALUE         = 32'h4343_5401;
  localparam logic [31:0] ALL_MACROS       = 32'h0000_03FF;
  localparam logic [31:0] IDLE_LIMIT_RESET = 32'd104_000_000;
  localparam logic [31:0] PROBE_LIMIT      = 32'h00AB_CDE0;

  localparam int SCRIPT_LINES    = 65536;
  localparam int WATCHDOG_CYCLES = 400_000;
  localparam int APB_TIMEOUT     = 2000;
  localparam int STUCK_CYCLES    = 10_000;
  localparam int QUIET_CYCLES    = 100;
  localparam int HITS_RATE       = 2000;
  localparam int QUADRANT_RATE   = 1000 * QUAD_LANES;
  // The equivalence port's LANES slots carry every edge hit's record and
  // one slice-done record a slice, so a quadrant whose hits all lie on its
  // inner edges is held to 41.6 x LANES hits per 41.6 x LANES + 1 records.
  localparam real BOUNDARY_RATE  = 1000.0 * QUAD_LANES * (41.6 * QUAD_LANES) / (41.6 * QUAD_LANES + 1.0);

  localparam int MEASURE_WORKLOAD      = 0;
  localparam int MEASURE_BOUNDARY      = 1;
  localparam int MEASURE_QUADRANT      = 2;
  localparam int MEASURE_EDGE_CLUSTERS = 3;
  localparam int MEASURE_EDGE_PIXELS   = 4;
  localparam int MEASURE_SQUARES       = 5;
  localparam int MEASURE_SQUARE_CORNERS = 6;

  // Queue depths that the stall run must reach
  localparam int OUTPUT_QUEUE_DEPTH = 256;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk_core;
  logic pclk;

  initial begin
    period_ns = 9.615;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #20.0 pclk = !pclk;
  end

  int unsigned core_cycle;
  int unsigned pclk_cycle;
  int unsigned port_waits;

  initial begin
    core_cycle = 0;
    pclk_cycle = 0;
    port_waits = 0;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
  always @(posedge clk_core) port_waits <= port_waits + int'((hit0_valid && !hit0_ready) || (hit1_valid && !hit1_ready));

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   rst_core_n;
  logic                   presetn;
  logic                   hit0_valid;
  logic                   hit0_ready;
  logic [63:0]            hit0_data;
  logic                   hit1_valid;
  logic                   hit1_ready;
  logic [63:0]            hit1_data;
  logic                   wave_in_valid;
  logic [127:0]           wave_in_data;
  logic                   wave_out_valid;
  logic [127:0]           wave_out_data;
  logic                   cluster_valid;
  logic                   cluster_ready;
  logic [63:0]            cluster_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_en;
  logic                   mbist_done;
  logic                   mbist_fail;

  cct_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hit0_valid     (hit0_valid),
    .hit0_ready     (hit0_ready),
    .hit0_data      (hit0_data),
    .hit1_valid     (hit1_valid),
    .hit1_ready     (hit1_ready),
    .hit1_data      (hit1_data),
    .wave_in_valid  (wave_in_valid),
    .wave_in_data   (wave_in_data),
    .wave_out_valid (wave_out_valid),
    .wave_out_data  (wave_out_data),
    .cluster_valid  (cluster_valid),
    .cluster_ready  (cluster_ready),
    .cluster_data   (cluster_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Stimulus and port checks
  // ==========================================================================

  logic        stream_start;
  logic        stream_single;
  logic        stream_abort;
  int          phase_first;
  int          phase_last;
  logic [63:0] single_word;
  logic        stream0_busy;
  logic        stream1_busy;
  int          stream0_waited;
  int          stream1_waited;
  int          stream0_taken;
  int          stream1_taken;

  cct_tb_stream #(.STREAM(0)) u_stream0 (
    .clk          (clk_core),
    .start        (stream_start),
    .first_line   (phase_first),
    .last_line    (phase_last),
    .start_single (stream_single),
    .single_word  (single_word),
    .abort        (stream_abort),
    .ready        (hit0_ready),
    .valid        (hit0_valid),
    .data         (hit0_data),
    .busy         (stream0_busy),
    .waited       (stream0_waited),
    .taken        (stream0_taken)
  );

  cct_tb_stream #(.STREAM(1)) u_stream1 (
    .clk          (clk_core),
    .start        (stream_start),
    .first_line   (phase_first),
    .last_line    (phase_last),
    .start_single (1'b0),
    .single_word  (single_word),
    .abort        (stream_abort),
    .ready        (hit1_ready),
    .valid        (hit1_valid),
    .data         (hit1_data),
    .busy         (stream1_busy),
    .waited       (stream1_waited),
    .taken        (stream1_taken)
  );

  int wave_checked;
  int wave_errors;

  cct_tb_wave u_wave (
    .clk            (clk_core),
    .wave_in_valid  (wave_in_valid),
    .wave_in_data   (wave_in_data),
    .wave_out_valid (wave_out_valid),
    .wave_out_data  (wave_out_data),
    .checked        (wave_checked),
    .errors         (wave_errors)
  );

  int port_errors;

  cct_tb_port_rules u_port_rules (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .hit0_ready    (hit0_ready),
    .hit1_ready    (hit1_ready),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster_data  (cluster_data),
    .mbist_done    (mbist_done),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .errors        (port_errors)
  );

  // ==========================================================================
  // Cluster port
  // ==========================================================================

  logic        trace;
  int          ready_mode;
  logic [63:0] received [$];
  int unsigned received_total;
  int unsigned record_hits;
  logic        count_saturated;

  initial begin
    trace = $test$plusargs("trace");
    ready_mode = READY_HIGH;
    cluster_ready = 1'b1;
    received_total = 0;
    record_hits = 0;
    count_saturated = 1'b0;
  end

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_LOW:     cluster_ready <= 1'b0;
      READY_RANDOM:  cluster_ready <= ($urandom_range(1) != 0);
      READY_PATTERN: cluster_ready <= (core_cycle[1:0] != 2'b00);
      default:       cluster_ready <= 1'b1;
    endcase
  end

  // The output queue was full if, once cluster_ready rises after a long
  // hold, at least its depth of records leave in about as many cycles.
  int   ready_low_cycles;
  int   release_cycles;
  int   release_records;
  logic output_full_seen;

  initial begin
    ready_low_cycles = 0;
    release_cycles = -1;
    release_records = 0;
    output_full_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    if (release_cycles >= 0) begin
      release_records += int'(cluster_valid && cluster_ready);
      release_cycles++;
      if (release_records >= OUTPUT_QUEUE_DEPTH)
        output_full_seen = 1'b1;
      if (release_cycles > OUTPUT_QUEUE_DEPTH + 32)
        release_cycles = -1;
    end
    if (!cluster_ready) begin
      ready_low_cycles++;
    end else begin
      if (ready_low_cycles > 4 * OUTPUT_QUEUE_DEPTH) begin
        release_cycles = 0;
        release_records = 0;
      end
      ready_low_cycles = 0;
    end
  end

  always @(posedge clk_core) begin
    if ((rst_core_n || test_mode) && cluster_valid && cluster_ready) begin
      received.push_back(cluster_data);
      received_total++;
      if (trace)
        $display("record %0d at cycle %0d", received_total, core_cycle);
      record_hits += 32'(cluster_data[63:59]);
      if (cluster_data[63:59] == 5'd31)
        count_saturated = 1'b1;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%h (start %h duration %0d row %0d/2 column %0d/2 charge %0d count %0d)", record,
                     record[30:0], record[35:31], record[41:36], record[47:42], record[58:48], record[63:59]);
  endfunction

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic pclk_edges(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic apb_busy;
  int   apb_completions;
  logic probing;

  initial begin
    apb_busy = 1'b0;
    apb_completions = 0;
    probing = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // A transfer is abandoned when presetn falls during it, except in test
  // mode, where presetn has no effect. With now set the setup phase starts at
  // once, which the reset steps use right after a release; otherwise it
  // starts just after the next pclk edge.
  task automatic apb_access(input logic now, input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error, output logic done);
    int waits;
    while (apb_busy)
      pclk_edges(1);
    apb_busy = 1'b1;
    if (!now)
      pclk_edges(1);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    waits = 0;
    pclk_edges(1);
    apb_penable = 1'b1;
    while (!done && (presetn || test_mode)) begin
      @(negedge pclk);
      if ((presetn || test_mode) && apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        apb_completions++;
      end
      pclk_edges(1);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h got no pready in %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    logic done;
    apb_access(1'b0, 1'b0, address, '0, value, error, done);
    if (!done)
      fail($sformatf("APB read of %h did not complete", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] ignored;
    logic        error;
    logic        done;
    apb_access(1'b0, 1'b1, address, value, ignored, error, done);
    if (!done)
      fail($sformatf("APB write of %h did not complete", address));
    else if (error != expect_error)
      fail($sformatf("APB write of %h to %h gave pslverr %b, expected %b", value, address, error, expect_error));
  endtask

  // A write of IDLE_LIMIT just after a core reset may meet the core still in
  // reset. Either outcome is legal, so the value read back must match it.
  // The reset sweeps wait while probing is set, which the caller sets before
  // it forks this task.
  task automatic probe_after_core_reset();
    logic [31:0] value;
    logic        error;
    logic        done;
    logic        first_error;
    apb_access(1'b1, 1'b1, REG_IDLE_LIMIT, PROBE_LIMIT, value, first_error, done);
    if (!done) begin
      fail("APB write in the first cycle after the reset did not complete");
      probing = 1'b0;
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_read(REG_IDLE_LIMIT, value, error);
      if (!error)
        break;
    end
    if (error)
      fail("APB reads still fail well after the core reset");
    else if (value != (first_error ? IDLE_LIMIT_RESET : PROBE_LIMIT))
      fail($sformatf("IDLE_LIMIT reads %h after a write in the first cycle with pslverr %b", value, first_error));
    apb_write(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, 1'b0);
    probing = 1'b0;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  logic [127:0] script [SCRIPT_LINES];
  string        test_name;
  string        cases_folder;
  logic [63:0]  expected [$];
  logic         prestarted;
  int           group_first;

  function automatic int phase_end(input int from);
    int line;
    line = from;
    while (line < SCRIPT_LINES && script[line][127:120] == OP_DISCARD)
      line++;
    while (line < SCRIPT_LINES && script[line][127:120] == OP_HIT)
      line++;
    return (line < SCRIPT_LINES && script[line][127:120] == OP_RUN) ? line : -1;
  endfunction

  task automatic start_streams(input int first, input int last);
    phase_first = first;
    phase_last = last;
    stream_start = 1'b1;
    core_edges(1);
    stream_start = 1'b0;
  endtask

  task automatic wait_streams();
    int still;
    int last_taken;
    still = 0;
    last_taken = stream0_taken + stream1_taken;
    core_edges(1);
    while (stream0_busy || stream1_busy) begin
      core_edges(1);
      if (stream0_taken + stream1_taken != last_taken) begin
        last_taken = stream0_taken + stream1_taken;
        still = 0;
      end else if (++still > STUCK_CYCLES) begin
        fail($sformatf("the hit ports took nothing for %0d cycles", STUCK_CYCLES));
        stream_abort = 1'b1;
        core_edges(1);
        stream_abort = 1'b0;
        break;
      end
    end
  endtask

  // Resets start 1 ns after an edge of their own clock and end 1 ns after the
  // last counted edge. Streams are stopped, then loaded with the next phase
  // while the reset is held, so that a hit is offered in the first cycle after it.
  task automatic hold_streams(input int from);
    int last;
    stream_abort = 1'b1;
    core_edges(1);
    stream_abort = 1'b0;
    last = phase_end(from);
    if (last >= 0) begin
      start_streams(from, last);
      prestarted = 1'b1;
    end
  endtask

  task automatic reset_core(input int edges, input int from);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    record_hits = 0;
    count_saturated = 1'b0;
    fork
      hold_streams(from);
    join_none
    core_edges(edges);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_apb(input int edges);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    pclk_edges(edges);
    presetn = 1'b1;
  endtask

  // With separate set, each reset is released after its own minimum count of
  // its own clock, so the core leaves reset while the APB side is still in it.
  task automatic reset_both(input int edges, input int from, input logic separate);
    @(posedge pclk);
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    record_hits = 0;
    count_saturated = 1'b0;
    fork
      hold_streams(from);
    join_none
    if (separate) begin
      fork
        begin
          core_edges(edges);
          rst_core_n = 1'b1;
        end
        begin
          pclk_edges(edges);
          presetn = 1'b1;
        end
      join
    end else begin
      pclk_edges(edges);
      rst_core_n = 1'b1;
      presetn = 1'b1;
    end
  endtask

  // Records since the last check against the expected multiset
  task automatic compare_records(input logic loose, input logic [30:0] first_time, input logic [30:0] last_time,
                                 input int timeout);
    int          counts [logic [63:0]];
    int          waited;
    int          exact;
    int          shown;
    int          seen;
    logic [63:0] record;

    // Wait for the expected count, giving up after timeout cycles without a new record
    waited = 0;
    seen = received.size();
    forever begin
      exact = 0;
      foreach (received[index])
        if (!loose || 31'(received[index][30:0] - first_time) > 31'(last_time - first_time))
          exact++;
      if (exact >= expected.size() || waited >= timeout)
        break;
      core_edges(16);
      waited = received.size() == seen ? waited + 16 : 0;
      seen = received.size();
    end
    core_edges(QUIET_CYCLES);
    foreach (expected[index])
      counts[expected[index]] = counts.exists(expected[index]) ? counts[expected[index]] + 1 : 1;
    foreach (received[index]) begin
      record = received[index];
      if (loose && 31'(record[30:0] - first_time) <= 31'(last_time - first_time))
        continue;
      counts[record] = counts.exists(record) ? counts[record] - 1 : -1;
    end
    if ($test$plusargs("show_records")) begin
      foreach (expected[index])
        $display("expected %s", describe(expected[index]));
      foreach (received[index])
        $display("received %s", describe(received[index]));
    end
    shown = 0;
    foreach (counts[key]) begin
      if (counts[key] != 0) begin
        if (shown < 8)
          fail($sformatf("%s record %s", counts[key] > 0 ? "missing" : "unexpected", describe(key)));
        else
          errors++;
        shown++;
      end
    end
    if (shown > 0)
      $display("records: %0d expected, %0d received, %0d differ", expected.size(), received.size(),
               shown);
    expected.delete();
    received.delete();
  endtask

  // ==========================================================================
  // Special steps
  // ==========================================================================

  task automatic measure(input int kind, input int window);
    logic [31:0] hits_first;
    logic [31:0] hits_last;
    logic [31:0] cycles_first;
    logic [31:0] cycles_last;
    logic        error;
    int unsigned start_edge;
    int unsigned waits_first;
    int          window_edges;
    real         rate;
    // The second sample is taken a whole number of pclk cycles after the
    // first, so both fall at the same phase of the two clocks.
    window_edges = int'(window * period_ns / 40.0);
    pclk_edges(1);
    start_edge = pclk_cycle;
    waits_first = port_waits;
    apb_read(REG_HITS_DISPATCHED, hits_first, error);
    apb_read(REG_CYCLE_SNAPSHOT, cycles_first, error);
    while (pclk_cycle < start_edge + window_edges)
      pclk_edges(1);
    apb_read(REG_HITS_DISPATCHED, hits_last, error);
    apb_read(REG_CYCLE_SNAPSHOT, cycles_last, error);
    if (kind != MEASURE_BOUNDARY && cycles_last - cycles_first < 4096)
      fail($sformatf("throughput window of %0d cycles is under 4,096", cycles_last - cycles_first));
    rate = 1000.0 * real'(hits_last - hits_first) / real'(cycles_last - cycles_first);
    $display("throughput: %0d hits dispatched in %0d cycles, hit ports waiting in %0d cycles", hits_last - hits_first,
             cycles_last - cycles_first, port_waits - waits_first);
    case (kind)
      MEASURE_BOUNDARY: begin
        $display("FIGURE boundary_hits_per_kcycle %0.1f", rate);
        if (rate < BOUNDARY_RATE)
          fail($sformatf("boundary_hits_per_kcycle %0.1f under %0.1f", rate, BOUNDARY_RATE));
      end
      MEASURE_QUADRANT: begin
        $display("FIGURE quadrant_hits_per_kcycle %0.1f", rate);
        if (rate < QUADRANT_RATE)
          fail($sformatf("quadrant_hits_per_kcycle %0.1f under %0d", rate, QUADRANT_RATE));
      end
      // The rate loads are measured and listed, with no limit here; make
      // rates holds their lowest to the listed figures
      MEASURE_EDGE_CLUSTERS: $display("FIGURE edge_cluster_hits_per_kcycle %0.1f", rate);
      MEASURE_EDGE_PIXELS: $display("FIGURE edge_pixel_hits_per_kcycle %0.1f", rate);
      MEASURE_SQUARES: $display("FIGURE square_hits_per_kcycle %0.1f", rate);
      MEASURE_SQUARE_CORNERS: $display("FIGURE square_corners_hits_per_kcycle %0.1f", rate);
      default: begin
        $display("FIGURE hits_per_kcycle %0.1f", rate);
        if (rate < HITS_RATE)
          fail($sformatf("hits_per_kcycle %0.1f under %0d", rate, HITS_RATE));
      end
    endcase
  endtask

  task automatic snapshot(input int gap);
    logic [31:0] ignored;
    logic [31:0] first;
    logic [31:0] last;
    logic        error;
    int unsigned first_cycle;
    int unsigned last_cycle;
    apb_read(REG_HITS_DISPATCHED, ignored, error);
    first_cycle = core_cycle;
    apb_read(REG_CYCLE_SNAPSHOT, first, error);
    core_edges(gap);
    apb_read(REG_HITS_DISPATCHED, ignored, error);
    last_cycle = core_cycle;
    apb_read(REG_CYCLE_SNAPSHOT, last, error);
    if (error || (last - first) > (last_cycle - first_cycle) + 64 || (last - first) + 64 < (last_cycle - first_cycle))
      fail($sformatf("CYCLE_SNAPSHOT moved %0d between reads %0d cycles apart", last - first, last_cycle - first_cycle));
  endtask

  task automatic mbist(input int limit);
    int          cycles;
    logic [31:0] value;
    logic        error;
    @(posedge pclk);
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    mbist_en = 1'b1;
    pclk_edges(4);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    cycles = 0;
    fork
      begin
        core_edges(400);
        apb_read(REG_ID, value, error);
        if (error || value != ID_VALUE)
          fail($sformatf("ID reads %h, pslverr %b during the memory test", value, error));
        apb_write(REG_IDLE_LIMIT, PROBE_LIMIT, 1'b0);
        apb_read(REG_IDLE_LIMIT, value, error);
        if (error || value != PROBE_LIMIT)
          fail($sformatf("IDLE_LIMIT reads %h, pslverr %b after a write during the memory test", value, error));
        apb_write(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, 1'b0);
      end
    join_none
    while (!mbist_done && cycles < 3 * limit) begin
      @(posedge clk_core);
      cycles++;
    end
    #1;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!mbist_done)
      fail($sformatf("mbist_done not seen in %0d cycles", cycles));
    else if (cycles > limit)
      fail($sformatf("the memory test took %0d cycles, over %0d", cycles, limit));
    if (mbist_fail)
      fail("mbist_fail is high");
    apb_read(REG_MBIST_FAIL, value, error);
    if (error || value != 0)
      fail($sformatf("MBIST_FAIL reads %h, pslverr %b", value, error));
    apb_read(REG_STATUS, value, error);
    if (error || value != 32'h5)
      fail($sformatf("STATUS reads %h after the memory test, expected 5", value));
    mbist_en = 1'b0;
    core_edges(4);
    if (!mbist_done)
      fail("mbist_done fell when mbist_en fell");
  endtask

  // The memory test at a clk_core period shorter than the macros' read
  // access. The kit's model drives read data 3 ns after the falling edge, too
  // late for the next rising edge below 6 ns, so every read captures a wrong
  // word. By the given cycle count every macro has had reads that expect 0
  // and reads that expect 1, so every sticky fail bit must be set, whatever
  // the late read returns. A core reset then ends the test.
  task automatic mbist_fault(input int cycles, input real fault_period_ns);
    logic [31:0] value;
    logic        error;
    real         normal_period_ns;
    normal_period_ns = period_ns;
    @(posedge pclk);
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    mbist_en = 1'b1;
    period_ns = fault_period_ns;
    pclk_edges(4);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    core_edges(cycles);
    apb_read(REG_MBIST_FAIL, value, error);
    if (error || value != ALL_MACROS)
      fail($sformatf("MBIST_FAIL reads %h, pslverr %b, after %0d cycles of the memory test at %0.3f ns, expected %h",
                     value, error, cycles, fault_period_ns, ALL_MACROS));
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    core_edges(4);
    mbist_en = 1'b0;
    period_ns = normal_period_ns;
    core_edges(4);
    rst_core_n = 1'b1;
  endtask

  // Core reset in each clk_core cycle of an APB read in turn. The sweep ends
  // at the first step whose reset starts after the read has completed, and
  // fails if steps runs out before that.
  task automatic reset_in_access(input int steps, input logic offer_hit, input logic [63:0] word);
    logic [31:0] value;
    logic        error;
    logic        done;
    logic        beyond;
    int          completions;
    int          steps_done;
    beyond = 1'b0;
    steps_done = 0;
    wait (!probing);
    for (int step = 0; step < steps && !beyond; step++) begin
      steps_done++;
      pclk_edges(2);
      apb_write(REG_IDLE_LIMIT, PROBE_LIMIT + step, 1'b0);
      fork
        apb_access(1'b0, 1'b0, REG_IDLE_LIMIT, '0, value, error, done);
        begin
          wait (apb_psel);
          completions = apb_completions;
          repeat (step) @(posedge clk_core);
          #1;
          beyond = apb_completions != completions;
          rst_core_n = 1'b0;
          record_hits = 0;
          if (offer_hit) begin
            single_word = word;
            stream_abort = 1'b1;
            core_edges(1);
            stream_abort = 1'b0;
            stream_single = 1'b1;
            core_edges(1);
            stream_single = 1'b0;
            core_edges(2);
          end else begin
            core_edges(4);
          end
          rst_core_n = 1'b1;
        end
      join
      if (!done || error || (value != PROBE_LIMIT + step && value != IDLE_LIMIT_RESET))
        fail($sformatf("read across a core reset %0d cycles into it: done %b pslverr %b value %h", step, done, error, value));
      if (offer_hit)
        wait_streams();
    end
    $display("core reset sweep: %0d steps", steps_done);
    if (!beyond)
      fail($sformatf("%0d core reset steps did not reach the end of the APB read", steps));
  endtask

  task automatic access_in_reset(input int edges);
    logic [31:0] value;
    logic        error;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    record_hits = 0;
    pclk_edges(6);
    apb_read(REG_IDLE_LIMIT, value, error);
    if (!error || value != 0)
      fail($sformatf("read while the core is in reset: pslverr %b value %h", error, value));
    apb_write(REG_IDLE_LIMIT, 32'd5, 1'b1);
    core_edges(edges);
    rst_core_n = 1'b1;
    pclk_edges(12);
    apb_read(REG_IDLE_LIMIT, value, error);
    if (error || value != IDLE_LIMIT_RESET)
      fail($sformatf("IDLE_LIMIT reads %h, pslverr %b after a write during the core reset", value, error));
  endtask

  // APB reset in each pclk cycle of a transfer in turn, ending as the core
  // reset sweep does
  task automatic apb_reset_sweep(input int steps);
    logic [31:0] value;
    logic [31:0] probe;
    logic        error;
    logic        done;
    logic        probe_error;
    logic        probe_done;
    logic        beyond;
    int          completions;
    int          steps_done;
    beyond = 1'b0;
    steps_done = 0;
    wait (!probing);
    for (int step = 0; step < steps && !beyond; step++) begin
      steps_done++;
      pclk_edges(2);
      fork
        apb_access(1'b0, step % 3 == 1, step % 3 == 2 ? REG_HITS_ACCEPTED : (step % 3 == 1 ? REG_CONTROL : REG_IDLE_LIMIT),
                   '0, value, error, done);
        begin
          wait (apb_psel);
          completions = apb_completions;
          pclk_edges(step);
          beyond = apb_completions != completions;
          presetn = 1'b0;
          pclk_edges(4);
          presetn = 1'b1;
          apb_access(1'b1, 1'b0, REG_IDLE_LIMIT, '0, probe, probe_error, probe_done);
        end
      join
      if (!probe_done || probe_error || probe != IDLE_LIMIT_RESET)
        fail($sformatf("read in the first cycle after an APB reset %0d cycles into a transfer: done %b pslverr %b value %h",
                       step, probe_done, probe_error, probe));
    end
    $display("APB reset sweep: %0d steps", steps_done);
    if (!beyond)
      fail($sformatf("%0d APB reset steps did not reach the end of the transfer", steps));
  endtask

  // Both resets in each clk_core cycle of an APB read in turn, each released
  // after its own minimum, with a write in the first pclk cycle after them
  task automatic both_reset_sweep(input int steps);
    logic [31:0] value;
    logic        error;
    logic        done;
    logic        beyond;
    int          completions;
    int          steps_done;
    beyond = 1'b0;
    steps_done = 0;
    wait (!probing);
    for (int step = 0; step < steps && !beyond; step++) begin
      steps_done++;
      pclk_edges(2);
      fork
        apb_access(1'b0, 1'b0, REG_IDLE_LIMIT, '0, value, error, done);
        begin
          wait (apb_psel);
          completions = apb_completions;
          repeat (step) @(posedge clk_core);
          #1;
          beyond = apb_completions != completions;
          rst_core_n = 1'b0;
          presetn = 1'b0;
          record_hits = 0;
          fork
            begin
              core_edges(4);
              rst_core_n = 1'b1;
            end
            begin
              pclk_edges(4);
              presetn = 1'b1;
            end
          join
        end
      join
      if (beyond && (!done || error || value != IDLE_LIMIT_RESET))
        fail($sformatf("read before both resets: done %b pslverr %b value %h", done, error, value));
      probe_after_core_reset();
    end
    $display("reset sweep of both: %0d steps", steps_done);
    if (!beyond)
      fail($sformatf("%0d steps of both resets did not reach the end of the APB read", steps));
  endtask

  // Core reset a little before the pclk edge that ends the setup phase of
  // an access, a write and a read at each lead time in turn. The setup phase
  // starts 1 ns after a pclk edge, so that edge comes 39 ns later. Each
  // access completes once the core leaves reset, so the write takes effect
  // and the read gives the register's reset value.
  task automatic reset_in_setup(input int steps);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] check_value;
    logic        error;
    logic        check_error;
    logic        done;
    logic        write;
    real         lead_ns;
    wait (!probing);
    for (int step = 0; step < steps; step++) begin
      write = step % 2 == 0;
      lead_ns = 0.5 * real'(1 << (step / 2));
      written = PROBE_LIMIT + step;
      pclk_edges(2);
      fork
        apb_access(1'b0, write, REG_IDLE_LIMIT, written, value, error, done);
        begin
          wait (apb_psel);
          #(39.0 - lead_ns);
          if (!apb_psel || apb_penable)
            fail($sformatf("core reset %0.1f ns before the edge is not in the setup phase", lead_ns));
          rst_core_n = 1'b0;
          record_hits = 0;
          core_edges(4);
          rst_core_n = 1'b1;
        end
      join
      if (!done || error)
        fail($sformatf("%s with a core reset %0.1f ns before the end of its setup phase: done %b pslverr %b",
                       write ? "write" : "read", lead_ns, done, error));
      else if (!write && value != IDLE_LIMIT_RESET)
        fail($sformatf("read with a core reset %0.1f ns before the end of its setup phase gave %h, expected %h",
                       lead_ns, value, IDLE_LIMIT_RESET));
      if (write) begin
        apb_read(REG_IDLE_LIMIT, check_value, check_error);
        if (check_error || check_value != written)
          fail($sformatf("IDLE_LIMIT reads %h, pslverr %b, after a write with a core reset %0.1f ns before its setup edge, expected %h",
                         check_value, check_error, lead_ns, written));
      end
    end
    apb_write(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, 1'b0);
  endtask

  // Test mode holds both synchronized resets inactive, so a read of a core
  // register completes while both reset inputs are low. Test mode falls only
  // after both synchronizers have released.
  task automatic resets_in_test_mode(input int edges, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    logic        done;
    wait (!probing);
    pclk_edges(1);
    test_mode = 1'b1;
    pclk_edges(2);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    pclk_edges(edges);
    apb_access(1'b1, 1'b0, REG_IDLE_LIMIT, '0, value, error, done);
    if (!done || error || value != expected)
      fail($sformatf("IDLE_LIMIT read with both resets low in test mode: done %b pslverr %b value %h, expected %h",
                     done, error, value, expected));
    rst_core_n = 1'b1;
    presetn = 1'b1;
    pclk_edges(4);
    test_mode = 1'b0;
    pclk_edges(2);
  endtask

  // The bench sees only the top's ports, so the stall run's only point is a
  // full output queue that drains
  task automatic check_cover(input logic [5:0] required);
    $display("coverage: output queue %s, %0d records in the first %0d cycles after release", output_full_seen ? "full" : "not full",
             release_records, OUTPUT_QUEUE_DEPTH + 32);
    if (required[0] && !output_full_seen)
      fail($sformatf("the output queue was never seen full (%0d records)", OUTPUT_QUEUE_DEPTH));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    logic [127:0] word;
    logic [7:0]   operation;
    logic [15:0]  address;
    logic [31:0]  value;
    logic [63:0]  data;
    logic [31:0]  read_value;
    logic         error;
    logic         done;
    logic         ignored_error;
    logic [31:0]  accepted;
    logic [31:0]  dropped;
    int           line;
    logic         finished;
    int unsigned  poll_start;

    $timeformat(-9, 0, " ns", 0);
    errors = 0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    stream_start = 1'b0;
    stream_single = 1'b0;
    stream_abort = 1'b0;
    phase_first = 0;
    phase_last = 0;
    single_word = '0;
    prestarted = 1'b0;
    group_first = -1;
    for (int index = 0; index < SCRIPT_LINES; index++)
      script[index] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    // The committed cases, or with +cases=FOLDER the rate loads that make
    // rates writes
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    $readmemh({cases_folder, "/", test_name, ".hex"}, script);
    if (script[0] == '0) begin
      $display("ERROR the case %s/%s.hex is missing or empty", cases_folder, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets from the start, each for its own minimum
    fork
      begin
        core_edges(4);
        rst_core_n = 1'b1;
      end
      begin
        pclk_edges(4);
        presetn = 1'b1;
      end
    join
    core_edges(8);

    line = 0;
    finished = 1'b0;
    while (!finished && line < SCRIPT_LINES) begin
      word = script[line];
      operation = word[127:120];
      address = word[111:96];
      value = word[95:64];
      data = word[63:0];
      if (trace && operation != OP_HIT && operation != OP_RECORD)
        $display("step %0d: operation %h value %0d at cycle %0d", line, operation, value, core_cycle);
      case (operation)
        OP_HIT: begin
          if (group_first < 0)
            group_first = line;
        end
        OP_RUN: begin
          if (!prestarted)
            start_streams(group_first < 0 ? line : group_first, line);
          prestarted = 1'b0;
          group_first = -1;
          if (!address[0]) begin
            wait_streams();
            core_edges(value);
          end
        end
        OP_JOIN: begin
          wait_streams();
          core_edges(value);
        end
        OP_WAIT: core_edges(value);
        OP_WRITE: apb_write(address[11:0], value, address[12]);
        OP_READ: begin
          apb_read(address[11:0], read_value, error);
          if (error != address[12])
            fail($sformatf("read of %h gave pslverr %b, expected %b", address[11:0], error, address[12]));
          else if (address[14] ? read_value < value : address[15] ? read_value > value : !address[13] && read_value != value)
            fail($sformatf("read of %h gave %h (%0d), expected %s%h (%0d)", address[11:0], read_value, read_value,
                           address[14] ? "at least " : address[15] ? "at most " : "", value, value));
        end
        OP_READ_BACKGROUND: begin
          fork
            apb_access(1'b0, 1'b0, address[11:0], '0, read_value, ignored_error, done);
          join_none
          wait (apb_psel);
        end
        OP_POLL: begin
          poll_start = core_cycle;
          do
            apb_read(address[11:0], read_value, error);
          while ((error || (read_value & data[31:0]) != value) && core_cycle - poll_start < data[63:32]);
          if (error || (read_value & data[31:0]) != value)
            fail($sformatf("read of %h still gave %h, pslverr %b, after %0d cycles, expected %h under mask %h",
                           address[11:0], read_value, error, data[63:32], value, data[31:0]));
        end
        OP_RECORD: expected.push_back(data);
        OP_CHECK: compare_records(1'b0, '0, '0, value);
        OP_LOOSE_CHECK: compare_records(1'b1, data[30:0], data[62:32], value);
        OP_CONSERVE: begin
          apb_read(REG_HITS_ACCEPTED, accepted, error);
          apb_read(REG_LABEL_DROPS, dropped, error);
          if (count_saturated)
            fail("a record count saturated, so hits cannot be counted through the records");
          else if (record_hits + dropped != accepted)
            fail($sformatf("records hold %0d hits and %0d were dropped for labels, but %0d were accepted",
                           record_hits, dropped, accepted));
        end
        OP_DISCARD: begin
          expected.delete();
          received.delete();
        end
        OP_RESET_CORE: begin
          reset_core(value, line + 1);
          if (address[0]) begin
            probing = 1'b1;
            fork
              probe_after_core_reset();
            join_none
          end
        end
        OP_RESET_APB: begin
          reset_apb(value);
          if (address[0]) begin
            apb_access(1'b1, 1'b0, REG_ID, '0, read_value, error, done);
            if (!done || error || read_value != ID_VALUE)
              fail($sformatf("ID read in the first cycle after the APB reset: %h, pslverr %b", read_value, error));
          end
        end
        OP_RESET_BOTH: begin
          reset_both(value, line + 1, address[1]);
          if (address[0]) begin
            probing = 1'b1;
            fork
              probe_after_core_reset();
            join_none
          end
        end
        OP_RESET_IN_ACCESS: reset_in_access(value, 1'b0, '0);
        OP_ACCESS_IN_RESET: access_in_reset(value);
        OP_APB_RESET_SWEEP: apb_reset_sweep(value);
        OP_CORE_RESET_SWEEP: reset_in_access(value, 1'b1, data);
        OP_BOTH_RESET_SWEEP: both_reset_sweep(value);
        OP_TEST_MODE_RESETS: resets_in_test_mode(value, data[31:0]);
        OP_RESET_IN_SETUP: reset_in_setup(value);
        OP_READY: ready_mode = value;
        OP_STALL: begin
          for (int cycle = 0; cycle < STUCK_CYCLES && stream0_waited < value && stream1_waited < value; cycle++)
            core_edges(1);
          if (stream0_waited < value && stream1_waited < value)
            fail($sformatf("the hit ports never waited %0d cycles", value));
        end
        OP_MEASURE: measure(int'(address), value);
        OP_SNAPSHOT: snapshot(value);
        OP_COVER: check_cover(value[5:0]);
        OP_MBIST: mbist(value);
        OP_MBIST_FAULT: mbist_fault(value, real'(data) / 1000.0);
        OP_END: finished = 1'b1;
        default: begin
          fail($sformatf("unknown operation %h in line %0d", operation, line));
          finished = 1'b1;
        end
      endcase
      line++;
    end

    while (apb_busy)
      pclk_edges(1);
    errors += port_errors + wave_errors;
    $display("%s: %0d hits taken, %0d records received, %0d pass-through words checked, %0d errors",
             test_name, stream0_taken + stream1_taken, received_total, wave_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
