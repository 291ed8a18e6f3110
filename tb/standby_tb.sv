`timescale 1ns/1ps

// Standby bench of the top and site netlists: site supply off under top traffic, then power-up and a full-rate run
module standby_tb;

  localparam real VEC_PERIOD = 8.574;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_SKEW = 4.0;
  localparam int REG_LIMIT = 64;
  localparam int MAX_ERRORS = 20;
  localparam int PROGRAM_LINES = 64;
  localparam int PAD_LINES = 8;
  localparam int REWRITTEN_LINES = 16;
  // A run may stall only until four lookahead lines of four vectors have been played.
  localparam int LOOKAHEAD_VECTORS = 16;
  localparam int OFF_CYCLES = 400;
  localparam int RUN_LIMIT = 2000;

  // top registers
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_CONTROL = 12'h001;
  localparam logic [11:0] TOP_STATUS = 12'h002;
  localparam logic [11:0] TOP_CLEAR = 12'h003;
  localparam logic [11:0] TOP_LOAD_LINE = 12'h004;
  localparam logic [11:0] TOP_BUS_READS = 12'h005;
  localparam logic [11:0] TOP_BUS_MERGES = 12'h006;

  // site registers
  localparam logic [7:0] START_ADDR = 8'h01;
  localparam logic [7:0] ROUND_TRIP = 8'h02;
  localparam logic [7:0] SITE_STATUS = 8'h03;
  localparam logic [7:0] VECTOR_COUNT = 8'h05;
  localparam logic [7:0] STALL_COUNT = 8'h07;

  // top STATUS bits
  localparam int IN_STANDBY = 8;
  localparam int POWER_LOSS = 9;
  localparam int SITE_POWER_GOOD = 10;
  localparam int SITE_REFUSED = 15;

  // Supply of the sites as switched on the board, read by the site model
  logic vdd_site;

  logic clk_vec;
  logic clk_reg;
  logic rst_vec_n;
  logic rst_reg_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic vdd_site_good;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic load_valid;
  logic [127:0] load_data;
  logic load_ready;
  logic [47:0] site0_code;
  logic [47:0] site1_code;
  logic [47:0] site2_code;
  logic [47:0] site3_code;
  logic site0_code_valid;
  logic site1_code_valid;
  logic site2_code_valid;
  logic site3_code_valid;

  donghae_seq dut (
    .clk_vec          (clk_vec),
    .clk_reg          (clk_reg),
    .rst_vec_n        (rst_vec_n),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .vdd_site_good    (vdd_site_good),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_ready       (load_ready),
    .site0_code       (site0_code),
    .site0_code_valid (site0_code_valid),
    .site0_fail       (24'd0),
    .site1_code       (site1_code),
    .site1_code_valid (site1_code_valid),
    .site1_fail       (24'd0),
    .site2_code       (site2_code),
    .site2_code_valid (site2_code_valid),
    .site2_fail       (24'd0),
    .site3_code       (site3_code),
    .site3_code_valid (site3_code_valid),
    .site3_fail       (24'd0)
  );

  // Every register output of the top netlist, listed by the run script
  `include "standby_top_registers.svh"

  // reporting
  int errors;
  int cycle;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", what, cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic step(input string what);
    $display("STEP %s (cycle %0d)", what, cycle);
  endtask

  // clocks
  initial begin
    clk_vec = 0;
    forever #(VEC_PERIOD / 2.0) clk_vec = ~clk_vec;
  end

  // The register clock starts at an odd phase and drifts against clk_vec.
  initial begin
    clk_reg = 0;
    #7.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_vec)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // program: straight vectors that carry their own address, a HALT at the end
  //
  // Pin n < 12 drives address bit n and pin n + 12 the same bit of a pattern that depends on the line's
  // version, so a vector of an old version is told from the new one. No pin is compared.

  int line_version [1024];

  function automatic logic [63:0] vector_of(input int address, input int version, input int halt_address);
    logic [11:0] bits;
    logic [11:0] pattern;
    logic [47:0] code;
    logic [15:0] field;
    bits = address[11:0];
    pattern = bits ^ (version == 0 ? 12'h000 : 12'hA5A);
    for (int n = 0; n < 12; n++) begin
      code[2 * n] = bits[n];
      code[2 * n + 1] = 1'b0;
      code[2 * n + 24] = pattern[n];
      code[2 * n + 25] = 1'b0;
    end
    field = address == halt_address ? 16'h4000 : 16'h0000;
    return {field, code};
  endfunction

  // Sites 0 and 1 play programs from lines 0 and 128 of bank 0, sites 2 and 3 the same lines of bank 1, so
  // that the sites diverge and both banks are read. A program halts on the last vector of its PROGRAM_LINES
  // lines.
  function automatic int program_of(input int k);
    return 128 * (k % 2) + 512 * (k / 2);
  endfunction

  function automatic int halt_of(input int line);
    return 4 * (line / 128 * 128 + PROGRAM_LINES) - 1;
  endfunction

  function automatic logic [255:0] line_of(input int line, input int version);
    logic [255:0] value;
    for (int v = 0; v < 4; v++)
      value[64 * v +: 64] = vector_of(4 * line + v, version, halt_of(line));
    return value;
  endfunction

  function automatic int address_of(input logic [47:0] code);
    int address;
    address = 0;
    for (int n = 0; n < 12; n++)
      address |= int'(code[2 * n]) << n;
    return address;
  endfunction

  // ------------------------------------------------------------------
  // register port host

  task automatic reg_access(input bit we, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int n;
    @(posedge clk_reg);
    #(REG_SKEW);
    reg_addr = address;
    reg_we = we;
    reg_wdata = value;
    reg_req = 1;
    n = 0;
    while (reg_ack !== 1'b1 && n < REG_LIMIT) begin
      @(posedge clk_reg);
      #(REG_SKEW);
      n++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("register 0x%03x: no reg_ack", address));
    result = reg_rdata;
    reg_req = 0;
    n = 0;
    while (reg_ack !== 1'b0 && n < REG_LIMIT) begin
      @(posedge clk_reg);
      #(REG_SKEW);
      n++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("register 0x%03x: reg_ack stays high", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  function automatic logic [11:0] site_reg(input int k, input logic [7:0] r);
    return 12'(('h100 * (k + 1)) + r);
  endfunction

  task automatic wait_status(input int bit_index, input bit level, input int limit, input string what);
    logic [31:0] status;
    int n;
    n = 0;
    reg_read(TOP_STATUS, status);
    while (status[bit_index] !== level && n < limit) begin
      reg_read(TOP_STATUS, status);
      n++;
    end
    if (status[bit_index] !== level)
      fail($sformatf("%s: STATUS 0x%08x, bit %0d stays %b", what, status, bit_index, status[bit_index]));
  endtask

  // ------------------------------------------------------------------
  // pattern loader: lines follow LOAD_LINE, which the bench sets before each job

  int load_lines [$];
  int load_versions [$];
  int lines_loaded;
  int load_line;
  int load_version;
  bit load_active;
  int load_beat;

  initial begin
    load_valid = 0;
    load_data = '0;
    load_active = 0;
    load_beat = 0;
    lines_loaded = 0;
    forever begin
      @(posedge clk_vec);
      if (load_valid && load_ready === 1'b1) begin
        if (load_beat == 1) begin
          line_version[load_line] = load_version;
          lines_loaded++;
          load_active = 0;
        end
        load_beat = 1 - load_beat;
      end
      if (!load_active && load_lines.size() > 0) begin
        load_line = load_lines.pop_front();
        load_version = load_versions.pop_front();
        load_active = 1;
        load_beat = 0;
      end
      #1.0;
      load_valid = load_active;
      load_data = load_active ? line_of(load_line, load_version) >> (128 * load_beat) : '0;
    end
  end

  task automatic load_job(input int first, input int count, input int version);
    reg_write(TOP_LOAD_LINE, first);
    for (int i = 0; i < count; i++) begin
      load_lines.push_back(first + i);
      load_versions.push_back(version);
    end
  endtask

  task automatic wait_loaded(input int target);
    int n;
    n = 0;
    while (lines_loaded < target && n < 5000) begin
      @(negedge clk_vec);
      n++;
    end
    if (lines_loaded < target)
      fail($sformatf("loader: %0d of %0d lines taken", lines_loaded, target));
  endtask

  // ------------------------------------------------------------------
  // formatter monitor: content, order and stalls of every vector

  bit run_active [4];
  int played [4];
  int stalls [4];
  int late_stalls [4];
  int first_edge [4];
  int halt_edge [4];
  int next_address [4];
  int halt_address [4];

  function automatic logic [47:0] code_of(input int k);
    case (k)
      0: return site0_code;
      1: return site1_code;
      2: return site2_code;
      default: return site3_code;
    endcase
  endfunction

  function automatic logic valid_of(input int k);
    case (k)
      0: return site0_code_valid;
      1: return site1_code_valid;
      2: return site2_code_valid;
      default: return site3_code_valid;
    endcase
  endfunction

  task automatic watch_site(input int k);
    logic [47:0] code;
    logic [63:0] expected;
    int address;
    code = code_of(k);
    if (valid_of(k) !== 1'b1) begin
      if (run_active[k] && played[k] > 0) begin
        stalls[k]++;
        if (played[k] >= LOOKAHEAD_VECTORS)
          late_stalls[k]++;
      end
      return;
    end
    address = address_of(code);
    if (!run_active[k]) begin
      fail($sformatf("site %0d played vector %0d with no run started", k, address));
      return;
    end
    expected = vector_of(address, line_version[address / 4], halt_address[k]);
    if (address != next_address[k])
      fail($sformatf("site %0d played vector %0d, expected %0d", k, address, next_address[k]));
    if (code !== expected[47:0])
      fail($sformatf("site %0d vector %0d is 0x%012x, the loaded pattern has 0x%012x", k, address, code,
                     expected[47:0]));
    if (played[k] == 0)
      first_edge[k] = cycle;
    played[k]++;
    next_address[k] = address + 1;
    if (address == halt_address[k]) begin
      halt_edge[k] = cycle;
      run_active[k] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // unknown checks: every top output port after reset, every top register from standby entry on
  //
  // A data register that nothing has written since reset (a loader half that never had to wait, say) is
  // unknown before the sites go off. Such a register is listed at standby entry and watched from its first
  // write on, so the check finds every register that goes unknown.

  bit ports_checked;
  bit registers_checked;

  // A site chain may end on a register that no vector has written, so the site chains' scan_out is checked only
  // from standby entry until power-good returns, while the clamps must hold it.
  bit site_scan_checked;

  int register_failures;
  logic [TOP_REGISTER_BITS-1:0] register_watched;
  int unwritten [$];

  task automatic start_register_checks();
    for (int i = 0; i < TOP_REGISTER_BITS; i++) begin
      register_watched[i] = top_register_bits[i] === 1'b0 || top_register_bits[i] === 1'b1;
      if (!register_watched[i]) begin
        if (unwritten.size() < 20)
          $display("unwritten at standby entry: %s", top_register_name(i));
        unwritten.push_back(i);
      end
    end
    $display("FIGURE registers_unwritten_at_entry %0d", unwritten.size());
    $display("FIGURE registers_watched_at_entry %0d", TOP_REGISTER_BITS - unwritten.size());
    registers_checked = 1;
  endtask

  // Icarus 13 gives wrong answers for $isunknown of some concatenations, so the bench reduces with XOR.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk_vec) begin
    for (int k = 0; k < 4; k++)
      watch_site(k);

    if (ports_checked) begin
      if (unknown(reg_ack) || unknown(reg_rdata))
        fail($sformatf("reg_ack or reg_rdata unknown: %b 0x%08x", reg_ack, reg_rdata));
      if (unknown(load_ready))
        fail("load_ready unknown");
      if (unknown(scan_out[7:0]) || site_scan_checked && unknown(scan_out[39:8]))
        fail($sformatf("scan_out unknown: %b", scan_out));
      for (int k = 0; k < 4; k++) begin
        if (unknown(valid_of(k)) || unknown(code_of(k)))
          fail($sformatf("site%0d_code_valid or site%0d_code unknown: %b 0x%012x", k, k, valid_of(k), code_of(k)));
        else if (valid_of(k) !== 1'b1 && code_of(k) !== 48'h0)
          fail($sformatf("site%0d_code is 0x%012x while code_valid is low", k, code_of(k)));
      end
    end

    if (registers_checked) begin
      for (int n = unwritten.size() - 1; n >= 0; n--) begin
        if (top_register_bits[unwritten[n]] === 1'b0 || top_register_bits[unwritten[n]] === 1'b1) begin
          register_watched[unwritten[n]] = 1'b1;
          unwritten.delete(n);
        end
      end
    end

    if (registers_checked && (^(top_register_bits & register_watched)) === 1'bx) begin
      for (int i = 0; i < TOP_REGISTER_BITS; i++) begin
        if (register_watched[i] && top_register_bits[i] !== 1'b0 && top_register_bits[i] !== 1'b1 &&
            register_failures < 10) begin
          register_failures++;
          fail($sformatf("top register %s is %b", top_register_name(i), top_register_bits[i]));
        end
      end
    end
  end

  // The site model must make the site outputs and state unknown, or the checks above see nothing. At power-up
  // the registers that the site reset holds are already cleared, so only the others are unknown.
  task automatic site_outputs_unknown(input string when);
    if (!unknown(dut.u_site0.busy) || !unknown(dut.u_site0.code_valid) || !unknown(dut.u_site1.req_valid) ||
        !unknown(dut.u_site2.cfg_rdata) || !unknown(dut.u_site3.code) || !unknown(dut.u_site3.scan_out))
      fail($sformatf("site outputs are not unknown %s", when));
  endtask

  task automatic site_state_unknown(input int k);
    logic state;
    case (k)
      0: state = ^dut.u_site0.site_register_bits;
      1: state = ^dut.u_site1.site_register_bits;
      2: state = ^dut.u_site2.site_register_bits;
      default: state = ^dut.u_site3.site_register_bits;
    endcase
    if (state !== 1'bx)
      fail($sformatf("site %0d has no unknown register as its supply comes on", k));
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic start_sites();
    for (int k = 0; k < 4; k++) begin
      int first;
      first = 4 * program_of(k);
      reg_write(site_reg(k, START_ADDR), first);
      next_address[k] = first;
      halt_address[k] = halt_of(first / 4);
      played[k] = 0;
      stalls[k] = 0;
      late_stalls[k] = 0;
      first_edge[k] = -1;
      halt_edge[k] = -1;
      run_active[k] = 1;
    end
    reg_write(TOP_CONTROL, 32'h0000_000F);
  endtask

  // Vectors over cycles from each site's first vector to its halt, as in the top-level bench's vector_rate_pct
  task automatic finish_runs(input string name, output real rate);
    logic [31:0] status;
    logic [31:0] value;
    longint vectors;
    longint cycles;
    int n;
    n = 0;
    while ((run_active[0] || run_active[1] || run_active[2] || run_active[3]) && n < RUN_LIMIT) begin
      @(negedge clk_vec);
      n++;
    end
    for (int k = 0; k < 4; k++) begin
      if (run_active[k]) begin
        fail($sformatf("%s: site %0d played %0d vectors and did not halt", name, k, played[k]));
        run_active[k] = 0;
      end
    end

    n = 0;
    reg_read(TOP_STATUS, status);
    while (status[3:0] != 4'h0 && n < 40) begin
      reg_read(TOP_STATUS, status);
      n++;
    end
    if (status[3:0] != 4'h0)
      fail($sformatf("%s: sites 0x%0h still busy", name, status[3:0]));

    vectors = 0;
    cycles = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(site_reg(k, VECTOR_COUNT), value);
      if (value !== played[k])
        fail($sformatf("%s: site %0d VECTOR_COUNT %0d, the ports saw %0d", name, k, value, played[k]));
      reg_read(site_reg(k, STALL_COUNT), value);
      if (value !== stalls[k])
        fail($sformatf("%s: site %0d STALL_COUNT %0d, the ports saw %0d", name, k, value, stalls[k]));
      if (late_stalls[k] != 0)
        fail($sformatf("%s: site %0d stalled %0d times after its first %0d vectors", name, k, late_stalls[k],
                       LOOKAHEAD_VECTORS));
      vectors += played[k];
      cycles += halt_edge[k] - first_edge[k] + 1;
      $display("%s: site %0d played %0d vectors in %0d cycles, %0d stalls", name, k, played[k],
               halt_edge[k] - first_edge[k] + 1, stalls[k]);
    end
    rate = cycles > 0 ? 100.0 * real'(vectors) / real'(cycles) : 0.0;
  endtask

  // ------------------------------------------------------------------
  // site supply: off on the board, with top traffic, and back on

  int loaded;

  // The loader rewrites lines that a site held, the host reads and writes the top and the sites, and a START
  // must be ignored, all while the site outputs are unknown.
  task automatic sites_off(input int rewrite_line);
    logic [31:0] status;
    logic [31:0] value;
    int off_start;
    vdd_site = 0;
    off_start = cycle;
    step("site supply off");
    #1.0;
    site_outputs_unknown("with the supply off");

    load_job(rewrite_line, REWRITTEN_LINES, 1);
    loaded += REWRITTEN_LINES;
    reg_read(TOP_STATUS, status);
    if (status[IN_STANDBY] !== 1'b1 || status[POWER_LOSS] !== 1'b1 || status[SITE_POWER_GOOD] !== 1'b0 ||
        status[3:0] !== 4'h0)
      fail($sformatf("sites off: STATUS 0x%08x", status));
    reg_expect(site_reg(0, ROUND_TRIP), 32'hFFFF_FFFF, "site 0 read while off");
    reg_write(site_reg(1, START_ADDR), 32'h0000_0123);
    reg_write(TOP_CONTROL, 32'h0000_010F);
    reg_read(TOP_STATUS, status);
    if (status[SITE_REFUSED] !== 1'b1)
      fail($sformatf("sites off: SITE_REFUSED not set after a site access, STATUS 0x%08x", status));
    while (cycle - off_start < OFF_CYCLES) begin
      reg_expect(TOP_ID, 32'h4453_0001, "ID while the sites are off");
      reg_read(TOP_STATUS, status);
      reg_read(TOP_BUS_READS, value);
      reg_expect(site_reg(2, SITE_STATUS), 32'hFFFF_FFFF, "site 2 read while off");
      reg_write(TOP_BUS_MERGES, 32'h0);
    end
    wait_loaded(loaded);
    reg_expect(TOP_LOAD_LINE, rewrite_line + REWRITTEN_LINES, "LOAD_LINE after the load with the sites off");
    reg_read(TOP_STATUS, status);
    if (status[7:4] !== 4'hF)
      fail($sformatf("sites off: stale flags 0x%0h", status[7:4]));
    step($sformatf("site supply on after %0d cycles off", cycle - off_start));
  endtask

  // Supply first, then power-good, then software clears the status and the standby request.
  task automatic sites_on();
    logic [31:0] status;
    vdd_site = 1;
    #2.0;
    for (int k = 0; k < 4; k++)
      site_state_unknown(k);
    repeat (20) @(negedge clk_vec);
    site_scan_checked = 0;
    vdd_site_good = 1;
    reg_write(TOP_CLEAR, 32'h0000_8200);
    reg_write(TOP_CONTROL, 32'h0000_0000);
    wait_status(IN_STANDBY, 0, 40, "power-up");
    reg_read(TOP_STATUS, status);
    if (status[POWER_LOSS] !== 1'b0 || status[SITE_POWER_GOOD] !== 1'b1 || status[SITE_REFUSED] !== 1'b0)
      fail($sformatf("after power-up: STATUS 0x%08x", status));
    reg_expect(site_reg(1, ROUND_TRIP), 32'h2, "site 1 ROUND_TRIP after power-up");
    step("sites powered up");
  endtask

  task automatic wait_played(input int count);
    int n;
    n = 0;
    while ((played[0] < count || played[1] < count || played[2] < count || played[3] < count) && n < RUN_LIMIT) begin
      @(negedge clk_vec);
      n++;
    end
  endtask

  // ------------------------------------------------------------------
  // sequence

  initial begin
    real rate_before;
    real rate_after;

    errors = 0;
    cycle = 0;
    ports_checked = 0;
    site_scan_checked = 0;
    registers_checked = 0;
    register_failures = 0;
    for (int line = 0; line < 1024; line++)
      line_version[line] = -1;
    for (int k = 0; k < 4; k++)
      run_active[k] = 0;
    vdd_site = 1;
    vdd_site_good = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_vec_n = 0;
    rst_reg_n = 0;

    // reset; the top then powers the sites up by itself
    repeat (8) @(posedge clk_vec);
    #3.0;
    ports_checked = 1;
    rst_vec_n = 1;
    rst_reg_n = 1;
    step("reset released");
    reg_expect(TOP_ID, 32'h4453_0001, "ID");
    wait_status(IN_STANDBY, 0, 40, "power-up after reset");

    // four programs, with lines past their ends for the lookahead
    loaded = 0;
    for (int k = 0; k < 4; k++) begin
      load_job(program_of(k), PROGRAM_LINES + PAD_LINES, 0);
      loaded += PROGRAM_LINES + PAD_LINES;
      wait_loaded(loaded);
    end
    repeat (40) @(negedge clk_vec);
    step("programs loaded");

    // full-rate run before standby, with lines loaded into bank 1 while the sites read it, so that the
    // loader also has to hold a line for its bank
    start_sites();
    load_job(768, PROGRAM_LINES, 0);
    loaded += PROGRAM_LINES;
    finish_runs("run before standby", rate_before);
    wait_loaded(loaded);
    $display("FIGURE vector_rate_before_pct %0.2f", rate_before);

    // standby requested by software, sites halted
    reg_write(TOP_CONTROL, 32'h0000_0100);
    wait_status(IN_STANDBY, 1, 20, "standby entry");
    site_scan_checked = 1;
    repeat (10) @(negedge clk_vec);
    start_register_checks();
    step("in standby, register checks on");
    vdd_site_good = 0;
    repeat (2) @(negedge clk_vec);
    sites_off(program_of(0));
    sites_on();

    // the same runs again, with cold caches and the rewritten lines
    start_sites();
    finish_runs("run after power-up", rate_after);
    $display("FIGURE vector_rate_after_pct %0.2f", rate_after);
    if (rate_after < rate_before)
      fail($sformatf("rate after power-up %0.2f%% is below the %0.2f%% before standby", rate_after, rate_before));

    // A power loss that software did not announce, in mid-run: the pin alone must close the clamps.
    start_sites();
    wait_played(100);
    #3.1;
    vdd_site_good = 0;
    site_scan_checked = 1;
    for (int k = 0; k < 4; k++)
      run_active[k] = 0;
    step($sformatf("power-good lost with %0d, %0d, %0d and %0d vectors played", played[0], played[1], played[2],
                   played[3]));
    repeat (2) @(negedge clk_vec);
    sites_off(program_of(1));
    sites_on();
    start_sites();
    finish_runs("run after the power loss", rate_after);
    $display("FIGURE vector_rate_after_loss_pct %0.2f", rate_after);
    if (rate_after < rate_before)
      fail($sformatf("rate after the power loss %0.2f%% is below the %0.2f%% before standby", rate_after,
                     rate_before));

    repeat (20) @(negedge clk_vec);
    $display("FIGURE registers_unwritten_at_end %0d", unwritten.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the sequence did not end");
    $finish;
  end

endmodule

// Site partition on VDD_SITE, around the site netlist. While the supply is off every output is unknown and every
// register and memory word is held unknown; at power-up they start unknown and the site reset must clear them.
module seq_site (
  input  logic         clk_vec,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic [9:0]   bus_line,
  input  logic [255:0] bus_data,
  input  logic         bus_inv_valid,
  input  logic [9:0]   bus_inv_line,
  output logic         req_valid,
  output logic         req_demand,
  output logic [9:0]   req_line,
  input  logic         req_credit,
  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         start,
  output logic         busy,
  output logic [47:0]  code,
  output logic         code_valid,
  input  logic [23:0]  fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_req_valid;
  logic         core_req_demand;
  logic [9:0]   core_req_line;
  logic [31:0]  core_cfg_rdata;
  logic         core_busy;
  logic [47:0]  core_code;
  logic         core_code_valid;
  logic [7:0]   core_scan_out;

  seq_site_core u_core (
    .clk_vec       (clk_vec),
    .rst_n         (rst_n),
    .bus_valid     (bus_valid),
    .bus_line      (bus_line),
    .bus_data      (bus_data),
    .bus_inv_valid (bus_inv_valid),
    .bus_inv_line  (bus_inv_line),
    .req_valid     (core_req_valid),
    .req_demand    (core_req_demand),
    .req_line      (core_req_line),
    .req_credit    (req_credit),
    .cfg_sel       (cfg_sel),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (core_cfg_rdata),
    .start         (start),
    .busy          (core_busy),
    .code          (core_code),
    .code_valid    (core_code_valid),
    .fail          (fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (core_scan_out)
  );

  wire on = standby_tb.vdd_site === 1'b1;

  assign req_valid = on ? core_req_valid : 1'bx;
  assign req_demand = on ? core_req_demand : 1'bx;
  assign req_line = on ? core_req_line : 'x;
  assign cfg_rdata = on ? core_cfg_rdata : 'x;
  assign busy = on ? core_busy : 1'bx;
  assign code = on ? core_code : 'x;
  assign code_valid = on ? core_code_valid : 1'bx;
  assign scan_out = on ? core_scan_out : 'x;

  // Supply off and on, listed from the site netlist by the run script
  `include "standby_site_supply.svh"

  always @(negedge on)
    site_supply_off;

  always @(posedge on)
    site_supply_on;

endmodule
