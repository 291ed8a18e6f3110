`timescale 1ns/1ps

// Port-level testbench of one seq_site: line requests and the vectors of short runs
module seq_site_tb;

  // The site is built with its default LOOKAHEAD_LINES, as in the planned build. Sign-off's mutant runs take the
  // site from a netlist with its parameters resolved, so the bench gives it none.
  localparam int LOOKAHEAD_LINES = 4;
  localparam int BUS_DELAY = 4;
  localparam int MAX_ERRORS = 10;

  // site registers
  localparam logic [7:0] START_ADDR = 8'h01;
  localparam logic [7:0] SITE_STATUS = 8'h03;
  localparam logic [7:0] VECTOR_COUNT = 8'h05;
  localparam logic [7:0] STALL_COUNT = 8'h07;
  localparam logic [7:0] REFILL_MAX = 8'h08;
  localparam logic [7:0] FLUSH = 8'h0A;

  // sequencer field codes
  localparam logic [3:0] MATCH = 4'd3;
  localparam logic [3:0] HALT = 4'd4;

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
  string test;

  // program: one HALT, and one MATCH over a body from match_address + 1 to match_end
  int halt_address;
  int match_address;
  int match_end;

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

  // Vector a drives its address on code[11:0].
  function automatic logic [255:0] line_of(int line);
    logic [255:0] value;
    int address;
    value = '0;
    for (int v = 0; v < 4; v++) begin
      address = 4 * line + v;
      value[64 * v +: 48] = 48'(address) | (48'(line) << 24);
      if (address == halt_address)
        value[64 * v + 48 +: 16] = {HALT, 12'h0};
      if (address == match_address)
        value[64 * v + 48 +: 16] = {MATCH, 12'(match_end)};
    end
    return value;
  endfunction

  // Top side: every request returns its credit on the next edge and its line BUS_DELAY edges later, or later
  // still by the hold that the test gives it. A demand request that meets another one still out waits
  // hold_when_busy cycles more. One line a cycle, the earliest due first. Credits held back by hold_credits come
  // back one a cycle once it drops.
  int pending_line [$];
  int pending_due [$];
  int pending_from [$];
  bit pending_demand [$];
  int requests;
  int demands;
  int hold_next;
  bit hold_credits;
  int credits_owed;
  int longest_refill;
  int most_demands_out;
  int logged_line [$];
  bit logged_demand [$];

  function automatic int demands_out();
    int n;
    n = 0;
    foreach (pending_demand[i])
      n += int'(pending_demand[i]);
    return n;
  endfunction

  always @(posedge clk_vec) begin
    int first;
    int refill;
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
      pending_due.push_back(edge_count + BUS_DELAY + hold_next +
                            (req_demand === 1'b1 && demands_out() > 0 ? hold_when_busy : 0));
      pending_from.push_back(edge_count);
      pending_demand.push_back(req_demand === 1'b1);
      logged_line.push_back(int'(req_line));
      logged_demand.push_back(req_demand === 1'b1);
      hold_next = 0;
      credits_owed++;
      if (demands_out() > most_demands_out)
        most_demands_out = demands_out();
    end
    if (credits_owed > 0 && !hold_credits) begin
      req_credit = 1;
      credits_owed--;
    end

    first = -1;
    foreach (pending_due[i]) begin
      if (pending_due[i] <= edge_count && (first < 0 || pending_due[i] < pending_due[first]))
        first = i;
    end
    if (first >= 0) begin
      bus_line = 10'(pending_line[first]);
      bus_data = line_of(pending_line[first]);
      bus_valid = 1;

      // The site registered the request one edge after its miss and fills its buffer on the edge after this one.
      if (pending_demand[first]) begin
        refill = edge_count - pending_from[first] + 2;
        if (refill > longest_refill)
          longest_refill = refill;
      end
      pending_line.delete(first);
      pending_due.delete(first);
      pending_from.delete(first);
      pending_demand.delete(first);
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

  // played vectors against the program, in address order where no loop is played
  int expected_address;
  int played;
  int last_played;
  bit in_order;

  always @(negedge clk_vec) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (code_valid === 1'b1) begin
        if (!in_order)
          expected_address = int'(code[11:0]);
        if (int'(code[11:0]) != expected_address || code !== line_of(expected_address / 4)[64 * (expected_address % 4) +: 48])
          fail_check($sformatf("vector 0x%012x played, vector %0d expected", code, expected_address));
        last_played = expected_address;
        expected_address++;
        played++;
      end else if (code !== 48'h0) begin
        fail_check($sformatf("code is 0x%012x while code_valid is low", code));
      end
    end
  end

  // cycles without a vector before each fall-through vector of the match loop, and body vectors played
  int quiet_cycles;
  int exit_stalls;
  int fall_through_played;
  int body_played;

  always @(negedge clk_vec) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (code_valid === 1'b1) begin
        if (int'(code[11:0]) > match_end && int'(code[11:0]) <= halt_address) begin
          exit_stalls += quiet_cycles;
          fall_through_played++;
        end
        if (int'(code[11:0]) > match_address && int'(code[11:0]) <= match_end)
          body_played++;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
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
    start_run(address);
    finish_run(address);
  endtask

  task automatic start_run(int address);
    cfg_write(START_ADDR, 32'(address));
    expected_address = address;
    played = 0;
    @(posedge clk_vec);
    #1.0;
    start = 1;
    @(posedge clk_vec);
    #1.0;
    start = 0;
  endtask

  task automatic finish_run(int address);
    logic [31:0] value;
    int n;
    n = 0;
    while (busy !== 1'b0 && n < 1000) begin
      @(posedge clk_vec);
      n++;
    end
    if (busy !== 1'b0)
      fail_check("site still busy 1000 cycles after start");
    cfg_read(SITE_STATUS, value);
    if (value[4:0] != 5'b00100)
      fail_check($sformatf("STATUS 0x%03x after the run, HALTED alone expected", value));
    cfg_read(VECTOR_COUNT, value);
    if (in_order && (int'(value) != halt_address + 1 - address || played != halt_address + 1 - address))
      fail_check($sformatf("run from %0d: %0d vectors at the ports, VECTOR_COUNT %0d, %0d expected",
                           address, played, value, halt_address + 1 - address));
    if (!in_order && (int'(value) != played || last_played != halt_address))
      fail_check($sformatf("run from %0d: %0d vectors at the ports ending at %0d, VECTOR_COUNT %0d, a run to %0d expected",
                           address, played, last_played, value, halt_address));
  endtask

  // ------------------------------------------------------------------
  // requests: the request fields between requests

  task automatic test_requests();
    halt_address = 21;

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
  endtask

  // ------------------------------------------------------------------
  // refill_max: REFILL_MAX against the demand refills seen at the ports

  // The device answers every poll once the site has played answer_after vectors of the run.
  bit answer_open;
  int answer_after;
  int invalidate_after;
  int hold_when_busy;

  always @(posedge clk_vec) begin
    #0.5;
    if (test inside {"refill_max", "walk_start"})
      fail = answer_open ? 24'h0 : 24'hFF_FFFF;
  end

  task automatic check_refill_max(string what);
    logic [31:0] value;
    int expected;
    cfg_read(REFILL_MAX, value);
    expected = longest_refill > 255 ? 255 : longest_refill;
    if (value !== 32'(expected))
      fail_check($sformatf("%s: REFILL_MAX %0d, the longest demand refill at the ports took %0d cycles, %0d expected",
                           what, value, longest_refill, expected));
  endtask

  task automatic cold_trial(int line_ahead);
    int lines_out [$];
    cfg_write(FLUSH, 1);
    longest_refill = 0;
    most_demands_out = 0;
    answer_open = 0;
    start_run(match_address);

    // The line ahead of the play position is invalidated while no request for it is out.
    while (played < invalidate_after && busy === 1'b1) begin
      @(negedge clk_vec);
      if (played >= answer_after)
        answer_open = 1;
    end
    @(posedge clk_vec);
    #1.0;
    lines_out = pending_line.find(x) with (x == last_played / 4 + line_ahead);
    if (lines_out.size() == 0 && last_played / 4 + line_ahead <= match_end / 4) begin
      bus_inv_valid = 1;
      bus_inv_line = 10'(last_played / 4 + line_ahead);
    end
    @(posedge clk_vec);
    #1.0;
    bus_inv_valid = 0;
    while (busy === 1'b1 && !answer_open) begin
      @(negedge clk_vec);
      if (played >= answer_after)
        answer_open = 1;
    end
    answer_open = 1;
    finish_run(match_address);
  endtask

  task automatic test_refill_max();
    logic [31:0] value;
    int overlapped;
    int trials;
    in_order = 0;
    match_address = 32;
    match_end = 71;
    halt_address = 77;
    overlapped = 0;
    trials = 0;

    // match loops on a cold cache, with a miss in the body as the answer arrives
    for (int answer = 3; answer < 11; answer++) begin
      for (int early = -2; early < 5; early++) begin
        answer_after = answer;
        invalidate_after = answer + early;
        hold_when_busy = (answer + early + 2) % 4;
        cold_trial(1 + (answer + early) % 2);
        check_refill_max($sformatf("match loop answered after %0d vectors, line invalidated after %0d", answer, answer + early));
        trials++;
        if (most_demands_out > 1)
          overlapped++;
      end
    end
    $display("refill_max: %0d trials, %0d with two demand refills out at once", trials, overlapped);
    if (overlapped == 0)
      fail_check("no trial had two demand refills out at once");
    hold_when_busy = 0;

    // demand refills held past 255 cycles
    answer_open = 1;
    for (int hold = 298; hold < 600; hold += 300) begin
      cfg_write(FLUSH, 1);
      longest_refill = 0;
      hold_next = hold;
      run_from(match_end + 1);
      cfg_read(REFILL_MAX, value);
      $display("refill_max: demand line held back %0d cycles, refill %0d cycles at the ports, REFILL_MAX %0d",
               hold, longest_refill, value);
      check_refill_max($sformatf("a demand line held back %0d cycles", hold));
    end
  endtask

  // ------------------------------------------------------------------
  // walk_start: the walk after a start before the previous run's last line

  task automatic test_walk_start();
    logic [31:0] value;
    int start_address;
    int start_line;
    int walk_line;
    string requested;

    // short run, halted in line 872
    // The HALT is decoded two issues later and leaves the issue address in line 873, past the next start line, with
    // the walk pointer on line 874.
    in_order = 1;
    halt_address = 'hDA3;
    cfg_write(FLUSH, 1);
    run_from('hDA0);

    // next program: MATCH in 0xD9B over lines 871 and 872, fall-through lines 873 to 877
    match_address = 'hD9B;
    match_end = 'hDA3;
    halt_address = 'hDB5;
    start_address = 'hD98;
    start_line = start_address / 4;

    // The bus model reads the program when it sends a line, so every line that either run can reach is invalidated
    // here, as the loader would after writing it, and the new run starts on a cold cache.
    for (int line = start_line; line <= halt_address / 4 + 2 * LOOKAHEAD_LINES; line++) begin
      @(posedge clk_vec);
      #1.0;
      bus_inv_valid = 1;
      bus_inv_line = 10'(line);
      @(posedge clk_vec);
      #1.0;
      bus_inv_valid = 0;
    end

    // match answered after four passes
    in_order = 0;
    answer_open = 0;
    answer_after = match_address + 1 - start_address + 4 * (match_end - match_address);
    logged_line.delete();
    logged_demand.delete();
    exit_stalls = 0;
    fall_through_played = 0;
    body_played = 0;
    start_run(start_address);
    while (busy === 1'b1 && !answer_open) begin
      @(negedge clk_vec);
      if (played >= answer_after)
        answer_open = 1;
    end
    answer_open = 1;
    finish_run(start_address);
    cfg_read(STALL_COUNT, value);

    requested = "";
    foreach (logged_line[i]) begin
      requested = {requested, $sformatf(" %0d", logged_line[i])};
      if (logged_demand[i])
        requested = {requested, "d"};
    end
    $display("walk_start: requests after the start (d: demand)%s", requested);
    $display("walk_start: %0d body vectors, %0d stall cycles from the exit to the HALT, STALL_COUNT %0d",
             body_played, exit_stalls, value);

    if (body_played < 2 * (match_end - match_address))
      fail_check($sformatf("the match loop ran %0d body vectors before its exit, two passes or more expected",
                           body_played));

    // start line on demand, then the walk from the line after it
    if (logged_line.size() == 0 || logged_line[0] != start_line || !logged_demand[0])
      fail_check($sformatf("first request after the start is not a demand request for start line %0d", start_line));
    for (int i = 1; i <= LOOKAHEAD_LINES; i++) begin
      walk_line = start_line + i;
      if (i >= logged_line.size())
        fail_check($sformatf("only %0d requests after the start, line %0d missing", logged_line.size(), walk_line));
      else if (logged_demand[i])
        fail_check($sformatf("request %0d after the start is a demand for line %0d, lookahead line %0d expected", i,
                             logged_line[i], walk_line));
      else if (logged_line[i] != walk_line)
        fail_check($sformatf("request %0d after the start is lookahead line %0d, lookahead line %0d expected", i,
                             logged_line[i], walk_line));
    end
    for (int i = 1; i < logged_line.size(); i++) begin
      if (logged_demand[i])
        fail_check($sformatf("demand request for line %0d after the start, the walk had passed over it",
                             logged_line[i]));
    end

    // no stall after the exit
    if (fall_through_played != halt_address - match_end)
      fail_check($sformatf("%0d fall-through vectors played after the match exit, %0d expected",
                           fall_through_played, halt_address - match_end));
    if (exit_stalls != 0)
      fail_check($sformatf("%0d stall cycles between the match exit and the HALT", exit_stalls));
  endtask

  // ------------------------------------------------------------------
  // demand_during_walk: a demand request in a cycle in which the walk probes a missing line ahead

  task automatic demand_trial(int lines_ahead);
    logic [31:0] value;
    int demand_line;
    int walk_line;
    int demand_index;
    int times_requested;
    string requested;

    // straight run from a flushed cache
    in_order = 1;
    halt_address = 79;
    cfg_write(FLUSH, 1);
    logged_line.delete();
    logged_demand.delete();
    start_run(0);

    // Credits are held back from line 3 on, so the walk stops on the line after the last one requested.
    while (played < 12 && busy === 1'b1)
      @(negedge clk_vec);
    hold_credits = 1;
    while (credits_owed < 2 && busy === 1'b1)
      @(negedge clk_vec);
    walk_line = 0;
    foreach (logged_line[i]) begin
      if (logged_line[i] >= walk_line)
        walk_line = logged_line[i] + 1;
    end
    demand_line = walk_line - lines_ahead;

    // The invalidate is sent while vector 2 of the line before is at the ports, so it drops the demand line after
    // two of its vectors have been issued. The pointer stays on the walk line, because an invalidate pulls it back
    // only for a line after the issue line.
    @(posedge clk_vec);
    #1.0;
    while (!(code_valid === 1'b1 && int'(code[11:0]) >= 4 * demand_line - 2) && busy === 1'b1) begin
      @(posedge clk_vec);
      #1.0;
    end
    if (int'(code[11:0]) != 4 * demand_line - 2)
      fail_check($sformatf("vector %0d at the ports when line %0d was to be invalidated, vector %0d expected",
                           code[11:0], demand_line, 4 * demand_line - 2));
    bus_inv_valid = 1;
    bus_inv_line = 10'(demand_line);
    @(posedge clk_vec);
    #1.0;
    bus_inv_valid = 0;

    // credits back while the site waits on the miss
    repeat (8) @(posedge clk_vec);
    #1.0;
    hold_credits = 0;
    finish_run(0);
    cfg_read(STALL_COUNT, value);

    requested = "";
    foreach (logged_line[i]) begin
      requested = {requested, $sformatf(" %0d", logged_line[i])};
      if (logged_demand[i])
        requested = {requested, "d"};
    end
    $display("demand_during_walk: line %0d invalidated with the walk on line %0d, requests (d: demand)%s",
             demand_line, walk_line, requested);
    $display("demand_during_walk: STALL_COUNT %0d", value);

    // demand for the invalidated line, then the line that the walk was on
    demand_index = -1;
    foreach (logged_line[i]) begin
      if (i > 0 && logged_demand[i] && logged_line[i] == demand_line && demand_index < 0)
        demand_index = i;
    end
    if (demand_index < 0)
      fail_check($sformatf("no demand request for line %0d after its invalidate", demand_line));
    else if (demand_index + 1 >= logged_line.size())
      fail_check($sformatf("no request after the demand for line %0d, lookahead line %0d expected", demand_line,
                           walk_line));
    else if (logged_demand[demand_index + 1] || logged_line[demand_index + 1] != walk_line)
      fail_check($sformatf("request after the demand for line %0d is %s line %0d, lookahead line %0d expected",
                           demand_line, logged_demand[demand_index + 1] ? "demand" : "lookahead",
                           logged_line[demand_index + 1], walk_line));

    // no other demand after the start line
    for (int i = 1; i < logged_line.size(); i++) begin
      if (logged_demand[i] && logged_line[i] != demand_line)
        fail_check($sformatf("demand request for line %0d, the walk passed over it while line %0d was on demand",
                             logged_line[i], demand_line));
    end

    // every later line of the run requested once
    for (int line = demand_line + 1; line <= halt_address / 4; line++) begin
      times_requested = 0;
      foreach (logged_line[i]) begin
        if (logged_line[i] == line)
          times_requested++;
      end
      if (times_requested != 1)
        fail_check($sformatf("line %0d requested %0d times with line %0d invalidated, once expected", line,
                             times_requested, demand_line));
    end
  endtask

  task automatic test_demand_during_walk();
    for (int lines_ahead = 1; lines_ahead <= LOOKAHEAD_LINES; lines_ahead++)
      demand_trial(lines_ahead);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "requests";
    if (!(test inside {"requests", "refill_max", "walk_start", "demand_during_walk"})) begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    errors = 0;
    edge_count = 0;
    monitor_on = 0;
    requests = 0;
    demands = 0;
    holds_after_demand = 0;
    hold_next = 0;
    hold_credits = 0;
    credits_owed = 0;
    hold_when_busy = 0;
    longest_refill = 0;
    most_demands_out = 0;
    answer_open = 0;
    answer_after = 0;
    invalidate_after = 0;
    halt_address = 21;
    match_address = -1;
    match_end = 0;
    in_order = 1;
    last_played = 0;
    quiet_cycles = 0;
    exit_stalls = 0;
    fall_through_played = 0;
    body_played = 0;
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
        #(200000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    repeat (3) @(posedge clk_vec);
    #1.0;
    rst_n = 1;
    monitor_on = 1;
    repeat (2) @(posedge clk_vec);

    if (test == "requests")
      test_requests();
    else if (test == "refill_max")
      test_refill_max();
    else if (test == "walk_start")
      test_walk_start();
    else
      test_demand_during_walk();

    repeat (4) @(posedge clk_vec);
    $display("seq_site_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
