`timescale 1ns/1ps

// Self-checking top-level testbench of donghae_seq
module donghae_seq_tb;

  // case data layout, written by tests/cases/generate.py
  localparam int DATA_WORDS = 'h48000;
  localparam int JOB_TABLE = 'h10;
  localparam int PARAMS = 'h1000;
  localparam int SITE_BASE = 'h8000;
  localparam int SITE_STRIDE = 'h10000;
  localparam int RUN_TABLE = 'h100;
  localparam int RUN_STRIDE = 'h80;
  localparam int IMAGE_ENTRIES = 4096;
  localparam int MAX_PLAYED = 16384;

  // top registers
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_CONTROL = 12'h001;
  localparam logic [11:0] TOP_STATUS = 12'h002;
  localparam logic [11:0] TOP_CLEAR = 12'h003;
  localparam logic [11:0] TOP_LOAD_LINE = 12'h004;
  localparam logic [11:0] TOP_BUS_READS = 12'h005;
  localparam logic [11:0] TOP_BUS_MERGES = 12'h006;

  // site registers
  localparam int SITE_CONTROL = 'h00;
  localparam int START_ADDR = 'h01;
  localparam int ROUND_TRIP = 'h02;
  localparam int SITE_STATUS = 'h03;
  localparam int FAIL_COUNT = 'h04;
  localparam int VECTOR_COUNT = 'h05;
  localparam int CYCLE_COUNT = 'h06;
  localparam int STALL_COUNT = 'h07;
  localparam int REFILL_MAX = 'h08;
  localparam int SITE_BIST = 'h09;
  localparam int FLUSH = 'h0A;
  localparam int FAIL_ADDR = 'h10;
  localparam int FAIL_CYCLE = 'h18;
  localparam int FAIL_BITS = 'h20;

  // top STATUS bits
  localparam int IN_STANDBY = 8;
  localparam int POWER_LOSS = 9;
  localparam int SITE_POWER_GOOD = 10;
  localparam int BIST_BUSY = 12;
  localparam int BIST_FAIL = 13;
  localparam int BIST_DONE = 14;
  localparam int SITE_REFUSED = 15;

  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
  localparam logic [31:0] REFUSED_VALUE = 32'hFFFF_FFFF;

  // An old version of a rewritten line may still be played for this many cycles after the
  // loader took the line's last beat: the write can wait for its bank and the invalidate
  // then needs the bus pipeline.
  localparam int GRACE = 48;
  localparam realtime REG_SKEW = 4.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime REG_OUTPUT_BUDGET = 16.0;
  localparam int REG_LIMIT = 64;
  localparam int MAX_ERRORS = 10;
  localparam int LOOKAHEAD_LINES = 4;
  localparam int REFILL_ALONE = 6;
  localparam int BIST_CYCLES = 5124;

  // clocks and resets
  real period_ns;
  logic clk_vec;
  logic clk_reg;
  logic rst_vec_n;
  logic rst_reg_n;

  // register port
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // supply, test, load
  logic vdd_site_good;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic load_valid;
  logic [127:0] load_data;
  logic load_ready;

  // formatter ports
  logic [47:0] site0_code;
  logic [47:0] site1_code;
  logic [47:0] site2_code;
  logic [47:0] site3_code;
  logic site0_code_valid;
  logic site1_code_valid;
  logic site2_code_valid;
  logic site3_code_valid;
  logic [23:0] fail_drive [4];

  donghae_seq dut (
    .clk_vec(clk_vec),
    .clk_reg(clk_reg),
    .rst_vec_n(rst_vec_n),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .vdd_site_good(vdd_site_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .site0_code(site0_code),
    .site0_code_valid(site0_code_valid),
    .site0_fail(fail_drive[0]),
    .site1_code(site1_code),
    .site1_code_valid(site1_code_valid),
    .site1_fail(fail_drive[1]),
    .site2_code(site2_code),
    .site2_code_valid(site2_code_valid),
    .site2_fail(fail_drive[2]),
    .site3_code(site3_code),
    .site3_code_valid(site3_code_valid),
    .site3_fail(fail_drive[3])
  );

  logic [47:0] code [4];
  logic code_valid [4];

  assign code[0] = site0_code;
  assign code[1] = site1_code;
  assign code[2] = site2_code;
  assign code[3] = site3_code;
  assign code_valid[0] = site0_code_valid;
  assign code_valid[1] = site1_code_valid;
  assign code_valid[2] = site2_code_valid;
  assign code_valid[3] = site3_code_valid;

  // case data
  string test;
  logic [31:0] data [DATA_WORDS];
  logic [255:0] image [IMAGE_ENTRIES];

  // bench state
  int errors;
  int edge_count;
  int accesses;
  int vectors_checked;
  int exits_checked;
  int log_entries_checked;
  int runs_checked;
  bit monitor_on;
  bit reg_monitor_on;
  bit reg_fast;
  bit grace_before_start;
  bit idle_fails_high;
  logic [31:0] noise;

  // pattern memory as loaded, with the versions that may still be played
  logic [255:0] line_now [1024];
  logic [255:0] line_before [1024];
  logic [255:0] line_older [1024];
  int before_until [1024];
  int older_until [1024];
  bit played_new [4][1024];
  int last_load_edge;

  // loader
  int job_queue [$];
  bit job_active;
  int job_number;
  int job_line;
  int job_beats;
  int jobs_done;
  int load_line;
  int load_bubble_pct;
  bit hold_second;
  int release_edge;
  int line_done_edge;
  bit ready_before;
  int ready_low_count;

  // one run per site
  bit run_active [4];
  bit run_done [4];
  bit run_lost [4];
  int run_number [4];
  int next_run [4];
  int stream_at [4];
  int stream_length [4];
  int played [4];
  int round_trip [4];
  int nostall_from [4];
  int stalls [4];
  int first_edge [4];
  int halt_edge [4];
  int injection_at [4];
  int injection_count [4];
  int injection_next [4];
  int unsigned lock_threshold [4][4][8];
  int setups [4];
  int polls [4][4];
  int poll_total [4];
  int last_address [4];
  int played_edge [4][MAX_PLAYED];
  int cycle_offset [4];
  logic [23:0] return_value [4][64];
  bit return_set [4][64];

  // play-position trigger for the loader
  bit trigger_armed;
  int trigger_site;
  int trigger_address;
  int watched_line;
  int watched_first_edge;
  bit watched_first_old;

  // ------------------------------------------------------------------
  // reporting

  // Failures are queued and printed by one reporter process, which keeps each call small.
  string fail_what [$];
  int fail_cycle [$];
  realtime fail_time [$];

  function automatic void fail(string what);
    errors++;
    fail_what.push_back(what);
    fail_cycle.push_back(edge_count);
    fail_time.push_back($realtime);
  endfunction

  initial begin
    forever begin
      wait (fail_what.size() > 0);
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", fail_what.pop_front(), fail_cycle.pop_front(), fail_time.pop_front());
      if (errors >= MAX_ERRORS && fail_what.size() == 0) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    end
  end

  function automatic void check_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%08x, seen 0x%08x", what, expected, seen));
  endfunction

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.574;
    clk_vec = 0;
    forever #(period_ns / 2.0) clk_vec = ~clk_vec;
  end

  // The register clock starts at an odd phase and drifts against clk_vec.
  initial begin
    clk_reg = 0;
    #7.3;
    forever begin
      clk_reg = 1;
      #(REG_PERIOD / 2.0);
      clk_reg = 0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk_vec)
    edge_count <= edge_count + 1;

  // ------------------------------------------------------------------
  // register port host

  task automatic reg_raise(input bit we, input logic [11:0] address, input logic [31:0] value);
    reg_addr = address;
    reg_we = we;
    reg_wdata = value;
    reg_req = 1;
  endtask

  task automatic reg_wait_ack(input bit level, input int limit, output bit ok);
    int n;
    n = 0;
    while (reg_ack !== level && n < limit) begin
      @(posedge clk_reg);
      #(REG_SKEW);
      n++;
    end
    ok = reg_ack === level;
  endtask

  // One host process carries out every access, so the handshake code stands once in the bench.
  bit host_we [$];
  logic [11:0] host_address [$];
  logic [31:0] host_value [$];
  int host_posted;
  int host_served;
  logic [31:0] host_result;

  initial begin
    bit we;
    bit ok;
    logic [11:0] address;
    logic [31:0] value;
    host_posted = 0;
    host_served = 0;
    host_result = 0;
    forever begin
      wait (host_served < host_posted);
      we = host_we.pop_front();
      address = host_address.pop_front();
      value = host_value.pop_front();
      if (!reg_fast) begin
        @(posedge clk_reg);
        #(REG_SKEW);
      end
      reg_raise(we, address, value);
      @(posedge clk_reg);
      #(REG_SKEW);
      reg_wait_ack(1, REG_LIMIT, ok);
      if (!ok)
        fail($sformatf("%s of register 0x%03x: no reg_ack", we ? "write" : "read", address));
      host_result = reg_rdata;
      if (we && reg_rdata !== 32'h0)
        fail($sformatf("write of register 0x%03x returned data 0x%08x", address, reg_rdata));
      reg_req = 0;
      @(posedge clk_reg);
      #(REG_SKEW);
      reg_wait_ack(0, REG_LIMIT, ok);
      if (!ok)
        fail($sformatf("register 0x%03x: reg_ack stays high after reg_req fell", address));
      accesses++;
      host_served++;
    end
  end

  task automatic reg_access(input bit we, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int ticket;
    host_we.push_back(we);
    host_address.push_back(address);
    host_value.push_back(value);
    host_posted++;
    ticket = host_posted;
    wait (host_served >= ticket);
    result = host_result;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_equal($sformatf("%s (register 0x%03x)", what, address), value, expected);
  endtask

  function automatic logic [11:0] site_reg(int k, int r);
    return 12'(('h100 * (k + 1)) + r);
  endfunction

  // handshake rules seen from the host
  bit ack_before;
  bit req_before;
  bit reg_reset_seen;

  always @(negedge clk_reg or negedge rst_reg_n) begin
    if (rst_reg_n !== 1'b1)
      reg_reset_seen = 1;
    if (clk_reg === 1'b0 && reg_monitor_on && rst_reg_n === 1'b1) begin
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08x while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        fail("reg_ack rose with no request");
      if (reg_ack !== 1'b1 && ack_before && req_before && !reg_reset_seen)
        fail("reg_ack fell while reg_req is still high");
    end
    if (clk_reg === 1'b0 && reg_monitor_on && rst_reg_n !== 1'b1 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail("reg_ack or reg_rdata not low during rst_reg_n");
    if (clk_reg === 1'b0) begin
      ack_before = reg_ack === 1'b1;
      req_before = reg_req === 1'b1;
      reg_reset_seen = rst_reg_n !== 1'b1;
    end
  end

  // reg_ack and reg_rdata come from clk_reg registers, so they settle within the output budget of each rising edge.
  // In test mode those registers take clk_vec, so the check is off.
  logic [32:0] reg_out_settled;
  bit reg_reset_in_cycle;

  always @(negedge rst_reg_n)
    reg_reset_in_cycle = 1;

  always @(posedge clk_reg) begin
    reg_reset_in_cycle = rst_reg_n !== 1'b1;
    #(REG_OUTPUT_BUDGET);
    reg_out_settled = {reg_ack, reg_rdata};
    #(REG_PERIOD - REG_OUTPUT_BUDGET - 1.0);
    if (reg_monitor_on && !reg_reset_in_cycle && rst_reg_n === 1'b1 && test_mode !== 1'b1 &&
        {reg_ack, reg_rdata} !== reg_out_settled)
      fail($sformatf("reg_ack or reg_rdata changed more than %0.1f ns after a rising clk_reg edge", REG_OUTPUT_BUDGET));
  end

  // ------------------------------------------------------------------
  // case data access

  function automatic int word(int address);
    return int'(data[address]);
  endfunction

  function automatic int param(int index);
    return word(PARAMS + index);
  endfunction

  function automatic int record(int k, int r);
    return SITE_BASE + k * SITE_STRIDE + RUN_TABLE + r * RUN_STRIDE;
  endfunction

  // ------------------------------------------------------------------
  // pattern memory tracking

  function automatic void line_written(int line, logic [255:0] value, int at);
    line_older[line] = line_before[line];
    older_until[line] = before_until[line];
    line_before[line] = line_now[line];
    before_until[line] = at + GRACE;
    line_now[line] = value;
    for (int k = 0; k < 4; k++)
      played_new[k][line] = 0;
    last_load_edge = at;
  endfunction

  function automatic int address_of(logic [47:0] value);
    int address;
    address = 0;
    for (int n = 0; n < 12; n++)
      address |= int'(value[2 * n]) << n;
    return address;
  endfunction

  function automatic logic [23:0] mask_of(logic [47:0] value);
    logic [23:0] mask;
    for (int n = 0; n < 24; n++)
      mask[n] = value[2 * n + 1];
    return mask;
  endfunction

  function automatic void check_content(int k, logic [47:0] value, int at);
    int address;
    int line;
    int v;
    address = address_of(value);
    line = address >> 2;
    v = address & 3;
    if (k == 0 && line == watched_line && watched_first_edge < 0) begin
      watched_first_edge = at;
      watched_first_old = value !== line_now[line][64 * v +: 48];
    end
    if (value === line_now[line][64 * v +: 48]) begin
      played_new[k][line] = 1;
    end else if ((value === line_before[line][64 * v +: 48] && at < before_until[line]) ||
                 (value === line_older[line][64 * v +: 48] && at < older_until[line])) begin
      if (played_new[k][line])
        fail($sformatf("site %0d played an old version of line %0d after the new one", k, line));
    end else begin
      fail($sformatf("site %0d code 0x%012x is not vector %0d of the loaded pattern (0x%012x)",
                     k, value, address, line_now[line][64 * v +: 48]));
    end
  endfunction

  // ------------------------------------------------------------------
  // device behind each formatter: lock polls and injected fails

  function automatic logic [23:0] respond(int k, logic [47:0] value, int index);
    logic [23:0] mask;
    logic [23:0] fails;
    int step;
    int at;
    mask = mask_of(value);
    if (value[28]) begin
      setups[k]++;
      for (int c = 0; c < 4; c++)
        polls[k][c] = 0;
    end
    step = setups[k] - 1;
    if (step < 0)
      step = 0;
    if (step > 7)
      step = 7;
    fails = 0;
    if (mask[19:16] != 0)
      poll_total[k]++;
    for (int c = 0; c < 4; c++) begin
      if (mask[16 + c]) begin
        polls[k][c]++;
        if ($unsigned(polls[k][c]) < lock_threshold[k][c][step])
          fails[16 + c] = 1;
      end
    end
    at = injection_at[k] + 2 * injection_next[k];
    if (injection_next[k] < injection_count[k] && word(at) == index) begin
      fails |= data[at + 1][23:0];
      injection_next[k]++;
    end
    return fails & mask;
  endfunction

  // ------------------------------------------------------------------
  // formatter monitor: vector checks, returns after RT, stall count

  task automatic watch_site(int k);
    logic [47:0] value;
    logic [23:0] fails;
    logic [23:0] mask;
    logic [31:0] noise_word;
    int at;
    int expected;
    int slot;
    value = code[k];
    at = edge_count;
    noise_word = next_noise();
    fails = noise_word[23:0];
    if (code_valid[k] !== 1'b1) begin
      if (value !== 48'h0)
        fail($sformatf("site %0d code is 0x%012x while code_valid is low", k, value));
      if (run_active[k] && played[k] > 0) begin
        stalls[k]++;
        if (nostall_from[k] >= 0 && played[k] > nostall_from[k])
          fail($sformatf("site %0d stalled after vector %0d of run %0d (address %0d)",
                         k, played[k] - 1, run_number[k], last_address[k]));
      end
    end else begin
      check_content(k, value, at);
      vectors_checked++;
      last_address[k] = address_of(value);
      if (!run_active[k]) begin
        fail($sformatf("site %0d played vector %0d with no run started", k, address_of(value)));
      end else begin
        expected = word(stream_at[k] + played[k]) & 'hFFF;
        if (!run_lost[k] && address_of(value) != expected) begin
          fail($sformatf("site %0d run %0d vector %0d: expected address %0d, played %0d",
                         k, run_number[k], played[k], expected, address_of(value)));
          run_lost[k] = 1;
        end
        if (played[k] == 0)
          first_edge[k] = at;
        if (played[k] < MAX_PLAYED)
          played_edge[k][played[k]] = at;
        mask = mask_of(value);
        fails = (respond(k, value, played[k]) & mask) | (fails & ~mask);
        slot = (at + round_trip[k] - 1) % 64;
        return_value[k][slot] = fails;
        return_set[k][slot] = 1;
        played[k]++;
        if (played[k] == stream_length[k]) begin
          run_active[k] = 0;
          run_done[k] = 1;
          halt_edge[k] = at;
        end
        if (trigger_armed && trigger_site == k && address_of(value) == trigger_address) begin
          trigger_armed = 0;
          release_edge = at;
        end
      end
    end

    // Bits sampled where no vector's response is due belong to no compare, so the device may drive anything there.
    slot = at % 64;
    noise_word = next_noise();
    if (return_set[k][slot])
      fail_drive[k] = return_value[k][slot];
    else if (idle_fails_high)
      fail_drive[k] = 24'hFF_FFFF;
    else
      fail_drive[k] = noise_word[23:0];
    return_set[k][slot] = 0;
  endtask

  // ------------------------------------------------------------------
  // pattern loader

  task automatic loader_step();
    int source;
    int count;
    if (load_valid && ready_before) begin
      source = word(JOB_TABLE + 4 * job_number + 2) + job_line;
      count = word(JOB_TABLE + 4 * job_number + 1);
      job_beats++;
      if (job_beats % 2 == 0) begin
        line_written(load_line, image[source], edge_count);
        line_done_edge = edge_count;
        load_line = (load_line + 1) % 1024;
        job_line++;
        if (job_line == count) begin
          job_active = 0;
          jobs_done++;
        end
      end
    end

    // a reset loses the line being assembled, and with it the rest of that job
    if (rst_vec_n !== 1'b1) begin
      load_line = 0;
      if (job_active && job_beats > 0) begin
        job_active = 0;
        jobs_done++;
      end
    end

    if (!job_active && job_queue.size() > 0) begin
      job_number = job_queue.pop_front();
      job_active = 1;
      job_line = 0;
      job_beats = 0;
    end

    load_valid = 0;
    load_data = {next_noise(), next_noise(), next_noise(), next_noise()};
    if (job_active && !(hold_second && job_beats % 2 == 1 && edge_count < release_edge) &&
        (next_noise() % 100) >= load_bubble_pct) begin
      source = word(JOB_TABLE + 4 * job_number + 2) + job_line;
      load_valid = 1;
      load_data = job_beats % 2 == 0 ? image[source][127:0] : image[source][255:128];
    end
    ready_before = load_ready === 1'b1;
  endtask

  // The loader starts a job at the DUT's LOAD_LINE, which the bench follows.
  task automatic load_job(int j, bit wait_done);
    reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * j));
    load_line = word(JOB_TABLE + 4 * j);
    load_job_here(j, wait_done);
  endtask

  task automatic load_job_here(int j, bit wait_done);
    int target;
    if (load_line != word(JOB_TABLE + 4 * j))
      fail($sformatf("load job %0d starts at line %0d, LOAD_LINE is %0d", j, word(JOB_TABLE + 4 * j), load_line));
    target = jobs_done + job_queue.size() + int'(job_active) + 1;
    job_queue.push_back(j);
    if (wait_done)
      wait_jobs(target);
  endtask

  task automatic wait_jobs(int target);
    int n;
    n = 0;
    while (jobs_done < target && n < 20000) begin
      @(negedge clk_vec);
      n++;
    end
    if (jobs_done < target)
      fail($sformatf("load job not taken: load_ready low for %0d cycles", ready_low_count));
  endtask

  int release_check;

  always @(negedge clk_vec) begin
    if (monitor_on) begin
      for (int k = 0; k < 4; k++)
        watch_site(k);
      if ($isunknown({site0_code_valid, site1_code_valid, site2_code_valid, site3_code_valid,
                      site0_code, site1_code, site2_code, site3_code, load_ready, reg_ack, reg_rdata}))
        fail("a top output is unknown");
      if (rst_vec_n !== 1'b1 && load_ready !== 1'b0)
        fail("load_ready is high during rst_vec_n");
      if (release_check > 0) begin
        if (load_ready !== 1'b0)
          fail("load_ready rose within two cycles of the rst_vec_n release");
        release_check--;
      end
      ready_low_count = load_ready === 1'b1 ? 0 : ready_low_count + 1;
    end
    loader_step();
  end

  // ------------------------------------------------------------------
  // runs

  task automatic arm_run(int k, int r);
    int base;
    base = record(k, r);
    if (r >= word(SITE_BASE + k * SITE_STRIDE))
      fail($sformatf("site %0d has no run %0d in the case", k, r));
    run_number[k] = r;
    stream_at[k] = word(base + 2);
    stream_length[k] = word(base + 3);
    round_trip[k] = word(base + 1);
    injection_at[k] = word(base + 7);
    injection_count[k] = word(base + 8);
    injection_next[k] = 0;
    nostall_from[k] = word(base + 11);
    for (int c = 0; c < 4; c++) begin
      polls[k][c] = 0;
      for (int s = 0; s < 8; s++)
        lock_threshold[k][c][s] = data[base + 64 + 8 * c + s];
    end
    setups[k] = 0;
    poll_total[k] = 0;
    played[k] = 0;
    stalls[k] = 0;
    first_edge[k] = -1;
    halt_edge[k] = -1;
    run_done[k] = 0;
    run_lost[k] = 0;
    run_active[k] = 1;
  endtask

  task automatic config_site(int k, int r);
    reg_write(site_reg(k, START_ADDR), word(record(k, r)));
    reg_write(site_reg(k, ROUND_TRIP), word(record(k, r) + 1));
  endtask

  // Sites in the mask take their next runs, and start together from one CONTROL write.
  // Unless a test overlaps loads and runs on purpose, old versions must have expired.
  task automatic start_runs(logic [3:0] mask, bit configure);
    while (grace_before_start && edge_count < last_load_edge + GRACE + 2)
      @(negedge clk_vec);
    for (int k = 0; k < 4; k++) begin
      if (mask[k] && configure)
        config_site(k, next_run[k]);
    end
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        arm_run(k, next_run[k]);
        next_run[k]++;
      end
    end
    reg_write(TOP_CONTROL, {28'h0, mask});
  endtask

  task automatic wait_runs(logic [3:0] mask, int limit);
    int n;
    bit done;
    n = 0;
    done = 0;
    while (!done && n < limit) begin
      @(negedge clk_vec);
      n++;
      done = 1;
      for (int k = 0; k < 4; k++) begin
        if (mask[k] && !run_done[k])
          done = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (mask[k] && !run_done[k]) begin
        fail($sformatf("site %0d run %0d did not finish: %0d of %0d vectors played",
                       k, run_number[k], played[k], stream_length[k]));
        run_active[k] = 0;
      end
    end
  endtask

  task automatic wait_until_played(int k, int count, int limit);
    int n;
    n = 0;
    while (played[k] < count && n < limit) begin
      @(negedge clk_vec);
      n++;
    end
    if (played[k] < count)
      fail($sformatf("site %0d played only %0d vectors, waiting for %0d", k, played[k], count));
  endtask

  task automatic wait_until_polls(int k, int count, int limit);
    int n;
    n = 0;
    while (poll_total[k] < count && n < limit) begin
      @(negedge clk_vec);
      n++;
    end
    if (poll_total[k] < count)
      fail($sformatf("site %0d made only %0d polls, waiting for %0d", k, poll_total[k], count));
  endtask

  // From here on no vector may leave the site.
  task automatic abort_runs(logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      if (mask[k])
        run_active[k] = 0;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(TOP_STATUS, status);
  endtask

  task automatic wait_idle(logic [3:0] mask, int limit);
    logic [31:0] status;
    int n;
    n = 0;
    read_status(status);
    while ((status[3:0] & mask) != 0 && n < limit) begin
      read_status(status);
      n++;
    end
    if ((status[3:0] & mask) != 0)
      fail($sformatf("sites 0x%0h still busy after %0d status reads (a line, request or credit is lost)",
                     status[3:0] & mask, n + 1));
  endtask

  task automatic wait_top_status(int bit_index, bit level, int limit, string what);
    logic [31:0] status;
    int n;
    n = 0;
    read_status(status);
    while (status[bit_index] !== level && n < limit) begin
      read_status(status);
      n++;
    end
    if (status[bit_index] !== level)
      fail($sformatf("%s: STATUS bit %0d stays %0d", what, bit_index, status[bit_index]));
  endtask

  // One checker process reads back every finished run, for the same reason.
  int check_sites [$];
  int check_posted;
  int check_served;

  initial begin
    check_posted = 0;
    check_served = 0;
    forever begin
      wait (check_served < check_posted);
      check_run_now(check_sites.pop_front());
      check_served++;
    end
  end

  task automatic check_run(int k);
    int ticket;
    check_sites.push_back(k);
    check_posted++;
    ticket = check_posted;
    wait (check_served >= ticket);
  endtask

  // Registers of a finished run against the model and the ports.
  task automatic check_run_now(int k);
    logic [31:0] value;
    logic [31:0] status;
    int base;
    int expected_status;
    int count;
    int entries;
    int index;
    int offset;
    int first_cycle;
    int rt;
    base = record(k, run_number[k]);
    rt = round_trip[k];
    expected_status = word(base + 6);
    count = word(base + 5);

    reg_read(site_reg(k, SITE_STATUS), status);
    if (status[1:0] != 0)
      fail($sformatf("site %0d STATUS 0x%03x: still running or busy after run %0d", k, status, run_number[k]));
    if (status[4:2] != expected_status[4:2])
      fail($sformatf("site %0d STATUS 0x%03x after run %0d: HALTED, MATCH_TIMEOUT, STACK_ERROR expected %03b",
                     k, status, run_number[k], expected_status[4:2]));
    if (status[5] != expected_status[5])
      fail($sformatf("site %0d STATUS 0x%03x after run %0d: LOG_FULL expected %0d",
                     k, status, run_number[k], expected_status[5]));
    reg_read(site_reg(k, FAIL_COUNT), value);
    check_equal($sformatf("site %0d run %0d FAIL_COUNT", k, run_number[k]), value, count);
    reg_read(site_reg(k, VECTOR_COUNT), value);
    check_equal($sformatf("site %0d run %0d VECTOR_COUNT", k, run_number[k]), value, played[k]);
    reg_read(site_reg(k, STALL_COUNT), value);
    check_equal($sformatf("site %0d run %0d STALL_COUNT against the ports", k, run_number[k]), value, stalls[k]);

    entries = word(base + 13);
    log_entries_checked += entries;
    runs_checked++;
    first_cycle = -1;
    for (int i = 0; i < entries; i++) begin
      index = word(base + 17 + 3 * i);
      reg_read(site_reg(k, FAIL_ADDR + i), value);
      check_equal($sformatf("site %0d run %0d FAIL_ADDR[%0d]", k, run_number[k], i), value, word(base + 16 + 3 * i));
      reg_read(site_reg(k, FAIL_BITS + i), value);
      check_equal($sformatf("site %0d run %0d FAIL_BITS[%0d]", k, run_number[k], i), value, word(base + 18 + 3 * i));
      reg_read(site_reg(k, FAIL_CYCLE + i), value);
      if (index < played[k]) begin
        if (i == 0) begin
          offset = int'(value) - played_edge[k][index];
          cycle_offset[k] = offset;
          first_cycle = int'(value) - (played_edge[k][index] - first_edge[k]);
          if (first_cycle < 3 || first_cycle > 200)
            fail($sformatf("site %0d run %0d: FAIL_CYCLE[0] %0d puts the first vector at cycle %0d after start",
                           k, run_number[k], value, first_cycle));
        end else if (int'(value) - played_edge[k][index] != offset) begin
          fail($sformatf("site %0d run %0d FAIL_CYCLE[%0d] is %0d, the ports give %0d",
                         k, run_number[k], i, value, played_edge[k][index] + offset));
        end
      end
    end

    for (int i = entries; i < 8; i++) begin
      reg_read(site_reg(k, FAIL_ADDR + i), value);
      check_equal($sformatf("site %0d run %0d unwritten FAIL_ADDR[%0d]", k, run_number[k], i), value, 0);
    end

    // CYCLE_COUNT stops RT+2 edges after the halt edge, here the last vector's
    if (first_edge[k] >= 0 && played[k] > 0) begin
      int last;
      last = played_edge[k][played[k] - 1] - first_edge[k];
      reg_read(site_reg(k, CYCLE_COUNT), value);
      if (first_cycle > 0 && int'(value) != first_cycle + last + rt + 2)
        fail($sformatf("site %0d run %0d CYCLE_COUNT %0d, the ports and the fail log give %0d",
                       k, run_number[k], value, first_cycle + last + rt + 2));
      if (first_cycle < 0 && int'(value) < 3 + last + rt + 2)
        fail($sformatf("site %0d run %0d CYCLE_COUNT %0d is shorter than the run seen at the ports",
                       k, run_number[k], value));
    end

    // match-loop exit: e+1 leaves RT+5 cycles after the first answering vector
    for (int i = 0; i < word(base + 10); i++) begin
      int answer;
      int leave;
      answer = word(word(base + 9) + 2 * i);
      leave = word(word(base + 9) + 2 * i + 1);
      if (leave < played[k])
        exits_checked++;
      if (leave < played[k] && played_edge[k][leave] - played_edge[k][answer] != rt + 5)
        fail($sformatf("site %0d run %0d match exit: answer at vector %0d (cycle %0d), exit vector at cycle %0d, expected %0d",
                       k, run_number[k], answer, played_edge[k][answer], played_edge[k][leave],
                       played_edge[k][answer] + rt + 5));
    end
  endtask

  task automatic check_runs(logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      if (mask[k])
        check_run(k);
    end
  endtask

  task automatic run_and_check(logic [3:0] mask, int limit);
    start_runs(mask, 1);
    wait_runs(mask, limit);
    wait_idle(mask, 60);
    check_runs(mask);
  endtask

  // ------------------------------------------------------------------
  // power and resets

  task automatic power_up();
    logic [31:0] status;
    int n;
    reg_write(TOP_CLEAR, 32'h0000_8200);
    reg_write(TOP_CONTROL, 32'h0);
    n = 0;
    read_status(status);
    while ((status[IN_STANDBY] !== 1'b0 || status[SITE_POWER_GOOD] !== 1'b1) && n < 40) begin
      read_status(status);
      n++;
    end
    if (status[IN_STANDBY] !== 1'b0 || status[SITE_POWER_GOOD] !== 1'b1 || status[POWER_LOSS] !== 1'b0)
      fail($sformatf("power-up: STATUS 0x%08x, IN_STANDBY low and SITE_POWER_GOOD high expected", status));
  endtask

  task automatic enter_standby();
    reg_write(TOP_CONTROL, 32'h0000_0100);
    wait_top_status(IN_STANDBY, 1, 20, "standby entry");
  endtask

  // A site reset in mid-run leaves no compare behind it, so the counters and the log read zero until the next start.
  // With entries set, a round trip of 31 is written first, so that the following accesses read every buffer entry
  // left by the reset one cycle before it is written again.
  task automatic check_reset_values(bit entries);
    for (int k = 0; k < 4; k++) begin
      if (entries)
        reg_write(site_reg(k, ROUND_TRIP), 31);
      else
        reg_expect(site_reg(k, ROUND_TRIP), 2, $sformatf("site %0d ROUND_TRIP after reset", k));
      reg_expect(site_reg(k, VECTOR_COUNT), 0, $sformatf("site %0d VECTOR_COUNT after reset", k));
      for (int i = 0; i < 8; i++)
        reg_expect(site_reg(k, FAIL_ADDR + i), 0, $sformatf("site %0d FAIL_ADDR[%0d] after reset", k, i));
      reg_expect(site_reg(k, FAIL_BITS), 0, $sformatf("site %0d FAIL_BITS[0] after reset", k));
      reg_expect(site_reg(k, FAIL_COUNT), 0, $sformatf("site %0d FAIL_COUNT after reset", k));
      if (entries)
        reg_write(site_reg(k, ROUND_TRIP), 2);
    end
  endtask

  task automatic vec_reset_pulse(int cycles);
    @(posedge clk_vec);
    #1.0;
    rst_vec_n = 0;
    abort_runs(4'hF);
    repeat (cycles) @(posedge clk_vec);
    #3.0;
    rst_vec_n = 1;
    release_check = 2;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_vec);
  endtask

  // ------------------------------------------------------------------
  // workload: transition-fault frequency search on all four sites

  task automatic test_workload();
    longint vectors;
    longint cycles;
    real rate;
    logic [31:0] value;
    realtime idle_start;
    power_up();
    load_bubble_pct = 10;
    load_job(0, 1);
    reg_expect(TOP_LOAD_LINE, param(0), "LOAD_LINE after the pattern load");
    reg_write(TOP_BUS_READS, 0);

    start_runs(4'hF, 1);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_runs(4'hF, 20000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_idle(4'hF, 60);

    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    wait_cycles(1500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    check_runs(4'hF);
    vectors = 0;
    cycles = 0;
    for (int k = 0; k < 4; k++) begin
      vectors += played[k];
      cycles += halt_edge[k] - first_edge[k] + 1;
      $display("site %0d: %0d vectors in %0d cycles, %0d stalls", k, played[k],
               halt_edge[k] - first_edge[k] + 1, stalls[k]);
    end
    rate = cycles > 0 ? 100.0 * real'(vectors) / real'(cycles) : 0.0;
    $display("FIGURE vector_rate_pct %0.2f", rate);
    reg_read(TOP_BUS_READS, value);
    $display("pattern memory reads: %0d", value);
  endtask

  // ------------------------------------------------------------------
  // resets: each reset alone in mid-traffic

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    int count_before;
    int count_after;
    int stalls_before [4];
    bit ok;
    power_up();
    load_job(0, 1);
    load_job(1, 1);
    start_runs(4'hF, 1);
    for (int k = 0; k < 4; k++)
      wait_until_played(k, 100, 4000);

    // accesses to running sites
    for (int k = 0; k < 4; k++) begin
      count_before = played[k];
      reg_read(site_reg(k, VECTOR_COUNT), value);
      count_after = played[k];
      if (int'(value) < count_before || int'(value) > count_after + 3)
        fail($sformatf("site %0d VECTOR_COUNT %0d read while %0d to %0d vectors left the ports", k, value, count_before, count_after));
      reg_write(site_reg(k, START_ADDR), 32'h777);
      reg_expect(site_reg(k, START_ADDR), word(record(k, 0)), $sformatf("site %0d START_ADDR written while busy", k));
      reg_write(site_reg(k, ROUND_TRIP), 17);
      reg_expect(site_reg(k, ROUND_TRIP), word(record(k, 0) + 1), $sformatf("site %0d ROUND_TRIP written while busy", k));
    end
    for (int k = 0; k < 4; k++)
      stalls_before[k] = stalls[k];
    reg_write(site_reg(1, SITE_BIST), 1);
    reg_write(site_reg(2, FLUSH), 1);
    reg_write(TOP_CONTROL, 32'h1);
    wait_cycles(200);
    reg_read(site_reg(1, SITE_STATUS), value);
    if (value[6] || value[7])
      fail($sformatf("site 1 STATUS 0x%03x: BIST written while busy was not ignored", value));
    for (int k = 0; k < 3; k++) begin
      if (stalls[k] != stalls_before[k])
        fail($sformatf("site %0d stalled after BIST, FLUSH or START written while busy", k));
    end

    // rst_reg_n with an acknowledged write still requested: the write stays done
    for (int k = 0; k < 4; k++)
      stalls_before[k] = stalls[k];
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(1, TOP_LOAD_LINE, 32'h2AA);
    reg_wait_ack(1, REG_LIMIT, ok);
    if (!ok)
      fail("no reg_ack for the LOAD_LINE write");
    #6.0;
    rst_reg_n = 0;
    #0.5;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail("reg_ack and reg_rdata do not fall at once with rst_reg_n");
    repeat (3) @(posedge clk_reg);
    #13.0;
    rst_reg_n = 1;
    reg_wait_ack(1, REG_LIMIT, ok);
    if (!ok)
      fail("a request held through rst_reg_n starts no new access");
    reg_req = 0;
    reg_wait_ack(0, REG_LIMIT, ok);
    reg_expect(TOP_LOAD_LINE, 32'h2AA, "LOAD_LINE written before rst_reg_n");

    // rst_reg_n with the request dropped during the reset: no acknowledge follows
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(0, TOP_ID, 0);
    reg_wait_ack(1, REG_LIMIT, ok);
    #6.0;
    rst_reg_n = 0;
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_req = 0;
    @(posedge clk_reg);
    #13.0;
    rst_reg_n = 1;
    repeat (12) begin
      @(posedge clk_reg);
      #(REG_SKEW);
      if (reg_ack !== 1'b0)
        fail("reg_ack rose for a request dropped during rst_reg_n");
    end

    // an access in the first clk_reg cycle after rst_reg_n ends
    @(posedge clk_reg);
    #9.0;
    rst_reg_n = 0;
    @(posedge clk_reg);
    #11.0;
    rst_reg_n = 1;
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(0, TOP_ID, 0);
    reg_wait_ack(1, REG_LIMIT, ok);
    if (!ok)
      fail("no reg_ack for an access in the first cycle after rst_reg_n");
    check_equal("ID read in the first cycle after rst_reg_n", reg_rdata, ID_VALUE);
    reg_req = 0;
    reg_wait_ack(0, REG_LIMIT, ok);
    for (int k = 0; k < 3; k++) begin
      if (!run_active[k])
        fail($sformatf("site %0d stopped during rst_reg_n", k));
      if (stalls[k] != stalls_before[k])
        fail($sformatf("site %0d stalled during rst_reg_n", k));
    end

    // STOP ends a run as a HALT would
    reg_write(site_reg(3, SITE_CONTROL), 1);
    abort_runs(4'h8);
    wait_idle(4'h8, 40);
    reg_read(site_reg(3, SITE_STATUS), value);
    if (value[2:0] != 3'b100)
      fail($sformatf("site 3 STATUS 0x%03x after STOP: HALTED only expected", value));
    reg_expect(site_reg(3, VECTOR_COUNT), played[3], "site 3 VECTOR_COUNT after STOP");

    // rst_vec_n with a half-loaded line and a register write under way
    reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * 2));
    load_line = word(JOB_TABLE + 4 * 2);
    hold_second = 1;
    release_edge = 32'h7FFF_FFFF;
    load_job_here(2, 0);
    while (!(job_active && job_number == 2 && job_beats >= 1))
      @(negedge clk_vec);
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(1, TOP_LOAD_LINE, param(0));
    @(posedge clk_vec);
    #1.0;
    rst_vec_n = 0;
    abort_runs(4'hF);
    repeat (12) begin
      @(posedge clk_vec);
      #1.0;
      if (reg_ack !== 1'b0)
        fail("reg_ack rose while clk_vec logic is in reset");
    end
    #2.0;
    rst_vec_n = 1;
    release_check = 2;
    hold_second = 0;
    reg_wait_ack(1, REG_LIMIT, ok);
    if (!ok)
      fail("the register write held through rst_vec_n was not carried out");
    reg_req = 0;
    reg_wait_ack(0, REG_LIMIT, ok);
    load_line = param(0);
    reg_expect(TOP_LOAD_LINE, param(0), "LOAD_LINE written by the access held through rst_vec_n");
    load_job_here(3, 1);
    reg_expect(TOP_LOAD_LINE, param(0) + 1, "LOAD_LINE after one line");

    // an access in the first clk_reg cycle after rst_vec_n ends: LOAD_LINE is back to 0
    vec_reset_pulse(8);
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(0, TOP_LOAD_LINE, 0);
    reg_wait_ack(1, REG_LIMIT, ok);
    if (!ok)
      fail("no reg_ack for an access in the first cycle after rst_vec_n");
    check_equal("LOAD_LINE read in the first cycle after rst_vec_n", reg_rdata, 0);
    reg_req = 0;
    reg_wait_ack(0, REG_LIMIT, ok);

    // beats offered through a reset: the first one taken is the low half of line 0
    @(posedge clk_vec);
    #1.0;
    rst_vec_n = 0;
    load_line = 0;
    job_queue.push_back(4);
    wait_cycles(10);
    if (job_beats != 0)
      fail("a beat was taken during rst_vec_n");
    #1.0;
    rst_vec_n = 1;
    release_check = 2;
    wait_jobs(jobs_done + 1);
    reg_expect(TOP_LOAD_LINE, 2, "LOAD_LINE after two lines loaded from reset");

    // the kept pattern plays after power-up
    power_up();
    check_reset_values(1);
    read_status(status);
    if (status[7:4] != 4'hF)
      fail($sformatf("stale flags 0x%0h after rst_vec_n, all set until each site starts", status[7:4]));

    // four sites in step from the reset: their logged fails cover every compare buffer entry
    load_job(5, 1);
    run_and_check(4'hF, 4000);
    run_and_check(4'hF, 4000);

    // test mode: the site resets follow rst_vec_n, and iso_en stays low
    // A site reset in mid-run must drop code_valid at once, not at the next clock edge. Test mode is entered in
    // the high phase of the clock, so no clock gate passes a partial pulse, and only for the reset.
    next_run[0] = 0;
    start_runs(4'h1, 1);
    wait_until_played(0, 60, 4000);
    @(posedge clk_vec);
    #1.0;
    test_mode = 1;
    #0.5;
    rst_vec_n = 0;
    abort_runs(4'hF);
    #0.5;
    if (site0_code_valid !== 1'b0 || site0_code !== 48'h0)
      fail("site 0 code_valid or code not low at once with rst_vec_n in test mode");
    wait_cycles(4);
    rst_reg_n = 0;
    #20.0;
    test_mode = 0;
    #20.0;
    rst_reg_n = 1;
    #3.0;
    rst_vec_n = 1;
    release_check = 2;
    power_up();
    check_reset_values(0);

    // rst_vec_n at each point of a held register access
    reset_access_phase();
  endtask

  // ------------------------------------------------------------------
  // armed sites: rewrites, register access and BIST while the clock is stopped

  task automatic test_armed_site();
    logic [31:0] value;
    logic [31:0] status;
    int reads;
    int n;
    power_up();
    load_job(0, 1);
    load_job(1, 1);
    load_job(2, 1);

    // lines rewritten while the site is armed are played at the next start
    run_and_check(4'h1, 4000);
    read_status(status);
    if (status[4])
      fail("site 0 stale flag still set after its start");
    load_job(3, 1);
    read_status(status);
    if (status[7:4] != 4'hF)
      fail($sformatf("stale flags 0x%0h after a load while the sites are armed, 0xF expected", status[7:4]));
    reg_write(site_reg(0, ROUND_TRIP), 17);
    reg_expect(site_reg(0, ROUND_TRIP), 17, "ROUND_TRIP written to an armed site");
    reg_write(site_reg(0, START_ADDR), word(record(0, 1)));
    reg_expect(site_reg(0, START_ADDR), word(record(0, 1)), "START_ADDR written to an armed site");
    reg_expect(site_reg(0, FAIL_COUNT), word(record(0, 0) + 5), "FAIL_COUNT of the last run, read while armed");
    start_runs(4'h1, 0);
    wait_runs(4'h1, 4000);
    wait_idle(4'h1, 60);
    check_run(0);
    read_status(status);
    if (status[4])
      fail("site 0 stale flag not cleared by its start");

    // a one-line patch written as the site finishes
    for (int j = 0; j <= param(0); j++) begin
      if (j < param(0)) begin
        reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * (4 + j)));
        load_line = word(JOB_TABLE + 4 * (4 + j));
        hold_second = 1;
        release_edge = 32'h7FFF_FFFF;
        load_job_here(4 + j, 0);
      end
      start_runs(4'h2, 1);
      wait_runs(4'h2, 2000);
      if (j < param(0)) begin
        release_edge = halt_edge[1] + param('h10 + j);
        wait_jobs(jobs_done + 1);
        hold_second = 0;
      end
      wait_idle(4'h2, 60);
      check_run(1);
    end

    // BIST of an armed site, then the pattern is fetched again
    run_and_check(4'h4, 2000);
    reg_write(TOP_BUS_READS, 0);
    reg_write(site_reg(2, SITE_BIST), 1);
    read_status(status);
    if (!status[2])
      fail("site 2 not busy during its BIST");
    reg_read(site_reg(2, SITE_STATUS), value);
    if (!value[6])
      fail($sformatf("site 2 STATUS 0x%03x: BIST_BUSY not set during its BIST", value));
    n = 0;
    while (!value[7] && n < 400) begin
      reg_read(site_reg(2, SITE_STATUS), value);
      n++;
    end
    if (!value[7] || value[8] || value[6])
      fail($sformatf("site 2 BIST: STATUS 0x%03x, BIST_DONE without BIST_FAIL expected", value));
    reg_expect(TOP_BUS_READS, 0, "pattern reads during a site BIST");
    run_and_check(4'h4, 2000);
    reg_read(TOP_BUS_READS, value);
    if (int'(value) < word(record(2, 1) + 12))
      fail($sformatf("site 2 replay after BIST made %0d pattern reads, it plays %0d lines", value, word(record(2, 1) + 12)));

    // the four ways of one set filled in turn, then the line in the last way rewritten while the site is armed
    load_job(14, 1);
    for (int r = 0; r < 4; r++)
      run_and_check(4'h8, 2000);
    load_job(15, 1);
    run_and_check(4'h8, 2000);
  endtask

  // ------------------------------------------------------------------
  // broadcast: four sites start together on one program

  task automatic test_broadcast();
    logic [31:0] single;
    logic [31:0] together;
    logic [31:0] merges;
    int lines;
    power_up();
    load_job(0, 1);
    reg_write(site_reg(0, FLUSH), 1);
    reg_write(TOP_BUS_READS, 0);
    run_and_check(4'h1, 3000);
    reg_read(TOP_BUS_READS, single);

    for (int k = 0; k < 4; k++)
      reg_write(site_reg(k, FLUSH), 1);
    reg_write(TOP_BUS_READS, 0);
    reg_write(TOP_BUS_MERGES, 0);
    run_and_check(4'hF, 3000);
    reg_read(TOP_BUS_READS, together);
    reg_read(TOP_BUS_MERGES, merges);
    lines = word(record(0, 1) + 12);
    $display("program lines %0d, reads with one site %0d, with four %0d, merges %0d", lines, single, together, merges);
    if (int'(together) < lines || int'(together) > lines + 6)
      fail($sformatf("four sites on one program made %0d pattern reads for %0d lines", together, lines));
    if (merges == 0)
      fail("four sites on one program merged no request");

    // Four flushed sites started on one edge request every line together: one read, three merges.
    if (int'(single) < lines || int'(single) > lines + LOOKAHEAD_LINES + 1)
      fail($sformatf("one site on a program of %0d lines made %0d pattern reads", lines, single));
    check_equal("pattern reads of four sites together against one site alone", together, single);
    check_equal("BUS_MERGES of four sites on one program, three per read", merges, 3 * together);
    for (int k = 1; k < 4; k++) begin
      if (cycle_offset[k] != cycle_offset[0])
        fail($sformatf("site %0d cycle count is %0d off site 0: the sites did not start on one edge",
                       k, cycle_offset[k] - cycle_offset[0]));
    end

    // Site 0 a few vectors ahead of site 1: a request that arrives while its line is on the bus merges.
    if (param(0) < 1)
      fail("broadcast case has no runs with site 0 ahead of site 1");
    load_job(1, 1);
    reg_write(site_reg(1, FLUSH), 1);
    reg_write(TOP_BUS_READS, 0);
    run_and_check(4'h2, 2000);
    reg_read(TOP_BUS_READS, single);
    for (int i = 0; i < param(0); i++) begin
      reg_write(site_reg(0, FLUSH), 1);
      reg_write(site_reg(1, FLUSH), 1);
      reg_write(TOP_BUS_READS, 0);
      run_and_check(4'h3, 2000);
      reg_read(TOP_BUS_READS, together);
      check_equal($sformatf("pattern reads with site 0 started %0d vectors ahead of site 1, against site 1 alone",
                            word(record(0, run_number[0])) - word(record(1, run_number[1]))), together, single);
    end
  endtask

  // ------------------------------------------------------------------
  // match_rewrite: the loader rewrites the line of a running match loop

  task automatic test_match_rewrite();
    power_up();
    load_job(0, 1);
    load_job(1, 1);
    start_runs(4'h7, 1);
    wait_until_polls(0, param(0), 4000);
    load_job(2, 0);
    wait_until_polls(1, param(1), 4000);
    load_job(3, 0);
    wait_until_polls(0, param(2), 4000);
    load_job(4, 0);
    wait_until_polls(1, param(3), 4000);
    load_job(5, 0);
    wait_runs(4'h7, 4000);
    wait_idle(4'h7, 60);
    check_runs(4'h7);

    // a loop that plays from way 1 while the loader writes other lines of its sets
    load_job(6, 1);
    start_runs(4'h1, 1);
    wait_until_played(0, param(4), 4000);
    load_job(7, 0);
    wait_runs(4'h1, 4000);
    wait_idle(4'h1, 60);
    check_run(0);

    // a straight run while the loader rewrites the lines behind it
    load_job(8, 1);
    start_runs(4'h4, 1);
    wait_until_played(2, param(5), 2000);
    load_job(9, 0);
    wait_runs(4'h4, 2000);
    wait_jobs(jobs_done + job_queue.size() + int'(job_active));
    wait_idle(4'h4, 60);
    check_run(2);

    // A loop top read on the edge where a fill into its set finds the pointer at its way, once for each way. The
    // victim must skip that way, or the loop stalls on its own top line.
    if (param(6) < 1)
      fail("match_rewrite case has no loop-top runs");
    load_job(10, 1);
    for (int i = 0; i < param(6); i++) begin
      reg_write(site_reg(2, FLUSH), 1);
      reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * (11 + i)));
      load_line = word(JOB_TABLE + 4 * (11 + i));
      start_runs(4'h4, 1);
      wait_until_played(2, param('h20 + i), 4000);
      load_job_here(11 + i, 0);
      wait_runs(4'h4, 4000);
      wait_jobs(jobs_done + job_queue.size() + int'(job_active));
      wait_idle(4'h4, 60);
      check_run(2);
    end

    // a line ahead of the walk rewritten during the first pass of a long loop
    load_job(15, 1);
    start_runs(4'h8, 1);
    wait_until_played(3, param(7), 2000);
    load_job(16, 0);
    wait_runs(4'h8, 4000);
    wait_jobs(jobs_done + job_queue.size() + int'(job_active));
    wait_idle(4'h8, 60);
    check_run(3);
  endtask

  // ------------------------------------------------------------------
  // fill_race: a line is rewritten while the site is filling it

  // The trial's line waits in the loader with its last beat held until site 0 plays the trigger address.
  task automatic prepare_trial(int j);
    reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * (1 + j)));
    load_line = word(JOB_TABLE + 4 * (1 + j));
    hold_second = 1;
    release_edge = 32'h7FFF_FFFF;
    trigger_site = 0;
    trigger_address = param('h10 + j);
    trigger_armed = 1;
    watched_line = word(JOB_TABLE + 4 * (1 + j));
    watched_first_edge = -1;
    load_job_here(1 + j, 0);
  endtask

  task automatic test_fill_race();
    power_up();
    load_job(0, 1);
    prepare_trial(0);
    grace_before_start = 0;
    start_runs(4'h1, 1);
    start_runs(4'h2, 1);
    for (int j = 0; j < param(0); j++) begin
      int taken;
      wait_jobs(jobs_done + job_queue.size() + int'(job_active));
      taken = line_done_edge;
      if (trigger_armed)
        fail($sformatf("trial %0d: site 0 never played address %0d", j, trigger_address));
      hold_second = 0;
      while (watched_first_edge < 0)
        @(negedge clk_vec);
      $display("trial %0d: line %0d taken at cycle %0d, first played %0d cycles later, %s",
               j, watched_line, taken, watched_first_edge - taken, watched_first_old ? "old" : "new");
      if (j + 1 < param(0))
        prepare_trial(j + 1);
    end
    wait_runs(4'h3, 8000);
    wait_idle(4'h3, 60);
    check_runs(4'h3);

    // Rewrites that meet a fill as it would start, one cycle later in each trial
    if (param(1) < 1)
      fail("fill_race case has no late trials");
    load_job(1 + param(0), 1);
    for (int j = 0; j < param(1); j++) begin
      reg_write(site_reg(0, FLUSH), 1);
      reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * (2 + param(0) + j)));
      load_line = word(JOB_TABLE + 4 * (2 + param(0) + j));
      hold_second = 1;
      release_edge = 32'h7FFF_FFFF;
      trigger_site = 0;
      trigger_address = param('h40 + j);
      trigger_armed = 1;
      load_job_here(2 + param(0) + j, 0);
      start_runs(4'h1, 1);
      wait_runs(4'h1, 2000);
      if (trigger_armed) begin
        fail($sformatf("late trial %0d: site 0 never played address %0d", j, trigger_address));
        trigger_armed = 0;
        release_edge = edge_count;
      end
      wait_jobs(jobs_done + job_queue.size() + int'(job_active));
      hold_second = 0;
      wait_idle(4'h1, 60);
    end
  endtask

  // ------------------------------------------------------------------
  // power_glitch: a sub-cycle low pulse on vdd_site_good during traffic

  task automatic test_power_glitch();
    logic [31:0] status;
    logic [31:0] value;
    power_up();
    load_job(0, 1);
    start_runs(4'hF, 1);
    wait_until_played(0, param(0), 4000);

    @(posedge clk_vec);
    #2.0;
    vdd_site_good = 0;
    abort_runs(4'hF);
    #3.0;
    vdd_site_good = 1;

    wait_cycles(100);
    read_status(status);
    if (!status[POWER_LOSS] || !status[IN_STANDBY] || !status[SITE_POWER_GOOD] || status[3:0] != 0)
      fail($sformatf("after the glitch STATUS is 0x%08x: POWER_LOSS, IN_STANDBY and SITE_POWER_GOOD set, no site busy expected", status));
    reg_read(site_reg(0, START_ADDR), value);
    check_equal("site 0 START_ADDR read in standby", value, REFUSED_VALUE);
    read_status(status);
    if (!status[SITE_REFUSED])
      fail("SITE_REFUSED not set by an access to a site in standby");
    wait_cycles(200);
    reg_write(TOP_CLEAR, 32'h0000_8200);
    wait_top_status(IN_STANDBY, 0, 20, "power-up after POWER_LOSS cleared");
    read_status(status);
    if (status[POWER_LOSS] || status[SITE_REFUSED])
      fail($sformatf("STATUS 0x%08x after CLEAR", status));
    check_reset_values(0);
    run_and_check(4'hF, 6000);

    // vdd_site_good falls at each point of a site register read
    power_loss_read_phase();
  endtask

  // ------------------------------------------------------------------
  // standby: entry and power-up, standby requested during a run

  task automatic test_standby();
    logic [31:0] status;
    logic [31:0] value;
    power_up();
    load_job(0, 1);
    load_job(1, 1);
    run_and_check(4'hF, 2000);

    enter_standby();
    read_status(status);
    if (status[3:0] != 0 || status[POWER_LOSS] || !status[SITE_POWER_GOOD])
      fail($sformatf("in standby STATUS is 0x%08x", status));
    reg_write(TOP_CONTROL, 0);
    wait_top_status(IN_STANDBY, 0, 20, "power-up");
    check_reset_values(0);
    run_and_check(4'hF, 2000);

    // standby requested while the sites run
    start_runs(4'hF, 1);
    wait_until_played(0, 200, 4000);
    reg_write(TOP_CONTROL, 32'h0000_0100);
    abort_runs(4'hF);
    wait_top_status(IN_STANDBY, 1, 20, "standby during a run");
    read_status(status);
    if (status[3:0] != 0 || status[POWER_LOSS])
      fail($sformatf("standby during a run: STATUS 0x%08x", status));
    reg_read(site_reg(1, START_ADDR), value);
    check_equal("site 1 START_ADDR read in standby", value, REFUSED_VALUE);
    read_status(status);
    if (!status[SITE_REFUSED])
      fail("SITE_REFUSED not set by an access in standby");
    reg_write(TOP_CLEAR, 32'h0000_8000);
    read_status(status);
    if (status[SITE_REFUSED])
      fail("SITE_REFUSED not cleared");
    reg_write(TOP_CONTROL, 32'h0000_010F);
    wait_cycles(300);
    load_job(2, 1);
    read_status(status);
    if (status[7:4] != 4'hF)
      fail($sformatf("stale flags 0x%0h after a load in standby", status[7:4]));

    // the board switches the site supply off and on again
    vdd_site_good = 0;
    wait_cycles(300);
    read_status(status);
    if (status[SITE_POWER_GOOD] || !status[POWER_LOSS])
      fail($sformatf("supply off: STATUS 0x%08x, SITE_POWER_GOOD low and POWER_LOSS set expected", status));
    vdd_site_good = 1;
    wait_cycles(100);
    reg_write(TOP_CONTROL, 0);
    wait_cycles(100);
    read_status(status);
    if (!status[IN_STANDBY] || !status[SITE_POWER_GOOD])
      fail($sformatf("STANDBY cleared with POWER_LOSS set: STATUS 0x%08x, still in standby expected", status));
    reg_write(TOP_CLEAR, 32'h0000_0200);
    wait_top_status(IN_STANDBY, 0, 20, "power-up after the supply returned");
    check_reset_values(0);
    read_status(status);
    if (status[7:4] != 4'hF)
      fail($sformatf("stale flags 0x%0h after power-up, still set until start expected", status[7:4]));
    run_and_check(4'hF, 2000);
    read_status(status);
    if (status[7:4] != 0)
      fail($sformatf("stale flags 0x%0h after the sites started", status[7:4]));
  endtask

  // ------------------------------------------------------------------
  // bist: the top's eight macros and each site's two

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    int n;
    int begun;
    int ended;
    int site_begun [4];
    int site_ended [4];
    power_up();
    load_job(0, 1);
    run_and_check(4'hF, 2000);

    begun = edge_count;
    reg_write(TOP_CONTROL, 32'h0001_0000);
    for (int k = 0; k < 4; k++) begin
      site_begun[k] = edge_count;
      site_ended[k] = -1;
      reg_write(site_reg(k, SITE_BIST), 1);
    end
    read_status(status);
    if (!status[BIST_BUSY] || status[3:0] != 4'hF)
      fail($sformatf("BIST started: STATUS 0x%08x, BIST_BUSY and all sites busy expected", status));
    for (int k = 0; k < 4; k++) begin
      reg_read(site_reg(k, SITE_STATUS), value);
      if (!value[6])
        fail($sformatf("site %0d STATUS 0x%03x: BIST_BUSY expected", k, value));
    end
    // A pass is timed from the edge before its start was written to the first status read that shows it over.
    n = 0;
    ended = -1;
    while (!(status[BIST_DONE] && status[3:0] == 0) && n < 600) begin
      read_status(status);
      if (status[BIST_DONE] && ended < 0)
        ended = edge_count;
      for (int k = 0; k < 4; k++) begin
        if (!status[k] && site_ended[k] < 0)
          site_ended[k] = edge_count;
      end
      n++;
    end
    $display("BIST finished within %0d cycles", edge_count - begun);
    if (ended - begun < BIST_CYCLES)
      fail($sformatf("top BIST over %0d cycles after its start, a pass takes %0d", ended - begun, BIST_CYCLES));
    for (int k = 0; k < 4; k++) begin
      $display("site %0d BIST over within %0d cycles", k, site_ended[k] - site_begun[k]);
      if (site_ended[k] - site_begun[k] < BIST_CYCLES)
        fail($sformatf("site %0d BIST over %0d cycles after its start, a pass takes %0d",
                       k, site_ended[k] - site_begun[k], BIST_CYCLES));
    end
    if (!status[BIST_DONE] || status[BIST_FAIL] || status[BIST_BUSY] || status[3:0] != 0)
      fail($sformatf("top BIST: STATUS 0x%08x, BIST_DONE without BIST_FAIL and no site busy expected", status));
    for (int k = 0; k < 4; k++) begin
      reg_read(site_reg(k, SITE_STATUS), value);
      if (!value[7] || value[8] || value[6])
        fail($sformatf("site %0d BIST: STATUS 0x%03x, BIST_DONE without BIST_FAIL expected", k, value));
    end

    load_job(1, 1);
    run_and_check(4'hF, 2000);
  endtask

  // ------------------------------------------------------------------
  // register_port: back-to-back, refused and unlisted accesses

  // A one-line rewrite waits in the loader with its last beat held until site k plays the trigger address, so that
  // its invalidate reaches the site at a chosen point of the site's next run.
  task automatic run_with_rewrite(int j, int k, int address, logic [3:0] mask);
    reg_write(TOP_LOAD_LINE, word(JOB_TABLE + 4 * j));
    load_line = word(JOB_TABLE + 4 * j);
    hold_second = 1;
    release_edge = 32'h7FFF_FFFF;
    trigger_site = k;
    trigger_address = address;
    trigger_armed = 1;
    load_job_here(j, 0);
    grace_before_start = 0;
    run_and_check(mask, 2000);
    if (trigger_armed)
      fail($sformatf("site %0d never played address %0d", k, trigger_address));
    trigger_armed = 0;
    hold_second = 0;
    wait_jobs(jobs_done + job_queue.size() + int'(job_active));
    grace_before_start = 1;
  endtask

  task automatic test_register_port();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unlisted [10];
    power_up();
    reg_expect(TOP_ID, ID_VALUE, "ID");
    reg_write(TOP_ID, 0);
    reg_expect(TOP_ID, ID_VALUE, "ID after a write");

    reg_fast = 1;
    for (int i = 0; i < 16; i++) begin
      reg_write(site_reg(i % 4, START_ADDR), 32'(i * 251 + 17));
      reg_write(site_reg(i % 4, ROUND_TRIP), 32'(2 + (i * 7) % 30));
      reg_write(TOP_LOAD_LINE, 32'(i * 61));
      reg_expect(site_reg(i % 4, START_ADDR), 32'((i * 251 + 17) & 'hFFF), "START_ADDR back-to-back");
      reg_expect(site_reg(i % 4, ROUND_TRIP), 32'(2 + (i * 7) % 30), "ROUND_TRIP back-to-back");
      reg_expect(TOP_LOAD_LINE, 32'((i * 61) & 'h3FF), "LOAD_LINE back-to-back");
    end
    reg_fast = 0;

    reg_write(TOP_LOAD_LINE, 32'hFFFF_FFFF);
    reg_expect(TOP_LOAD_LINE, 32'h3FF, "LOAD_LINE width");
    reg_write(site_reg(1, START_ADDR), 32'hFFFF_FFFF);
    reg_expect(site_reg(1, START_ADDR), 32'hFFF, "START_ADDR width");
    reg_write(site_reg(2, ROUND_TRIP), 32'hFFFF_FFE2);
    reg_expect(site_reg(2, ROUND_TRIP), 32'h2, "ROUND_TRIP width");
    reg_write(site_reg(3, ROUND_TRIP), 31);
    reg_expect(site_reg(3, ROUND_TRIP), 31, "ROUND_TRIP of 31");
    reg_write(site_reg(3, ROUND_TRIP), 0);
    reg_expect(site_reg(3, ROUND_TRIP), 2, "ROUND_TRIP written with 0");
    reg_write(site_reg(1, ROUND_TRIP), 1);
    reg_expect(site_reg(1, ROUND_TRIP), 2, "ROUND_TRIP written with 1");
    reg_write(TOP_BUS_READS, 32'h1234);
    reg_expect(TOP_BUS_READS, 0, "BUS_READS after a write");
    reg_write(TOP_BUS_MERGES, 32'h5678);
    reg_expect(TOP_BUS_MERGES, 0, "BUS_MERGES after a write");
    reg_expect(TOP_CONTROL, 0, "CONTROL");

    reg_write(TOP_LOAD_LINE, 32'h155);
    reg_write(site_reg(0, START_ADDR), 32'h123);
    unlisted = '{12'h007, 12'h080, 12'h0FF, 12'h500, 12'h6AB, 12'hFFF, 12'h10B, 12'h128, 12'h2FF, 12'h40F};
    for (int i = 0; i < 10; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, "unlisted address");
    end
    reg_expect(TOP_LOAD_LINE, 32'h155, "LOAD_LINE after writes to unlisted addresses");
    reg_expect(site_reg(0, START_ADDR), 32'h123, "site 0 START_ADDR after writes to unlisted addresses");

    // sites in standby are refused
    enter_standby();
    reg_expect(TOP_CONTROL, 32'h100, "CONTROL in standby");
    for (int k = 0; k < 4; k++) begin
      reg_write(site_reg(k, START_ADDR), 32'h42);
      reg_expect(site_reg(k, START_ADDR), REFUSED_VALUE, $sformatf("site %0d read in standby", k));
    end
    read_status(status);
    if (!status[SITE_REFUSED])
      fail("SITE_REFUSED not set");
    reg_write(TOP_CLEAR, 32'h0000_8000);
    read_status(status);
    if (status[SITE_REFUSED])
      fail("SITE_REFUSED not cleared");
    power_up();

    // a push onto a full loop stack, and reserved opcodes
    load_job(0, 1);
    load_job(1, 1);
    run_and_check(4'hC, 2000);

    // fails around a SETC and right after a LOOP are counted and logged
    load_job(2, 1);
    run_and_check(4'h4, 2000);

    // four nested loops whose outer loop returns from the last stack entry
    load_job(3, 1);
    run_and_check(4'h3, 2000);

    // a fifth loop decoded on the edge where the fourth ends, one vector earlier, and a MATCH on that edge
    load_job(4, 1);
    run_and_check(4'h2, 2000);
    run_and_check(4'h2, 2000);
    run_and_check(4'h4, 2000);

    // the same edge with the end address missing
    run_with_rewrite(5, 1, param(0), 4'h2);

    // a halt on the last pass of a loop, with line 640 pinned and a fill into its set still on its way
    load_job(6, 1);
    reg_write(site_reg(0, FLUSH), 1);
    for (int i = 0; i < 6; i++)
      run_and_check(4'h1, 2000);
    reg_expect(site_reg(0, REFILL_MAX), 0, "site 0 REFILL_MAX of the loop played again from the cache");

    // the fourth level on a pass that is not its last, then the vector between the LOOP and the end missing
    load_job(7, 1);
    run_and_check(4'h2, 2000);
    run_and_check(4'h2, 2000);
    run_with_rewrite(8, 1, param(1), 4'h2);

    // a MATCH at the same edge with the end missing
    run_and_check(4'h4, 2000);
    run_with_rewrite(9, 2, param(2), 4'h4);

    // a fifth LOOP one vector before the fourth level's end, with the end missing
    load_job(10, 1);
    run_and_check(4'h2, 2000);
    run_with_rewrite(11, 1, param(3), 4'h2);
  endtask

  // ------------------------------------------------------------------
  // credits: round trip 2, halts right after a line entry, sites a few cycles apart

  task automatic test_credits();
    logic [31:0] reads;
    logic [31:0] merges;
    int lines;
    power_up();
    load_job(0, 1);
    start_runs(4'hC, 1);
    load_bubble_pct = 40;
    load_job(param(1), 0);
    grace_before_start = 0;
    for (int j = 0; j < param(0); j++) begin
      int k;
      k = j % 2;
      if (j >= 2) begin
        wait_runs(4'(1 << k), 1000);
        wait_idle(4'(1 << k), 30);
        check_run(k);
      end
      reg_write(site_reg(k, START_ADDR), word(record(k, next_run[k])));
      start_runs(4'(1 << k), 0);
    end
    wait_runs(4'h3, 1000);
    wait_idle(4'h3, 30);
    check_runs(4'h3);
    wait_runs(4'hC, 4000);
    wait_idle(4'hC, 30);
    check_runs(4'hC);
    wait_jobs(jobs_done + job_queue.size() + int'(job_active));
    load_bubble_pct = 0;
    grace_before_start = 1;

    run_and_check(4'hF, 2000);

    // the last runs start together on one program: every read merges the other three requests
    reg_write(TOP_BUS_READS, 0);
    reg_write(TOP_BUS_MERGES, 0);
    run_and_check(4'hF, 2000);
    reg_read(TOP_BUS_READS, reads);
    reg_read(TOP_BUS_MERGES, merges);
    lines = word(record(0, run_number[0]) + 12);
    if (int'(reads) < lines || int'(reads) > lines + LOOKAHEAD_LINES + 1)
      fail($sformatf("four sites on a program of %0d lines made %0d pattern reads", lines, reads));
    check_equal("BUS_MERGES of four sites started together, three per read", merges, 3 * reads);
  endtask

  // ------------------------------------------------------------------
  // late_returns: round trip 20, two match loops close together; refill latency; stale compare entries

  task automatic test_late_returns();
    logic [31:0] value;
    power_up();
    load_job(0, 1);
    load_job(1, 1);
    load_job(2, 1);
    reg_write(site_reg(2, FLUSH), 1);
    run_and_check(4'h4, 2000);
    reg_read(site_reg(2, REFILL_MAX), value);
    $display("FIGURE refill_max_cycles %0d", value);
    if (value < 1 || value > 8)
      fail($sformatf("REFILL_MAX is %0d cycles for a site alone, at most 8 expected", value));
    check_equal("site 2 REFILL_MAX, alone from a flushed cache", value, REFILL_ALONE);
    run_and_check(4'hB, 3000);

    // cold sites alone
    for (int k = 0; k < 4; k += 3) begin
      reg_write(site_reg(k, FLUSH), 1);
      run_and_check(4'(1 << k), 2000);
      reg_expect(site_reg(k, REFILL_MAX), REFILL_ALONE, $sformatf("site %0d REFILL_MAX, alone from a flushed cache", k));
    end

    // Four cold sites start on one edge, each on its own line. The arbiter serves one demand a cycle, so the
    // refills take six to nine edges, one length per site.
    load_job(3, 1);
    for (int k = 0; k < 4; k++)
      reg_write(site_reg(k, FLUSH), 1);
    run_and_check(4'hF, 2000);
    check_refill_spread();

    // match loops answered at the first poll
    run_and_check(4'h2, 2000);

    // set 0 of site 0 filled in turn, then a fill into way 0 of other sets before set 0 is filled again
    load_job(4, 1);
    reg_write(site_reg(0, FLUSH), 1);
    for (int i = 0; i < 6; i++)
      run_and_check(4'h1, 2000);
    run_and_check(4'h1, 2000);
    reg_expect(site_reg(0, REFILL_MAX), 0, "site 0 REFILL_MAX of line 864, kept in way 1");
    run_and_check(4'h1, 2000);
    reg_expect(site_reg(0, REFILL_MAX), REFILL_ALONE, "site 0 REFILL_MAX of line 832, replaced by line 960");

    // the same four cold starts, and a second, shorter demand refill of the site that waited longest
    load_job(5, 1);
    for (int k = 0; k < 4; k++)
      reg_write(site_reg(k, FLUSH), 1);
    run_with_rewrite(6, param(0), param(1), 4'hF);
    check_refill_spread();
    if (stalls[param(0)] < REFILL_ALONE)
      fail($sformatf("site %0d stalled %0d cycles: the rewrite of its loop top line cost no demand refill",
                     param(0), stalls[param(0)]));

    // Stale compare entries. Each start must leave no entry of the previous run to compare. With every fail pin
    // high outside due responses and a round trip of 31, such an entry adds a fail to FAIL_COUNT and the log.
    idle_fails_high = 1;
    load_job(7, 1);
    for (int i = 0; i < 3; i++)
      run_and_check(4'hF, 2000);
    idle_fails_high = 0;
  endtask

  task automatic check_refill_spread();
    logic [31:0] value;
    logic [3:0] waits;
    waits = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(site_reg(k, REFILL_MAX), value);
      if (int'(value) < REFILL_ALONE || int'(value) > REFILL_ALONE + 3 || waits[int'(value) - REFILL_ALONE])
        fail($sformatf("site %0d REFILL_MAX %0d with four demands on one edge, one each of %0d to %0d expected",
                       k, value, REFILL_ALONE, REFILL_ALONE + 3));
      else
        waits[int'(value) - REFILL_ALONE] = 1;
    end
  endtask

  // ------------------------------------------------------------------
  // resets, last phase: rst_vec_n asserted at each point of a held register access

  // Until the clk_vec logic is out of reset, two edges after the pin rises, no acknowledge may rise.
  bit vec_reset_watch;
  realtime vec_reset_over;

  always @(posedge reg_ack) begin
    if (vec_reset_watch && (rst_vec_n !== 1'b1 || $realtime < vec_reset_over))
      fail($sformatf("reg_ack rose %s for the access to register 0x%03x",
                     rst_vec_n !== 1'b1 ? "while rst_vec_n is low" :
                     $sformatf("%0.1f ns after the rst_vec_n release, before the reset is over",
                               $realtime - (vec_reset_over - 2.0 * period_ns)), reg_addr));
  end

  task automatic reset_trial(bit we, logic [11:0] address, logic [31:0] value, realtime offset, int cycles,
                             output bit acked_before, output logic [31:0] result);
    bit ok;
    acked_before = 0;
    result = 0;
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_raise(we, address, value);
    fork
      begin
        #(offset);
        acked_before = reg_ack === 1'b1;
        rst_vec_n = 0;
        vec_reset_over = 1.0e12;
        repeat (cycles) @(posedge clk_vec);
        #3.0;
        rst_vec_n = 1;
        vec_reset_over = $realtime + 2.0 * period_ns;
        release_check = 2;
      end
      begin
        @(posedge clk_reg);
        #(REG_SKEW);
        reg_wait_ack(1, REG_LIMIT, ok);
        if (!ok)
          fail($sformatf("%s of register 0x%03x across rst_vec_n: no reg_ack", we ? "write" : "read", address));
        result = reg_rdata;
        reg_req = 0;
        @(posedge clk_reg);
        #(REG_SKEW);
        reg_wait_ack(0, REG_LIMIT, ok);
      end
    join
  endtask

  task automatic reset_access_phase();
    logic [31:0] value;
    logic [31:0] expected;
    bit acked_before;
    int trials;
    int after_ack;
    realtime offset;
    int cycles;
    power_up();
    vec_reset_watch = 1;
    trials = 0;
    after_ack = 0;

    // No site is started here, so every stale flag reads 1 and no site is busy in any STATUS read.
    for (int i = 0; i < 70; i++) begin
      offset = 2.9 * i;
      for (int kind = 0; kind < 3; kind++) begin
        cycles = 2 + (3 * i + kind) % 11;
        if (kind == 0) begin
          reset_trial(1, TOP_LOAD_LINE, param(1), offset, cycles, acked_before, value);

          // A reset after the acknowledge does not repeat the write, and LOAD_LINE returns to 0.
          expected = acked_before ? 0 : param(1);
          reg_expect(TOP_LOAD_LINE, expected,
                     $sformatf("LOAD_LINE written with rst_vec_n %0.1f ns into the access for %0d cycles, %s its acknowledge",
                               offset, cycles, acked_before ? "after" : "before"));
        end else if (kind == 1) begin
          reset_trial(0, TOP_STATUS, 0, offset, cycles, acked_before, value);
          if (value[7:0] !== 8'hF0)
            fail($sformatf("STATUS read with rst_vec_n %0.1f ns into the access for %0d cycles: 0x%08x, stale flags set and no site busy expected",
                           offset, cycles, value));
        end else begin
          reset_trial(0, TOP_ID, 0, offset, cycles, acked_before, value);
          check_equal($sformatf("ID read with rst_vec_n %0.1f ns into the access for %0d cycles", offset, cycles),
                      value, ID_VALUE);
        end
        trials++;
        if (acked_before)
          after_ack++;
      end
    end
    vec_reset_watch = 0;
    $display("resets: %0d trials of rst_vec_n in a held access, %0d with the reset after the acknowledge", trials, after_ack);
    power_up();
  endtask

  // ------------------------------------------------------------------
  // power_glitch, last phase: vdd_site_good falls at each point of a site register read

  task automatic power_loss_read_phase();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] address;
    int returned;
    int refused;
    realtime offset;
    bit ok;
    address = site_reg(param(1), ROUND_TRIP);
    returned = 0;
    refused = 0;
    power_up();
    reg_write(address, param(2));

    for (int i = 0; i < 75; i++) begin
      offset = 30.0 + 3.3 * i;
      @(posedge clk_reg);
      #(REG_SKEW);
      reg_raise(0, address, 0);
      fork
        begin
          #(offset);
          vdd_site_good = 0;
        end
        begin
          @(posedge clk_reg);
          #(REG_SKEW);
          reg_wait_ack(1, REG_LIMIT, ok);
          if (!ok)
            fail($sformatf("site %0d ROUND_TRIP read with the supply lost %0.1f ns in: no reg_ack", param(1), offset));
          value = reg_rdata;
          reg_req = 0;
          @(posedge clk_reg);
          #(REG_SKEW);
          reg_wait_ack(0, REG_LIMIT, ok);
        end
      join
      wait_cycles(10);
      vdd_site_good = 1;
      wait_cycles(10);

      read_status(status);
      if (value === param(2) && !status[SITE_REFUSED]) begin
        returned++;
      end else if (value === REFUSED_VALUE && status[SITE_REFUSED]) begin
        refused++;
      end else begin
        fail($sformatf("site %0d ROUND_TRIP read with the supply lost %0.1f ns in: 0x%08x and SITE_REFUSED %0d, %0d or 0x%08x with SITE_REFUSED expected",
                       param(1), offset, value, status[SITE_REFUSED], param(2), REFUSED_VALUE));
      end
      if (!status[POWER_LOSS])
        fail($sformatf("POWER_LOSS not set by the supply lost %0.1f ns into a read", offset));

      // power-up after the loss
      power_up();
      reg_write(address, param(2));
    end
    $display("power_glitch: %0d reads with the supply lost returned the value, %0d refused", returned, refused);
  endtask

  // ------------------------------------------------------------------

  initial begin
    int watchdog_us;
    errors = 0;
    flow_done = 0;
    edge_count = 0;
    accesses = 0;
    vectors_checked = 0;
    exits_checked = 0;
    log_entries_checked = 0;
    runs_checked = 0;
    monitor_on = 0;
    reg_monitor_on = 0;
    reg_fast = 0;
    grace_before_start = 1;
    idle_fails_high = 0;
    noise = 32'h2545_F491;
    ack_before = 0;
    req_before = 0;
    reg_reset_seen = 0;
    release_check = 0;
    vec_reset_watch = 0;
    vec_reset_over = 0;
    for (int i = 0; i < 1024; i++) begin
      line_now[i] = 0;
      line_before[i] = 0;
      line_older[i] = 0;
      before_until[i] = 0;
      older_until[i] = 0;
      for (int k = 0; k < 4; k++)
        played_new[k][i] = 0;
    end
    last_load_edge = -GRACE;
    job_active = 0;
    job_number = 0;
    job_line = 0;
    job_beats = 0;
    jobs_done = 0;
    load_line = 0;
    load_bubble_pct = 0;
    hold_second = 0;
    release_edge = 0;
    line_done_edge = 0;
    ready_before = 0;
    ready_low_count = 0;
    trigger_armed = 0;
    trigger_site = 0;
    trigger_address = 0;
    watched_line = -1;
    watched_first_edge = 0;
    watched_first_old = 0;
    for (int k = 0; k < 4; k++) begin
      run_active[k] = 0;
      run_done[k] = 0;
      run_lost[k] = 0;
      run_number[k] = 0;
      next_run[k] = 0;
      played[k] = 0;
      stalls[k] = 0;
      round_trip[k] = 2;
      nostall_from[k] = -1;
      first_edge[k] = -1;
      halt_edge[k] = -1;
      injection_count[k] = 0;
      injection_next[k] = 0;
      poll_total[k] = 0;
      setups[k] = 0;
      cycle_offset[k] = 0;
      fail_drive[k] = 0;
      for (int s = 0; s < 64; s++) begin
        return_set[k][s] = 0;
        return_value[k][s] = 0;
      end
    end

    rst_vec_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    vdd_site_good = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    load_valid = 0;
    load_data = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh({"tests/cases/", test, ".data.hex"}, data);
    $readmemh({"tests/cases/", test, ".image.hex"}, image);
    if (data[0] !== 32'hD0C5_0001) begin
      $display("BENCH FAIL: no case data for test %s", test);
      $finish;
    end
    if (!(test inside {"workload", "resets", "armed_site", "broadcast", "match_rewrite", "fill_race",
                       "power_glitch", "standby", "bist", "register_port", "credits", "late_returns"})) begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    watchdog_us = test inside {"workload", "resets", "power_glitch", "late_returns"} ? 400 : 300;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog, test %s still running after %0d us", test, watchdog_us);
        $finish;
      end
    join_none

    // judge nothing before both resets have acted
    #95.0;
    monitor_on = 1;
    reg_monitor_on = 1;
    #6.3;
    rst_reg_n = 1;
    #22.4;
    rst_vec_n = 1;
    release_check = 2;
    repeat (4) @(posedge clk_reg);

    -> flow_start;
    wait (flow_done);

    wait_cycles(40);
    for (int k = 0; k < 4; k++) begin
      if (run_active[k])
        fail($sformatf("site %0d run %0d left unfinished", k, run_number[k]));
    end
    $display("test %s: %0d cycles, %0d register accesses, %0d vectors, %0d runs, %0d match exits and %0d fail log entries checked",
             test, edge_count, accesses, vectors_checked, runs_checked, exits_checked, log_entries_checked);
    wait (fail_what.size() == 0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Each flow is its own process, so each compiles as a function of moderate size.
  event flow_start;
  bit flow_done;

  initial begin
    @(flow_start);
    if (test == "workload") begin
      test_workload();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "resets") begin
      test_resets();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "armed_site") begin
      test_armed_site();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "broadcast") begin
      test_broadcast();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "match_rewrite") begin
      test_match_rewrite();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "fill_race") begin
      test_fill_race();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "power_glitch") begin
      test_power_glitch();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "standby") begin
      test_standby();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "bist") begin
      test_bist();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "register_port") begin
      test_register_port();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "credits") begin
      test_credits();
      flow_done = 1;
    end
  end

  initial begin
    @(flow_start);
    if (test == "late_returns") begin
      test_late_returns();
      flow_done = 1;
    end
  end

endmodule
