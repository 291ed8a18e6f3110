// Site lookahead buffers and line requests
//
// The lookahead keeps LOOKAHEAD_LINES line buffers, each free, waiting for a requested line, or full. A pointer walks
// the lines after the current one, up to LOOKAHEAD_LINES past the later of the current line and the innermost loop
// end, and requests each line that is neither in the cache nor in a buffer, after any demand miss of the issue line.
// Waiting buffers capture their lines from the bus, and full buffers are handed to the cache oldest first.
module site_lookahead #(
  parameter int LOOKAHEAD_LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // sequencer
  input  logic         running,
  input  logic         issue_req,
  input  logic [9:0]   issue_line,
  input  logic         loop_active,
  input  logic [9:0]   loop_end_line,

  // cache
  input  logic         issue_line_present,
  output logic [9:0]   probe_line,
  input  logic         probe_present,
  output logic         fill_valid,
  output logic [9:0]   fill_line,
  output logic [255:0] fill_data,
  input  logic         fill_done,
  input  logic         flush,

  // pattern bus
  input  logic         bus_valid,
  input  logic [9:0]   bus_line,
  input  logic [255:0] bus_data,
  input  logic         bus_inv_valid,
  input  logic [9:0]   bus_inv_line,

  // line requests
  output logic         req_valid,
  output logic         req_demand,
  output logic [9:0]   req_line,
  input  logic         req_credit,

  // status
  output logic         idle,
  output logic [7:0]   refill_cycles,
  output logic         refill_done
);

  localparam int BUFFERS = LOOKAHEAD_LINES;

  // Buffers
  logic [BUFFERS-1:0]              waiting_q;
  logic [BUFFERS-1:0]              full_q;
  logic [BUFFERS-1:0][9:0]         line_q;
  logic [BUFFERS-1:0][255:0]       data_q;
  logic [BUFFERS*BUFFERS-1:0]      older_q;

  logic [BUFFERS-1:0] held;

  assign held = waiting_q | full_q;

  // Bus capture
  logic [BUFFERS-1:0] capture;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      capture[i] = bus_valid && waiting_q[i] && line_q[i] == bus_line;
    end
  end

  // Invalidate register
  logic       inv_valid_q;
  logic [9:0] inv_line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_valid_q <= 1'b0;
      inv_line_q <= '0;
    end else begin
      inv_valid_q <= bus_inv_valid;
      if (bus_inv_valid) begin
        inv_line_q <= bus_inv_line;
      end
    end
  end

  // A waiting buffer keeps waiting, because any read of its line still to come is made after the loader write.
  logic [BUFFERS-1:0] inv_free;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      inv_free[i] = inv_valid_q && full_q[i] && line_q[i] == inv_line_q;
    end
  end

  // Fill hand-over, oldest full buffer first
  // Bit BUFFERS*j+i of older_q is set when buffer j was filled before buffer i. A newly captured buffer is always
  // the youngest, so the choice holds until that buffer is freed.
  logic [BUFFERS-1:0] fill_select;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      fill_select[i] = full_q[i];
      for (int j = 0; j < BUFFERS; j++) begin
        if (j != i && full_q[j] && older_q[BUFFERS*j+i]) begin
          fill_select[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    fill_line = '0;
    fill_data = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      fill_line = fill_line | (line_q[i] & {10{fill_select[i]}});
      fill_data = fill_data | (data_q[i] & {256{fill_select[i]}});
    end
  end

  assign fill_valid = |full_q;

  // Buffer lookups
  logic [BUFFERS-1:0] issue_in_buffer;
  logic [BUFFERS-1:0] walk_in_buffer;
  // The pointer has an eleventh bit, so that the walk stops after line 1023 instead of wrapping to line 0.
  logic [10:0]        walk_q;
  logic [9:0]         walk_line;

  assign walk_line = walk_q[9:0];

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      issue_in_buffer[i] = held[i] && line_q[i] == issue_line;
      walk_in_buffer[i] = held[i] && line_q[i] == walk_line;
    end
  end

  // Free buffer and credit
  logic [BUFFERS-1:0] free_buffers;
  logic [BUFFERS-1:0] allocate;
  logic [1:0]         credits_q;
  logic               can_send;

  assign free_buffers = ~held;

  always_comb begin
    allocate = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (free_buffers[i] && allocate == '0) begin
        allocate[i] = 1'b1;
      end
    end
  end

  assign can_send = |free_buffers && credits_q != 2'd0;

  // Demand miss
  logic demand;
  logic send_demand;

  assign demand = issue_req && !issue_line_present && !(|issue_in_buffer);
  assign send_demand = demand && can_send;

  // Walk window
  logic [9:0]  window_base;
  logic [10:0] window_last;
  logic        walk_after_current;
  logic        walk_in_window;
  logic        walk_probing;
  logic        walk_restart;
  logic        walk_pull_back;
  logic        walk_passed;
  logic        send_walk;
  logic        walk_step;

  // A start moves the issue line to the start line on the edge that raises running, while the pointer still holds
  // the line after the previous run's last line. Starts are the only moves of the issue line behind the pointer
  // outside a running loop, so the pointer restarts in every cycle whose previous edge did not see the site running
  // (the first running cycle), and the walk makes no probe in that cycle.
  logic        ran_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ran_q <= 1'b0;
    end else begin
      ran_q <= running;
    end
  end

  assign window_base = loop_active && loop_end_line > issue_line ? loop_end_line : issue_line;
  assign window_last = {1'b0, window_base} + 11'(LOOKAHEAD_LINES);
  assign walk_after_current = walk_q > {1'b0, issue_line};
  assign walk_in_window = running && ran_q && walk_after_current && walk_q <= window_last && !walk_q[10];
  assign walk_restart = !running || !ran_q || !walk_after_current || walk_q > window_last + 11'd1;
  assign walk_pull_back = inv_valid_q && inv_line_q > issue_line && {1'b0, inv_line_q} <= walk_q;

  // Probe of the walk line
  // The cache answers the probe only in cycles without a registered invalidate, which takes its lookup.
  assign probe_line = walk_line;
  assign walk_probing = walk_in_window && !inv_valid_q;
  assign walk_passed = probe_present || |walk_in_buffer;
  assign send_walk = walk_probing && !walk_passed && !demand && can_send;
  assign walk_step = walk_probing && (walk_passed || send_walk);

  // An invalidate behind the pointer pulls it back, so that a line dropped from the cache or a buffer is fetched
  // again before it is played.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q <= '0;
    end else if (walk_restart) begin
      walk_q <= {1'b0, issue_line} + 11'd1;
    end else if (walk_pull_back) begin
      walk_q <= {1'b0, inv_line_q};
    end else if (walk_step) begin
      walk_q <= walk_q + 11'd1;
    end
  end

  // Request register
  logic       send;
  logic [9:0] send_line;

  assign send = send_demand || send_walk;
  assign send_line = send_demand ? issue_line : walk_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_demand <= 1'b0;
      req_line <= '0;
    end else begin
      req_valid <= send;
      if (send) begin
        req_demand <= send_demand;
        req_line <= send_line;
      end
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 2'd2;
    end else begin
      credits_q <= credits_q - 2'(send) + 2'(req_credit);
    end
  end

  // Buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
      full_q <= '0;
    end else if (flush) begin
      waiting_q <= '0;
      full_q <= '0;
    end else begin
      for (int i = 0; i < BUFFERS; i++) begin
        if (send && allocate[i]) begin
          waiting_q[i] <= 1'b1;
        end else if (capture[i]) begin
          waiting_q[i] <= 1'b0;
          full_q[i] <= 1'b1;
        end else if (inv_free[i] || (fill_done && fill_select[i])) begin
          full_q[i] <= 1'b0;
        end
      end
    end
  end

  // Buffer lines and ages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
      older_q <= '0;
    end else begin
      for (int i = 0; i < BUFFERS; i++) begin
        if (send && allocate[i]) begin
          line_q[i] <= send_line;
        end
        if (capture[i]) begin
          for (int j = 0; j < BUFFERS; j++) begin
            if (j != i) begin
              older_q[BUFFERS*i+j] <= 1'b0;
              older_q[BUFFERS*j+i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Buffer data
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (capture[i]) begin
        data_q[i] <= bus_data;
      end
    end
  end

  // Demand refill time
  // Each buffer that a demand request allocates times its own refill, from the cycle in which the request is
  // decided to the edge that fills the buffer, so refills that overlap are all timed. The count saturates at 255.
  // Captures are one at a time, so one register reports the finished count.
  logic [BUFFERS-1:0]      refill_active_q;
  logic [BUFFERS-1:0][7:0] refill_count_q;
  logic [7:0]              refill_cycles_q;
  logic                    refill_done_q;
  logic [BUFFERS-1:0]      refill_capture;
  logic [7:0]              refill_finished;

  assign refill_capture = capture & refill_active_q;

  always_comb begin
    refill_finished = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (refill_capture[i]) begin
        refill_finished = refill_count_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_active_q <= '0;
      refill_count_q <= '0;
      refill_cycles_q <= '0;
      refill_done_q <= 1'b0;
    end else if (flush) begin
      refill_active_q <= '0;
      refill_done_q <= 1'b0;
    end else begin
      for (int i = 0; i < BUFFERS; i++) begin
        if (send_demand && allocate[i]) begin
          refill_active_q[i] <= 1'b1;
          refill_count_q[i] <= 8'd1;
        end else if (refill_active_q[i]) begin
          refill_active_q[i] <= !refill_capture[i];
          if (refill_count_q[i] != 8'hFF) begin
            refill_count_q[i] <= refill_count_q[i] + 8'd1;
          end
        end
      end

      refill_done_q <= |refill_capture;
      if (|refill_capture) begin
        refill_cycles_q <= refill_finished == 8'hFF ? 8'hFF : refill_finished + 8'd1;
      end
    end
  end

  assign refill_cycles = refill_cycles_q;
  assign refill_done = refill_done_q;

  // Idle
  assign idle = !(|held) && credits_q == 2'd2;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    credits_q <= 2'd2);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(send && credits_q == 2'd0) && !(req_credit && !send && credits_q == 2'd2));

  assert property (@(posedge clk) disable iff (!rst_n)
    (waiting_q & full_q) == '0 && (capture & (capture - 1'b1)) == '0);

  for (genvar i = 0; i < BUFFERS; i++) begin : g_buffer_checks
    for (genvar j = i + 1; j < BUFFERS; j++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
        !(held[i] && held[j] && line_q[i] == line_q[j]));
    end
  end

endmodule
