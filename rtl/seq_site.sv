// Site partition of donghae-seq
//
// A site plays one vector a cycle from its own cache and checks the formatter's returns. The sequencer issues
// addresses to the cache, the lookahead keeps the following lines coming over the pattern bus, and the vector leaves
// at the south edge two cycles after its address was issued. The site stays busy, and so keeps its clock, while it
// runs, while the last returns are compared, while a request or buffer is outstanding and while its BIST runs.
module seq_site #(
  parameter int LOOKAHEAD_LINES = 4
) (
  input  logic         clk_vec,
  input  logic         rst_n,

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

  // register bus
  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // run control
  input  logic         start,
  output logic         busy,

  // formatter
  output logic [47:0]  code,
  output logic         code_valid,
  input  logic [23:0]  fail,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // sequencer
  logic        run_start;
  logic [11:0] start_addr;
  logic        stop;
  logic        running;
  logic        halted;
  logic        match_timeout;
  logic        stack_error;
  logic        issue_req;
  logic [11:0] issue_addr;
  logic        issue_hit;
  logic [63:0] rd_data;
  logic        loop_active;
  logic [9:0]  loop_end_line;
  logic        e1_valid;
  logic [11:0] e1_addr;
  logic        e1_match;
  logic [3:0]  e1_epoch;
  logic        pipeline_active;
  logic        match_flag;
  logic        match_entry;
  logic [3:0]  match_epoch;

  site_sequencer u_sequencer (
    .clk             (clk_vec),
    .rst_n           (rst_n),
    .start           (run_start),
    .start_addr      (start_addr),
    .stop            (stop),
    .running         (running),
    .halted          (halted),
    .match_timeout   (match_timeout),
    .stack_error     (stack_error),
    .issue_req       (issue_req),
    .issue_addr      (issue_addr),
    .issue_hit       (issue_hit),
    .field           (rd_data[63:48]),
    .loop_active     (loop_active),
    .loop_end_line   (loop_end_line),
    .e1_valid        (e1_valid),
    .e1_addr         (e1_addr),
    .e1_match        (e1_match),
    .e1_epoch        (e1_epoch),
    .pipeline_active (pipeline_active),
    .match_flag      (match_flag),
    .match_entry     (match_entry),
    .match_epoch     (match_epoch)
  );

  // cache and lookahead
  logic         flush;
  logic [9:0]   probe_line;
  logic         probe_present;
  logic         issue_line_present;
  logic         fill_valid;
  logic [9:0]   fill_line;
  logic [255:0] fill_data;
  logic         fill_done;
  logic         lookahead_idle;
  logic [7:0]   refill_cycles;
  logic         refill_done;
  logic         bist_busy;
  logic         bist_mem_en;
  logic         bist_mem_write;
  logic [8:0]   bist_mem_addr;
  logic         bist_mem_wdata;

  site_cache u_cache (
    .clk                (clk_vec),
    .rst_n              (rst_n),
    .issue_req          (issue_req),
    .issue_addr         (issue_addr),
    .issue_hit          (issue_hit),
    .rd_data            (rd_data),
    .loop_active        (loop_active),
    .probe_line         (probe_line),
    .probe_present      (probe_present),
    .issue_line_present (issue_line_present),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .flush              (flush),
    .bus_inv_valid      (bus_inv_valid),
    .bus_inv_line       (bus_inv_line),
    .bist_busy          (bist_busy),
    .bist_mem_en        (bist_mem_en),
    .bist_mem_write     (bist_mem_write),
    .bist_mem_addr      (bist_mem_addr),
    .bist_mem_wdata     (bist_mem_wdata)
  );

  site_lookahead #(
    .LOOKAHEAD_LINES (LOOKAHEAD_LINES)
  ) u_lookahead (
    .clk                (clk_vec),
    .rst_n              (rst_n),
    .bus_valid          (bus_valid),
    .bus_line           (bus_line),
    .bus_data           (bus_data),
    .bus_inv_valid      (bus_inv_valid),
    .bus_inv_line       (bus_inv_line),
    .req_valid          (req_valid),
    .req_demand         (req_demand),
    .req_line           (req_line),
    .req_credit         (req_credit),
    .running            (running),
    .issue_req          (issue_req),
    .issue_line         (issue_addr[11:2]),
    .issue_line_present (issue_line_present),
    .loop_active        (loop_active),
    .loop_end_line      (loop_end_line),
    .probe_line         (probe_line),
    .probe_present      (probe_present),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .flush              (flush),
    .idle               (lookahead_idle),
    .refill_cycles      (refill_cycles),
    .refill_done        (refill_done)
  );

  // vector output
  site_vector_out u_vector_out (
    .clk          (clk_vec),
    .rst_n        (rst_n),
    .vector_valid (e1_valid),
    .vector_code  (rd_data[47:0]),
    .code         (code),
    .code_valid   (code_valid)
  );

  // compare mask: the compare bit of every pin code
  logic [23:0] compare_mask;

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      compare_mask[n] = rd_data[2 * n + 1];
    end
  end

  // compare
  logic [4:0]  round_trip;
  logic        draining;
  logic [31:0] cycle_count;
  logic [31:0] fail_count;
  logic        log_full;
  logic [2:0]  log_index;
  logic [11:0] log_addr;
  logic [31:0] log_cycle;
  logic [23:0] log_bits;

  site_compare u_compare (
    .clk             (clk_vec),
    .rst_n           (rst_n),
    .start           (run_start),
    .round_trip      (round_trip),
    .vector_valid    (e1_valid),
    .vector_addr     (e1_addr),
    .vector_mask     (compare_mask),
    .vector_match    (e1_match),
    .vector_epoch    (e1_epoch),
    .fail            (fail),
    .match_entry     (match_entry),
    .match_epoch     (match_epoch),
    .match_flag      (match_flag),
    .pipeline_active (pipeline_active),
    .cycle_count     (cycle_count),
    .draining        (draining),
    .fail_count      (fail_count),
    .log_full        (log_full),
    .log_index       (log_index),
    .log_addr        (log_addr),
    .log_cycle       (log_cycle),
    .log_bits        (log_bits)
  );

  // registers
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  site_regs u_regs (
    .clk           (clk_vec),
    .rst_n         (rst_n),
    .cfg_sel       (cfg_sel),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .start         (run_start),
    .busy          (busy),
    .running       (running),
    .halted        (halted),
    .match_timeout (match_timeout),
    .stack_error   (stack_error),
    .draining      (draining),
    .vector_out    (e1_valid),
    .start_addr    (start_addr),
    .round_trip    (round_trip),
    .stop          (stop),
    .flush         (flush),
    .bist_start    (bist_start),
    .cycle_count   (cycle_count),
    .fail_count    (fail_count),
    .log_full      (log_full),
    .log_index     (log_index),
    .log_addr      (log_addr),
    .log_cycle     (log_cycle),
    .log_bits      (log_bits),
    .refill_cycles (refill_cycles),
    .refill_done   (refill_done),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // BIST: port A writes and port B reads, checked in the E1 read register
  march_bist #(
    .ADDR_WIDTH   (9),
    .CHECK_WIDTH  (64),
    .READ_LATENCY (2)
  ) u_bist (
    .clk           (clk_vec),
    .rst_n         (rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .mem_en        (bist_mem_en),
    .mem_write     (bist_mem_write),
    .mem_addr      (bist_mem_addr),
    .mem_wdata_bit (bist_mem_wdata),
    .mem_rdata     (rd_data)
  );

  // Busy is registered for the top's gate enable. A start raises it on its own edge, so that a second start pulse
  // in the next cycle is ignored.
  logic busy_next;

  assign run_start = start && !busy;
  assign busy_next = run_start || running || draining || !lookahead_idle || bist_busy;

  always_ff @(posedge clk_vec or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // Chains are stitched by the scan stage of the flow.
  assign scan_out = 8'd0;

endmodule
