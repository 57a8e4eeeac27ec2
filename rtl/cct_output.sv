// ============================================================================
// cct_output.sv : cluster record formatting and output queue
// ============================================================================

module cct_output
  import cct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  func_enable,

  // Clusters from merge
  input  logic                  cl_valid,
  output logic                  cl_ready,
  input  logic [CHARGE_W-1:0]   cl_charge,
  input  logic [COUNT_W-1:0]    cl_count,
  input  logic [TS_W-1:0]       cl_first,
  input  logic [DURATION_W-1:0] cl_duration,
  input  logic [4:0]            cl_row_min,
  input  logic [4:0]            cl_row_max,
  input  logic [4:0]            cl_col_min,
  input  logic [4:0]            cl_col_max,

  // Queue memory, bits 31:0 in the low macro
  output logic                  mem_csb0,
  output logic                  mem_web0,
  output logic [7:0]            mem_addr0,
  output logic [63:0]           mem_din0,
  output logic                  mem_csb1,
  output logic [7:0]            mem_addr1,
  input  logic [63:0]           mem_dout1,

  // Cluster port
  output logic                  cluster_valid,
  input  logic                  cluster_ready,
  output logic [63:0]           cluster_data,

  // Events
  output logic                  ev_cluster_out
);

  // ---------------------------------------------------------------------------
  // Record and queue write
  // ---------------------------------------------------------------------------

  // The record is formed on the way into the write registers. The centroid
  // is the box centre in half pixels, the sum of its minimum and maximum.
  logic        accept;
  logic [5:0]  centroid_row;
  logic [5:0]  centroid_col;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        read_issue;

  assign accept       = cl_valid && cl_ready;
  assign centroid_row = 6'(cl_row_min) + 6'(cl_row_max);
  assign centroid_col = 6'(cl_col_min) + 6'(cl_col_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_csb0      <= 1'b1;
      write_pointer <= '0;
    end else begin
      mem_csb0 <= !accept;
      if (accept) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mem_addr0 <= write_pointer[7:0];
      mem_din0  <= {cl_count, cl_charge, centroid_col, centroid_row, cl_duration, cl_first};
    end
  end

  // Port 0 only writes in function mode.
  assign mem_web0 = 1'b0;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Every record from acceptance until its read is counted, so the queue
  // never overflows.
  logic [8:0] occupancy;
  logic [8:0] occupancy_next;

  assign occupancy_next = occupancy + 9'(accept) - 9'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      cl_ready  <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      cl_ready  <= func_enable && occupancy_next < 9'd256;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue read
  // ---------------------------------------------------------------------------

  // A read presented at edge E0 is captured by the collar at E2 and
  // registered here at E3. A record written at an edge can be read from the
  // next cycle on, because the macro samples the read one edge after the
  // write.
  localparam int CREDITS = 6;

  logic       read_sampled;
  logic       read_captured;
  logic       data_valid;
  logic [63:0] data;
  logic [2:0] landing_used;
  logic [1:0] stage_used;
  logic [3:0] outstanding;

  assign outstanding = 4'(!mem_csb1) + 4'(read_sampled) + 4'(read_captured) + 4'(data_valid)
                     + 4'(landing_used) + 4'(stage_used);
  assign read_issue  = func_enable && write_pointer != read_pointer && outstanding < 4'(CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_csb1      <= 1'b1;
      read_pointer  <= '0;
      read_sampled  <= 1'b0;
      read_captured <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      mem_csb1      <= !read_issue;
      read_sampled  <= !mem_csb1;
      read_captured <= read_sampled;
      data_valid    <= read_captured;
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      mem_addr1 <= read_pointer[7:0];
    end
    if (read_captured) begin
      data <= mem_dout1;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing queue and output stage
  // ---------------------------------------------------------------------------

  // Read data goes straight to the two-entry stage when it has room and
  // nothing waits before it, else into the landing queue.
  logic [63:0] landing [4];
  logic [1:0]  landing_write;
  logic [1:0]  landing_read;
  logic [63:0] stage_data [2];
  logic        pop;
  logic        stage_room;
  logic        stage_fill;
  logic        from_landing;
  logic        to_landing;
  logic [63:0] fill_data;

  assign pop          = cluster_valid && cluster_ready;
  assign stage_room   = stage_used != 2'd2 || pop;
  assign from_landing = landing_used != 3'd0 && stage_room;
  assign stage_fill   = from_landing || (data_valid && stage_room);
  assign to_landing   = data_valid && (landing_used != 3'd0 || !stage_room);
  assign fill_data    = from_landing ? landing[landing_read] : data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_write <= '0;
      landing_read  <= '0;
      landing_used  <= '0;
      stage_used    <= '0;
    end else begin
      landing_write <= landing_write + 2'(to_landing);
      landing_read  <= landing_read + 2'(from_landing);
      landing_used  <= landing_used + 3'(to_landing) - 3'(from_landing);
      stage_used    <= stage_used + 2'(stage_fill) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (to_landing) begin
      landing[landing_write] <= data;
    end

    if (pop) begin
      stage_data[0] <= (stage_used == 2'd2) ? stage_data[1] : fill_data;
      if (stage_used == 2'd2) begin
        stage_data[1] <= fill_data;
      end
    end else if (stage_fill) begin
      stage_data[stage_used[0]] <= fill_data;
    end
  end

  assign cluster_valid = stage_used != 2'd0 && func_enable;
  assign cluster_data  = stage_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cluster_out <= 1'b0;
    end else begin
      ev_cluster_out <= pop;
    end
  end

endmodule
