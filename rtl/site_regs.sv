// Site registers on the cfg bus, and the run counters
//
// An access lasts the one cycle of cfg_sel. A write takes effect on that edge, and the read data is registered on
// the same edge, so it is valid in the following cycle. Writes that would disturb a run (START_ADDR, ROUND_TRIP,
// BIST, FLUSH) are ignored while the site is busy, and STOP is taken at any time.
module site_regs (
  input  logic        clk,
  input  logic        rst_n,

  // cfg bus
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // run state
  input  logic        start,
  input  logic        busy,
  input  logic        running,
  input  logic        halted,
  input  logic        match_timeout,
  input  logic        stack_error,
  input  logic        draining,
  input  logic        vector_out,

  // settings and commands
  output logic [11:0] start_addr,
  output logic [4:0]  round_trip,
  output logic        stop,
  output logic        flush,
  output logic        bist_start,

  // counters kept elsewhere
  output logic [31:0] cycle_count,
  input  logic [31:0] fail_count,
  input  logic        log_full,
  output logic [2:0]  log_index,
  input  logic [11:0] log_addr,
  input  logic [31:0] log_cycle,
  input  logic [23:0] log_bits,
  input  logic [7:0]  refill_cycles,
  input  logic        refill_done,

  // BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_START_ADDR = 8'h01;
  localparam logic [7:0] ADDR_ROUND_TRIP = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FAIL_COUNT = 8'h04;
  localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h05;
  localparam logic [7:0] ADDR_CYCLE_COUNT = 8'h06;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h07;
  localparam logic [7:0] ADDR_REFILL_MAX = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h09;
  localparam logic [7:0] ADDR_FLUSH = 8'h0A;

  // write decode
  logic write;
  logic idle_write;

  // The edge that takes start counts as busy, so that a BIST or flush never lands under the first issue.
  assign write = cfg_sel && cfg_we;
  assign idle_write = write && !busy && !start;
  assign stop = write && cfg_addr == ADDR_CONTROL && cfg_wdata[0];
  assign bist_start = idle_write && cfg_addr == ADDR_BIST && cfg_wdata[0];

  // The flush reaches the tags in the north band a cycle after the write, from a register here. A start on that
  // next edge is safe, since the sequencer issues nothing until the cycle after its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= idle_write && cfg_wdata[0] && (cfg_addr == ADDR_FLUSH || cfg_addr == ADDR_BIST);
    end
  end

  // A round trip below 2 is taken as 2, the shortest that the compare ring is built for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_addr <= '0;
      round_trip <= 5'd2;
    end else if (idle_write) begin
      if (cfg_addr == ADDR_START_ADDR) begin
        start_addr <= cfg_wdata[11:0];
      end

      if (cfg_addr == ADDR_ROUND_TRIP) begin
        round_trip <= cfg_wdata[4:1] == 4'd0 ? 5'd2 : cfg_wdata[4:0];
      end
    end
  end

  // run counters
  logic [31:0] vector_count;
  logic [31:0] stall_count;
  logic [7:0]  refill_max;
  logic        played;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      vector_count <= '0;
      stall_count <= '0;
      refill_max <= '0;
      played <= 1'b0;
    end else if (start) begin
      cycle_count <= '0;
      vector_count <= '0;
      stall_count <= '0;
      refill_max <= '0;
      played <= 1'b0;
    end else begin
      if (running || draining) begin
        cycle_count <= cycle_count + 32'd1;
      end

      if (vector_out) begin
        vector_count <= vector_count + 32'd1;
        played <= 1'b1;
      end

      // The vector that halts the run leaves on the edge where running falls, so later gaps are not counted.
      if (running && played && !vector_out) begin
        stall_count <= stall_count + 32'd1;
      end

      if (refill_done && refill_cycles > refill_max) begin
        refill_max <= refill_cycles;
      end
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {23'd0, bist_fail, bist_done, bist_busy, log_full, stack_error, match_timeout, halted, busy, running};
  assign log_index = cfg_addr[2:0];

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_START_ADDR: read_value = {20'd0, start_addr};
      ADDR_ROUND_TRIP: read_value = {27'd0, round_trip};
      ADDR_STATUS: read_value = status;
      ADDR_FAIL_COUNT: read_value = fail_count;
      ADDR_VECTOR_COUNT: read_value = vector_count;
      ADDR_CYCLE_COUNT: read_value = cycle_count;
      ADDR_STALL_COUNT: read_value = stall_count;
      ADDR_REFILL_MAX: read_value = {24'd0, refill_max};
      default: begin
        case (cfg_addr[7:3])
          5'h02: read_value = {20'd0, log_addr};
          5'h03: read_value = log_cycle;
          5'h04: read_value = {8'd0, log_bits};
          default: read_value = 32'd0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_sel && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
