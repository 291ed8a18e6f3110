`timescale 1ns/1ps

// Power control and the four clamp enable copies, wired as in donghae_seq
module clamp_enable_tb;

  localparam realtime PERIOD = 8.574;
  localparam int SETTLE = 10;
  localparam int RELEASE_AFTER_CLEAR = 4;
  localparam int POWER_UP_LIMIT = 40;
  localparam int MAX_ERRORS = 10;

  // clock, reset, pin and software strobes
  logic clk;
  logic rst_vec_n;
  logic rst_vec_sync_n;
  logic test_mode;
  logic vdd_site_good;
  logic standby_request;
  logic power_loss_clear;

  // power control
  logic       site_ready;
  logic       in_standby;
  logic       power_loss;
  logic       site_power_good;
  logic       iso_en;
  logic       isolate_next;
  logic       loss_set_n;
  logic       loss_state;
  logic       site_rst_n;
  logic       site_held;
  logic [3:0] site_stale;
  logic [3:0] site_gate_next;
  logic       pipe_gate_next;
  logic       loader_gate_next;

  // copies
  // The pin reaches each copy on its own route. A low on copy_pin_n[k] is one that copy k sees and power
  // control does not, or sees for longer.
  logic [3:0] copy_pin_n;
  logic [3:0] copy_set_n;
  logic [3:0] code_iso_en;

  reset_sync u_rst_vec_sync (
    .clk       (clk),
    .rst_in_n  (rst_vec_n),
    .test_mode (test_mode),
    .rst_out_n (rst_vec_sync_n)
  );

  top_power u_power (
    .clk              (clk),
    .rst_n            (rst_vec_sync_n),
    .rst_pin_n        (rst_vec_n),
    .test_mode        (test_mode),
    .vdd_site_good    (vdd_site_good),
    .standby_request  (standby_request),
    .power_loss_clear (power_loss_clear),
    .site_ready       (site_ready),
    .in_standby       (in_standby),
    .power_loss       (power_loss),
    .site_power_good  (site_power_good),
    .iso_en           (iso_en),
    .isolate_next     (isolate_next),
    .loss_set_n       (loss_set_n),
    .loss_state       (loss_state),
    .site_rst_n       (site_rst_n),
    .site_held        (site_held),
    .site_busy        (4'b0),
    .site_access      (4'b0),
    .site_start_open  (4'b0),
    .bus_inv_valid    (1'b0),
    .stale_clear      (4'b0),
    .site_stale       (site_stale),
    .site_gate        (4'b0),
    .site_gate_next   (site_gate_next),
    .pipe_active      (1'b0),
    .pipe_gate_next   (pipe_gate_next),
    .loader_active    (1'b0),
    .loader_gate_next (loader_gate_next)
  );

  for (genvar k = 0; k < 4; k++) begin : g_copy
    assign copy_set_n[k] = loss_set_n && copy_pin_n[k];

    iso_enable u_iso_code (
      .clk          (clk),
      .rst_n        (rst_vec_sync_n),
      .test_mode    (test_mode),
      .loss_set_n   (copy_set_n[k]),
      .loss_state   (loss_state),
      .isolate_next (isolate_next),
      .iso_en       (code_iso_en[k])
    );
  end

  // ------------------------------------------------------------------
  // reporting

  int errors;
  string phase;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL: %s (%s, %0.3f ns)", what, phase, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // clock

  initial begin
    clk = 0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // copies against power control

  // Edges since a pin input last moved
  int quiet;
  bit compare_on;
  int compared;

  // A process rather than an always block, which Verilator would take as combinational logic
  initial begin
    forever begin
      @(loss_set_n or copy_set_n);
      quiet = 0;
    end
  end

  always @(posedge clk) begin
    if (quiet < SETTLE)
      quiet++;
    #1.0;
    if (compare_on && quiet >= SETTLE) begin
      compared++;
      for (int k = 0; k < 4; k++) begin
        if (code_iso_en[k] !== iso_en)
          fail($sformatf("copy %0d iso_en %b, power control's %b, %0d edges after the last pin change",
                         k, code_iso_en[k], iso_en, quiet));
      end
    end
  end

  task automatic expect_all(logic level, string what);
    if (iso_en !== level)
      fail($sformatf("%s: power control's iso_en %b, %b expected", what, iso_en, level));
    for (int k = 0; k < 4; k++) begin
      if (code_iso_en[k] !== level)
        fail($sformatf("%s: copy %0d iso_en %b, %b expected", what, k, code_iso_en[k], level));
    end
  endtask

  task automatic clear_power_loss();
    @(posedge clk);
    #1.0;
    power_loss_clear = 1;
    @(posedge clk);
    #1.0;
    power_loss_clear = 0;
  endtask

  task automatic wait_power_up(string what);
    int n;
    n = 0;
    while ((in_standby !== 1'b0 || site_ready !== 1'b1) && n < POWER_UP_LIMIT) begin
      @(negedge clk);
      n++;
    end
    if (in_standby !== 1'b0 || site_ready !== 1'b1)
      fail($sformatf("%s: no power-up within %0d cycles", what, POWER_UP_LIMIT));
    wait_cycles(SETTLE);
    expect_all(1'b0, $sformatf("%s, %0d cycles after power-up", what, SETTLE));
    if (power_loss !== 1'b0)
      fail($sformatf("%s: POWER_LOSS still set after power-up", what));
  endtask

  // ------------------------------------------------------------------
  // cases

  // The supply returns at power control before the CLEAR of POWER_LOSS, and at copy k only after it.
  task automatic late_return(int k);
    int compared_at_start;
    phase = $sformatf("late return at copy %0d", k);
    compared_at_start = compared;

    @(posedge clk);
    #2.0;
    vdd_site_good = 0;
    #1.0;
    expect_all(1'b1, "1 ns after vdd_site_good fell");
    wait_cycles(50);
    copy_pin_n[k] = 0;
    vdd_site_good = 1;
    wait_cycles(20);
    if (power_loss !== 1'b1 || in_standby !== 1'b1)
      fail("POWER_LOSS and standby not set by the supply loss");

    clear_power_loss();
    wait_cycles(RELEASE_AFTER_CLEAR);
    copy_pin_n[k] = 1;

    wait_power_up("power-up after the late return");
    wait_cycles(40);
    if (compared - compared_at_start < 40)
      fail($sformatf("only %0d edges compared", compared - compared_at_start));
  endtask

  // A low of a few ns at copy k alone, with no CLEAR
  task automatic short_low(int k, realtime width);
    int compared_at_start;
    phase = $sformatf("%0.1f ns low at copy %0d", width, k);
    compared_at_start = compared;

    @(posedge clk);
    #2.0;
    copy_pin_n[k] = 0;
    #(width / 2.0);
    if (code_iso_en[k] !== 1'b1)
      fail("the low at the copy's pin input leaves its clamps open");
    #(width / 2.0);
    copy_pin_n[k] = 1;

    wait_cycles(60);
    expect_all(1'b0, "60 cycles after the low");
    if (power_loss !== 1'b0 || in_standby !== 1'b0)
      fail("power control left on after a low it never saw");
    if (compared - compared_at_start < 40)
      fail($sformatf("only %0d edges compared", compared - compared_at_start));
  endtask

  // ------------------------------------------------------------------

  initial begin
    errors = 0;
    phase = "reset";
    quiet = 0;
    compare_on = 0;
    compared = 0;
    rst_vec_n = 0;
    test_mode = 0;
    vdd_site_good = 1;
    standby_request = 0;
    power_loss_clear = 0;
    copy_pin_n = 4'hF;

    fork
      begin
        #200000.0;
        fail("watchdog, still running after 200 us");
        $finish;
      end
    join_none

    #23.0;
    rst_vec_n = 1;
    wait_cycles(4);
    compare_on = 1;

    phase = "first power-up";
    wait_power_up("first power-up");

    for (int k = 0; k < 4; k++)
      late_return(k);
    for (int k = 0; k < 4; k++)
      short_low(k, 3.0);

    $display("clamp_enable_tb: %0d edges compared", compared);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
