`timescale 1ns/1ps

// Port-level testbench of one seq_site: line requests and the vectors of two short runs
module seq_site_tb;

  localparam int HALT_ADDRESS = 21;
  localparam int BUS_DELAY = 4;
  localparam int MAX_ERRORS = 10;

  // site registers
  localparam logic [7:0] START_ADDR = 8'h01;
  localparam logic [7:0] SITE_STATUS = 8'h03;
  localparam logic [7:0] VECTOR_COUNT = 8'h05;
  localparam logic [7:0] FLUSH = 8'h0A;

  real period_ns;
  logic clk_vec;
  logic rst_n;

  logic bus_valid;
  logic [9:0] bus_line;
  logic [255:0] bus_data;
  logic bus_inv_valid;
  logic [9:0] bus_inv_line;
  logic req_valid;
  logic req_demand;
  logic [9:0] req_line;
  logic req_credit;
  logic cfg_sel;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic start;
  logic busy;
  logic [47:0] code;
  logic code_valid;
  logic [23:0] fail;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  seq_site dut (
    .clk_vec(clk_vec),
    .rst_n(rst_n),
    .bus_valid(bus_valid),
    .bus_line(bus_line),
    .bus_data(bus_data),
    .bus_inv_valid(bus_inv_valid),
    .bus_inv_line(bus_inv_line),
    .req_valid(req_valid),
    .req_demand(req_demand),
    .req_line(req_line),
    .req_credit(req_credit),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .start(start),
    .busy(busy),
    .code(code),
    .code_valid(code_valid),
    .fail(fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int edge_count;
  bit monitor_on;

  function automatic void fail_check(string what);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL: %s (cycle %0d)", what, edge_count);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.574;
    clk_vec = 0;
    forever #(period_ns / 2.0) clk_vec = ~clk_vec;
  end

  always @(posedge clk_vec)
    edge_count <= edge_count + 1;

  // Pattern: vector a drives its address on code[11:0], and the one HALT stands at HALT_ADDRESS.
  function automatic logic [255:0] line_of(int line);
    logic [255:0] value;
    int address;
    value = '0;
    for (int v = 0; v < 4; v++) begin
      address = 4 * line + v;
      value[64 * v +: 48] = 48'(address) | (48'(line) << 24);
      if (address == HALT_ADDRESS)
        value[64 * v + 48 +: 16] = 16'h4000;
    end
    return value;
  endfunction

  // Top side: every request returns its credit on the next edge and its line BUS_DELAY edges later.
  int pending_line [$];
  int pending_due [$];
  int requests;
  int demands;

  always @(posedge clk_vec) begin
    #0.5;
    req_credit = 0;
    bus_valid = 0;
    bus_line = 0;
    bus_data = '0;
    if (monitor_on && req_valid === 1'b1) begin
      requests++;
      if (req_demand === 1'b1)
        demands++;
      pending_line.push_back(int'(req_line));
      pending_due.push_back(edge_count + BUS_DELAY);
      req_credit = 1;
    end
    if (pending_due.size() > 0 && pending_due[0] <= edge_count) begin
      void'(pending_due.pop_front());
      bus_line = 10'(pending_line.pop_front());
      bus_data = line_of(int'(bus_line));
      bus_valid = 1;
    end
  end

  // Between requests req_demand and req_line keep the last request's values.
  logic last_demand;
  logic [9:0] last_line;
  int holds_after_demand;

  always @(negedge clk_vec) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (req_valid === 1'b1) begin
        last_demand = req_demand;
        last_line = req_line;
      end else if (req_valid === 1'b0) begin
        if (req_demand !== last_demand || req_line !== last_line)
          fail_check($sformatf("req_demand %0b and req_line %0d changed with req_valid low, from %0b and %0d",
                               req_demand, req_line, last_demand, last_line));
        else if (last_demand)
          holds_after_demand++;
      end else begin
        fail_check("req_valid is unknown");
      end
    end
  end

  // played vectors against the program
  int expected_address;
  int played;

  always @(negedge clk_vec) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (code_valid === 1'b1) begin
        if (int'(code[11:0]) != expected_address || code !== line_of(expected_address / 4)[64 * (expected_address % 4) +: 48])
          fail_check($sformatf("vector 0x%012x played, vector %0d expected", code, expected_address));
        expected_address++;
        played++;
      end else if (code !== 48'h0) begin
        fail_check($sformatf("code is 0x%012x while code_valid is low", code));
      end
    end
  end

  task automatic cfg_access(input bit we, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    @(posedge clk_vec);
    #1.0;
    cfg_sel = 1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = value;
    @(posedge clk_vec);
    #1.0;
    cfg_sel = 0;
    cfg_we = 0;
    result = cfg_rdata;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1, address, value, ignored);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    cfg_access(0, address, 0, value);
  endtask

  task automatic run_from(int address);
    logic [31:0] value;
    int n;
    cfg_write(START_ADDR, 32'(address));
    expected_address = address;
    played = 0;
    @(posedge clk_vec);
    #1.0;
    start = 1;
    @(posedge clk_vec);
    #1.0;
    start = 0;
    n = 0;
    while (busy !== 1'b0 && n < 400) begin
      @(posedge clk_vec);
      n++;
    end
    if (busy !== 1'b0)
      fail_check("site still busy 400 cycles after start");
    cfg_read(SITE_STATUS, value);
    if (value[4:0] != 5'b00100)
      fail_check($sformatf("STATUS 0x%03x after the run, HALTED alone expected", value));
    cfg_read(VECTOR_COUNT, value);
    if (int'(value) != HALT_ADDRESS + 1 - address || played != HALT_ADDRESS + 1 - address)
      fail_check($sformatf("run from %0d: %0d vectors at the ports, VECTOR_COUNT %0d, %0d expected",
                           address, played, value, HALT_ADDRESS + 1 - address));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "requests";
    if (test != "requests") begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    errors = 0;
    edge_count = 0;
    monitor_on = 0;
    requests = 0;
    demands = 0;
    holds_after_demand = 0;
    last_demand = 0;
    last_line = 0;
    rst_n = 0;
    bus_valid = 0;
    bus_line = 0;
    bus_data = '0;
    bus_inv_valid = 0;
    bus_inv_line = 0;
    req_credit = 0;
    cfg_sel = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    start = 0;
    fail = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fork
      begin
        #(100000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    repeat (3) @(posedge clk_vec);
    #1.0;
    rst_n = 1;
    monitor_on = 1;
    repeat (2) @(posedge clk_vec);

    // From a flushed cache every line of the run is fetched, the first on demand.
    cfg_write(FLUSH, 1);
    run_from(0);

    // Line 4 dropped by an invalidate: the next run from it makes one demand request and none after it, since the
    // lines ahead are still cached.
    @(posedge clk_vec);
    #1.0;
    bus_inv_valid = 1;
    bus_inv_line = 4;
    @(posedge clk_vec);
    #1.0;
    bus_inv_valid = 0;
    requests = 0;
    demands = 0;
    holds_after_demand = 0;
    run_from(16);
    if (requests != 1 || demands != 1)
      fail_check($sformatf("run from line 4 after its invalidate: %0d requests, %0d demands, one demand expected",
                           requests, demands));
    if (holds_after_demand == 0)
      fail_check("no cycle without a request followed the demand");

    repeat (4) @(posedge clk_vec);
    $display("seq_site_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
