// Compare unit of a site
//
// Each vector put out is written into a 32-entry ring with its compare mask, address, match mark and entry number.
// The entry is read back ROUND_TRIP edges later, on the edge that registers the returned fail bits, and compared in
// the following cycle. Match vectors only set the compare flag, and only for the current entry number. Every other
// failing compare is counted, and the first eight are logged.
module site_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  round_trip,

  // vector put out at this edge
  input  logic        vector_valid,
  input  logic [11:0] vector_addr,
  input  logic [23:0] vector_mask,
  input  logic        vector_match,
  input  logic [3:0]  vector_epoch,

  // formatter returns
  input  logic [23:0] fail,

  // match loops
  input  logic        match_entry,
  input  logic [3:0]  match_epoch,
  output logic        match_flag,

  // run state
  input  logic        pipeline_active,
  input  logic [31:0] cycle_count,
  output logic        draining,

  // results
  output logic [31:0] fail_count,
  output logic        log_full,
  input  logic [2:0]  log_index,
  output logic [11:0] log_addr,
  output logic [31:0] log_cycle,
  output logic [23:0] log_bits
);

  // delay ring
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic        entry_valid [32];
  logic [11:0] entry_addr  [32];
  logic [23:0] entry_mask  [32];
  logic        entry_match [32];
  logic [3:0]  entry_epoch [32];

  assign read_index = write_index - round_trip;

  // A vector with no compared pin can neither fail nor answer, so it takes no entry.
  logic store;

  assign store = vector_valid && vector_mask != 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      for (int i = 0; i < 32; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      write_index <= write_index + 5'd1;
      for (int i = 0; i < 32; i++) begin
        if (start) begin
          entry_valid[i] <= 1'b0;
        end else if (write_index == 5'(i)) begin
          entry_valid[i] <= store;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (store && write_index == 5'(i)) begin
        entry_addr[i] <= vector_addr;
        entry_mask[i] <= vector_mask;
        entry_match[i] <= vector_match;
        entry_epoch[i] <= vector_epoch;
      end
    end
  end

  // fail register and the entry read beside it
  logic [23:0] fail_q;
  logic        check_valid;
  logic [11:0] check_addr;
  logic [23:0] check_mask;
  logic        check_match;
  logic [3:0]  check_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= entry_valid[read_index] && !start;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= fail;
    check_addr <= entry_addr[read_index];
    check_mask <= entry_mask[read_index];
    check_match <= entry_match[read_index];
    check_epoch <= entry_epoch[read_index];
  end

  // masked compare
  logic [23:0] masked;
  logic        any_fail;
  logic        answer;
  logic        counted;

  assign masked = fail_q & check_mask;
  assign any_fail = masked != 24'd0;
  assign answer = check_valid && check_match && !any_fail && check_epoch == match_epoch;
  assign counted = check_valid && !check_match && any_fail;

  // compare flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_flag <= 1'b0;
    end else if (start || match_entry) begin
      match_flag <= 1'b0;
    end else if (answer) begin
      match_flag <= 1'b1;
    end
  end

  // fail count and log
  logic [3:0]  log_count;
  logic [11:0] logged_addr  [8];
  logic [31:0] logged_cycle [8];
  logic [23:0] logged_bits  [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
      log_count <= '0;
    end else if (start) begin
      fail_count <= '0;
      log_count <= '0;
    end else if (counted) begin
      fail_count <= fail_count + 32'd1;
      if (!log_count[3]) begin
        log_count <= log_count + 4'd1;
      end
    end
  end

  // The cycle count has moved on by ROUND_TRIP since the vector left, and ROUND_TRIP is fixed while busy.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (counted && log_count == 4'(i)) begin
        logged_addr[i] <= check_addr;
        logged_cycle[i] <= cycle_count - 32'(round_trip);
        logged_bits[i] <= masked;
      end
    end
  end

  assign log_full = log_count[3];

  // log readback, entries not yet written read as zero
  logic log_present;

  assign log_present = {1'b0, log_index} < log_count;
  assign log_addr = log_present ? logged_addr[log_index] : 12'd0;
  assign log_cycle = log_present ? logged_cycle[log_index] : 32'd0;
  assign log_bits = log_present ? logged_bits[log_index] : 24'd0;

  // Drain: the last vector's returns are compared ROUND_TRIP + 1 edges after it leaves. The count keeps busy,
  // which is registered once more, high until ROUND_TRIP + 3 edges after that vector.
  logic [5:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (pipeline_active) begin
      drain_count <= 6'(round_trip) + 6'd2;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign draining = drain_count != 6'd0;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (round_trip >= 5'd2);
      assert (log_count <= 4'd8);
    end
  end

endmodule
