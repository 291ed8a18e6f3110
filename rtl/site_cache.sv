// Site pattern cache and its two data macros
//
// The cache holds 128 lines in 32 sets of four ways, with tags, valid and pinned bits in flip-flops and the data in
// two 512x32 two-port macros at {way, set, vector}. Port A writes a line from a full lookahead buffer in four cycles,
// vector 0 first, and the way counts as filling from the first write. Port B reads one vector a cycle for the
// sequencer, from a valid line or from a vector of the filling line written on an earlier edge, so the two ports
// never address one entry in one cycle. Invalidates from the bus are registered once, then clear the line and cancel
// its fill.
module site_cache (
  input  logic         clk,
  input  logic         rst_n,

  // sequencer
  input  logic         issue_req,
  input  logic [11:0]  issue_addr,
  output logic         issue_hit,
  output logic         issue_line_present,
  output logic [63:0]  rd_data,
  input  logic         loop_active,

  // lookahead
  input  logic [9:0]   probe_line,
  output logic         probe_present,
  input  logic         fill_valid,
  input  logic [9:0]   fill_line,
  input  logic [255:0] fill_data,
  output logic         fill_done,
  input  logic         flush,

  // invalidates
  input  logic         bus_inv_valid,
  input  logic [9:0]   bus_inv_line,

  // march BIST
  input  logic         bist_busy,
  input  logic         bist_mem_en,
  input  logic         bist_mem_write,
  input  logic [8:0]   bist_mem_addr,
  input  logic         bist_mem_wdata
);

  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int ENTRIES = SETS * WAYS;

  // Tag state, one entry per {set, way}
  logic [ENTRIES-1:0][4:0] tag_q;
  logic [ENTRIES-1:0]      valid_q;
  logic [ENTRIES-1:0]      pinned_q;
  logic [SETS-1:0][1:0]    pointer_q;

  // Fill under way
  // Only one line is filled at a time, so its way and written count stand for the filling bits of every way. The
  // lookahead holds fill_line until fill_done.
  logic       fill_active_q;
  logic [1:0] fill_way_q;
  logic [1:0] fill_vector_q;
  logic [4:0] fill_set;
  logic [4:0] fill_tag;

  assign fill_set = fill_line[4:0];
  assign fill_tag = fill_line[9:5];

  // Registered invalidate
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

  // Issue lookup
  logic [4:0]      issue_set;
  logic [4:0]      issue_tag;
  logic [1:0]      issue_vector;
  logic            issue_filling;
  logic [WAYS-1:0] issue_valid;
  logic [WAYS-1:0] issue_pinned;
  logic [WAYS-1:0] issue_valid_match;
  logic [WAYS-1:0] issue_way_hit;
  logic [1:0]      issue_way;

  assign issue_set = issue_addr[6:2];
  assign issue_tag = issue_addr[11:7];
  assign issue_vector = issue_addr[1:0];
  assign issue_filling = fill_active_q && issue_addr[11:2] == fill_line;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      issue_valid[w] = valid_q[{issue_set, 2'(w)}];
      issue_pinned[w] = pinned_q[{issue_set, 2'(w)}];
      issue_valid_match[w] = issue_valid[w] && tag_q[{issue_set, 2'(w)}] == issue_tag;
      issue_way_hit[w] = issue_valid_match[w] || (issue_filling && fill_way_q == 2'(w) && issue_vector < fill_vector_q);
    end
  end

  assign issue_way = {issue_way_hit[3] || issue_way_hit[2], issue_way_hit[3] || issue_way_hit[1]};
  assign issue_hit = |issue_way_hit;
  assign issue_line_present = |issue_valid_match || issue_filling;

  // Port B read
  logic       read_en;
  logic [8:0] read_addr;

  assign read_en = issue_req && issue_hit;
  assign read_addr = {issue_way, issue_set, issue_vector};

  // Probe and invalidate lookup
  // A registered invalidate takes this lookup for its cycle, and the lookahead ignores probe_present then.
  logic [9:0]      lookup_line;
  logic [4:0]      lookup_set;
  logic [4:0]      lookup_tag;
  logic [WAYS-1:0] lookup_match;

  assign lookup_line = inv_valid_q ? inv_line_q : probe_line;
  assign lookup_set = lookup_line[4:0];
  assign lookup_tag = lookup_line[9:5];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_match[w] = valid_q[{lookup_set, 2'(w)}] && tag_q[{lookup_set, 2'(w)}] == lookup_tag;
    end
  end

  assign probe_present = |lookup_match || (fill_active_q && probe_line == fill_line);

  // Fill control
  logic fill_line_invalidated;
  logic fill_cancel;
  logic fill_finish;
  logic fill_start;

  assign fill_line_invalidated = inv_valid_q && inv_line_q == fill_line;
  assign fill_cancel = fill_active_q && fill_line_invalidated;
  assign fill_finish = fill_active_q && fill_vector_q == 2'd3 && !fill_line_invalidated;
  assign fill_done = fill_cancel || fill_finish;

  // Victim choice
  // The way that port B reads on this edge is never taken, so that vector 0 of the new line cannot be written
  // into the entry being read.
  logic [WAYS-1:0] read_exclude;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] candidates;
  logic [1:0]      fill_pointer;
  logic [1:0]      victim_way;

  assign read_exclude = issue_way_hit & {WAYS{issue_req && issue_set == fill_set}};
  assign fill_pointer = pointer_q[fill_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free_ways[w] = !valid_q[{fill_set, 2'(w)}];
      candidates[w] = !pinned_q[{fill_set, 2'(w)}] && !read_exclude[w];
    end
  end

  always_comb begin
    victim_way = fill_pointer;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (candidates[2'(fill_pointer + 2'(k))]) begin
        victim_way = 2'(fill_pointer + 2'(k));
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign fill_start = fill_valid && !fill_active_q && !fill_line_invalidated && !flush && |candidates;

  // Fill sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active_q <= 1'b0;
      fill_way_q <= '0;
      fill_vector_q <= '0;
    end else if (flush) begin
      fill_active_q <= 1'b0;
      fill_vector_q <= '0;
    end else if (fill_start) begin
      fill_active_q <= 1'b1;
      fill_way_q <= victim_way;
      fill_vector_q <= 2'd1;
    end else if (fill_cancel) begin
      fill_active_q <= 1'b0;
      fill_vector_q <= '0;
    end else if (fill_active_q) begin
      fill_active_q <= fill_vector_q != 2'd3;
      fill_vector_q <= fill_vector_q + 2'd1;
    end
  end

  // Pinning
  logic issue_set_pin_full;
  logic pin_read;

  assign issue_set_pin_full = (issue_pinned[0] && issue_pinned[1] && (issue_pinned[2] || issue_pinned[3]))
                           || (issue_pinned[2] && issue_pinned[3] && (issue_pinned[0] || issue_pinned[1]));
  assign pin_read = read_en && loop_active && !issue_set_pin_full;

  // Update masks
  logic [ENTRIES-1:0] start_mask;
  logic [ENTRIES-1:0] fill_way_mask;
  logic [ENTRIES-1:0] inv_mask;
  logic [ENTRIES-1:0] pin_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      start_mask[e] = fill_start && {fill_set, victim_way} == 7'(e);
      fill_way_mask[e] = fill_active_q && {fill_set, fill_way_q} == 7'(e);
      inv_mask[e] = inv_valid_q && lookup_match[e % WAYS] && lookup_set == 5'(e / WAYS);
      pin_mask[e] = pin_read && {issue_set, issue_way} == 7'(e);
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (flush) begin
      valid_q <= '0;
    end else if (fill_finish) begin
      valid_q <= (valid_q & ~inv_mask & ~start_mask) | fill_way_mask;
    end else begin
      valid_q <= valid_q & ~inv_mask & ~start_mask;
    end
  end

  // Pinned bits
  // A victim is never pinned, so a fill start leaves the pinned bits alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pinned_q <= '0;
    end else if (flush || !loop_active) begin
      pinned_q <= '0;
    end else if (fill_cancel) begin
      pinned_q <= (pinned_q | pin_mask) & ~inv_mask & ~fill_way_mask;
    end else begin
      pinned_q <= (pinned_q | pin_mask) & ~inv_mask;
    end
  end

  // Tags and victim pointers
  // A fill writes its tag and moves its set's pointer in its first cycle, from its registered way, so that the
  // victim choice drives neither. Nothing reads them earlier: the filling way is invalid until the fill finishes,
  // and no other fill starts while this one runs.
  logic fill_first;

  assign fill_first = fill_active_q && fill_vector_q == 2'd1;

  always_ff @(posedge clk) begin
    if (fill_first) begin
      tag_q[{fill_set, fill_way_q}] <= fill_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (fill_first) begin
      pointer_q[fill_set] <= fill_way_q + 2'd1;
    end
  end

  // Port A write
  logic        write_en;
  logic [1:0]  write_way;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  assign write_en = fill_start || (fill_active_q && !fill_line_invalidated);
  assign write_way = fill_active_q ? fill_way_q : victim_way;
  assign write_addr = {write_way, fill_set, fill_vector_q};
  assign write_data = fill_data[{fill_vector_q, 6'd0} +: 64];

  // Data macros
  logic        bist_write_en;
  logic        bist_read_en;
  logic [31:0] bist_wdata;
  logic [31:0] read_data_lo;
  logic [31:0] read_data_hi;

  assign bist_write_en = bist_mem_en && bist_mem_write;
  assign bist_read_en = bist_mem_en && !bist_mem_write;
  assign bist_wdata = {32{bist_mem_wdata}};

  sram_2p_512x32 u_data_lo (
    .clk          (clk),
    .a_en         (write_en),
    .a_write      (1'b1),
    .a_addr       (write_addr),
    .a_wdata      (write_data[31:0]),
    .a_rdata      (),
    .b_en         (read_en),
    .b_write      (1'b0),
    .b_addr       (read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (read_data_lo),
    .bist_en      (bist_busy),
    .bist_a_en    (bist_write_en),
    .bist_a_write (1'b1),
    .bist_a_addr  (bist_mem_addr),
    .bist_a_wdata (bist_wdata),
    .bist_b_en    (bist_read_en),
    .bist_b_write (1'b0),
    .bist_b_addr  (bist_mem_addr),
    .bist_b_wdata (32'd0)
  );

  sram_2p_512x32 u_data_hi (
    .clk          (clk),
    .a_en         (write_en),
    .a_write      (1'b1),
    .a_addr       (write_addr),
    .a_wdata      (write_data[63:32]),
    .a_rdata      (),
    .b_en         (read_en),
    .b_write      (1'b0),
    .b_addr       (read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (read_data_hi),
    .bist_en      (bist_busy),
    .bist_a_en    (bist_write_en),
    .bist_a_write (1'b1),
    .bist_a_addr  (bist_mem_addr),
    .bist_a_wdata (bist_wdata),
    .bist_b_en    (bist_read_en),
    .bist_b_write (1'b0),
    .bist_b_addr  (bist_mem_addr),
    .bist_b_wdata (32'd0)
  );

  // Read data register beside the macros
  always_ff @(posedge clk) begin
    rd_data <= {read_data_hi, read_data_lo};
  end

  // Checks
  logic [ENTRIES-1:0]      held;
  logic [ENTRIES-1:0][4:0] held_tag;

  assign held = valid_q | fill_way_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held_tag[e] = fill_first && fill_way_mask[e] ? fill_tag : tag_q[e];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_en && read_en && write_addr == read_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_en || issue_valid[issue_way] || (issue_filling && issue_way == fill_way_q && issue_vector < fill_vector_q));

  assert property (@(posedge clk) disable iff (!rst_n)
    !fill_active_q || (fill_valid && !valid_q[{fill_set, fill_way_q}] && held_tag[{fill_set, fill_way_q}] == fill_tag));

  assert property (@(posedge clk) disable iff (!rst_n)
    !fill_start || (!pinned_q[{fill_set, victim_way}] && !read_exclude[victim_way]));

  for (genvar s = 0; s < SETS; s++) begin : g_set_checks
    assert property (@(posedge clk) disable iff (!rst_n)
      pinned_q[WAYS*s +: WAYS] != 4'b1111 && (pinned_q[WAYS*s +: WAYS] & ~held[WAYS*s +: WAYS]) == 4'b0000);

    for (genvar i = 0; i < WAYS; i++) begin : g_way
      for (genvar j = i + 1; j < WAYS; j++) begin : g_other
        assert property (@(posedge clk) disable iff (!rst_n)
          !(held[WAYS*s+i] && held[WAYS*s+j] && held_tag[WAYS*s+i] == held_tag[WAYS*s+j]));
      end
    end
  end

endmodule
