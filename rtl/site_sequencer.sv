// Loop sequencer of a site
//
// The sequencer holds the issue address and presents it to the cache, advancing on every hit. The field of a vector
// comes back with its read data two cycles after issue and is decoded from the e1 stage, so loops are pushed with
// their body already under way, and a HALT or STOP drops the (up to two) younger vectors in flight. The loop stack
// keeps the innermost level in entry 0, so a loop end is one compare and a two-way select between registered
// addresses. A match loop leaves on the registered compare flag at the next edge, whether or not the current address
// hits.
module site_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // run control
  input  logic        start,
  input  logic [11:0] start_addr,
  input  logic        stop,
  output logic        running,
  output logic        halted,
  output logic        match_timeout,
  output logic        stack_error,

  // cache
  output logic        issue_req,
  output logic [11:0] issue_addr,
  input  logic        issue_hit,
  input  logic [15:0] field,
  output logic        loop_active,
  output logic [9:0]  loop_end_line,

  // vector in e1, put out at the next edge
  output logic        e1_valid,
  output logic [11:0] e1_addr,
  output logic        e1_match,
  output logic [3:0]  e1_epoch,
  output logic        pipeline_active,

  // compare flag
  input  logic        match_flag,
  output logic        match_entry,
  output logic [3:0]  match_epoch
);

  localparam logic [3:0] OP_SETC = 4'd1;
  localparam logic [3:0] OP_LOOP = 4'd2;
  localparam logic [3:0] OP_MATCH = 4'd3;
  localparam logic [3:0] OP_HALT = 4'd4;

  logic [11:0] addr_q;
  logic        running_q;
  logic [11:0] count_q;
  logic [3:0]  epoch_q;

  logic        e0_valid;
  logic [11:0] e0_addr;
  logic        e0_match;
  logic [3:0]  e0_epoch;

  // loop stack, entry 0 innermost
  typedef struct packed {
    logic [11:0] top;
    logic [11:0] last;
    logic [11:0] fall;
    logic [11:0] count;
    logic        match;
    logic        endless;
  } level_t;

  logic   level_valid [4];
  level_t level       [4];

  // field decode
  logic [3:0]  opcode;
  logic [11:0] operand;
  logic        decode;
  logic        do_setc;
  logic        do_halt;
  logic        loop_request;

  assign opcode = field[15:12];
  assign operand = field[11:0];
  assign decode = e1_valid && running_q;
  assign do_setc = decode && opcode == OP_SETC;
  assign do_halt = decode && opcode == OP_HALT;
  assign loop_request = decode && (opcode == OP_LOOP || opcode == OP_MATCH);

  // loop end and match exit
  logic issue_fire;
  logic in_match;
  logic at_end;
  logic last_pass;
  logic match_exit;

  assign issue_req = running_q;
  assign issue_addr = addr_q;
  assign issue_fire = running_q && issue_hit;
  assign in_match = level_valid[0] && level[0].match;
  assign at_end = level_valid[0] && addr_q == level[0].last;
  assign last_pass = level[0].count == 12'd0 && !level[0].endless;
  assign match_exit = running_q && in_match && match_flag;

  // Decisions for a hit and for a miss
  // The tag lookup answers late in the cycle, so every decision that depends on it is made for both answers
  // here, and issue_hit picks one of them just ahead of the registers. Index 1 is the hit.
  logic [1:0] repeat_if;
  logic [1:0] pop_if;
  logic [1:0] overflow_if;
  logic [1:0] push_if;
  logic [1:0] kill_if;
  logic [1:0] mark_if;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      repeat_if[h] = h == 1 && running_q && at_end && !last_pass && !match_exit;
      pop_if[h] = match_exit || (h == 1 && running_q && at_end && last_pass);
      overflow_if[h] = loop_request && level_valid[3] && !pop_if[h];
      push_if[h] = loop_request && !overflow_if[h];
      kill_if[h] = do_halt || overflow_if[h] || (running_q && stop);
      mark_if[h] = push_if[h] && opcode == OP_MATCH;
    end
  end

  logic overflow;
  logic kill;

  assign overflow = issue_hit ? overflow_if[1] : overflow_if[0];
  assign kill = issue_hit ? kill_if[1] : kill_if[0];

  // Match vectors: the two younger vectors in flight join the new entry when its MATCH is decoded.
  logic       mark;
  logic [3:0] epoch_next;

  assign mark = issue_hit ? mark_if[1] : mark_if[0];
  assign epoch_next = epoch_q + 4'd1;
  assign match_entry = mark;
  assign match_epoch = epoch_q;

  // next issue address and stack, for a hit and for a miss
  logic [11:0] new_count;
  level_t      new_level;
  logic [11:0] addr_if        [2];
  logic        level_valid_if [2][4];
  level_t      level_if       [2][4];

  assign new_count = count_q == 12'd0 ? 12'd0 : count_q - 12'd1;
  assign new_level = '{
    top: e1_addr + 12'd1,
    last: operand,
    fall: operand + 12'd1,
    count: new_count,
    match: opcode == OP_MATCH,
    endless: opcode == OP_MATCH && count_q == 12'd0
  };

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (match_exit) begin
        addr_if[h] = level[0].fall;
      end else if (h == 1 && running_q) begin
        if (at_end) begin
          addr_if[h] = last_pass ? level[0].fall : level[0].top;
        end else begin
          addr_if[h] = addr_q + 12'd1;
        end
      end else begin
        addr_if[h] = addr_q;
      end

      for (int i = 0; i < 4; i++) begin
        level_valid_if[h][i] = level_valid[i];
        level_if[h][i] = level[i];
      end

      if (push_if[h] && !pop_if[h]) begin
        level_valid_if[h][0] = 1'b1;
        level_if[h][0] = new_level;
        for (int i = 1; i < 4; i++) begin
          level_valid_if[h][i] = level_valid[i - 1];
          level_if[h][i] = level[i - 1];
        end
      end else if (pop_if[h] && !push_if[h]) begin
        for (int i = 0; i < 3; i++) begin
          level_valid_if[h][i] = level_valid[i + 1];
          level_if[h][i] = level[i + 1];
        end
        level_valid_if[h][3] = 1'b0;
      end else if (push_if[h]) begin
        level_if[h][0] = new_level;
      end else if (repeat_if[h]) begin
        level_if[h][0].count = level[0].count - 12'd1;
      end
    end
  end

  // run state and issue address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      addr_q <= '0;
      halted <= 1'b0;
      match_timeout <= 1'b0;
      stack_error <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      addr_q <= start_addr;
      halted <= 1'b0;
      match_timeout <= 1'b0;
      stack_error <= 1'b0;
    end else begin
      if (kill) begin
        running_q <= 1'b0;
        halted <= 1'b1;
      end

      if (overflow) begin
        stack_error <= 1'b1;
      end

      if (issue_fire && at_end && last_pass && level[0].match && !match_exit) begin
        match_timeout <= 1'b1;
      end

      addr_q <= issue_hit ? addr_if[1] : addr_if[0];
    end
  end

  // count register and entry number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      epoch_q <= '0;
    end else begin
      if (start) begin
        count_q <= '0;
      end else if (do_setc) begin
        count_q <= operand;
      end

      if (mark) begin
        epoch_q <= epoch_next;
      end
    end
  end

  // e0 and e1 stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
    end else if (start) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      e0_valid <= issue_fire && !kill;
      e1_valid <= e0_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    e0_addr <= addr_q;
    e0_match <= in_match || mark;
    e0_epoch <= mark ? epoch_next : epoch_q;
    e1_addr <= e0_addr;
    e1_match <= e0_match || mark;
    e1_epoch <= mark ? epoch_next : e0_epoch;
  end

  // loop stack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        level_valid[i] <= 1'b0;
      end
    end else if (start) begin
      for (int i = 0; i < 4; i++) begin
        level_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        level_valid[i] <= issue_hit ? level_valid_if[1][i] : level_valid_if[0][i];
      end
    end
  end

  // Only the valid flags carry a reset, since an entry's fields are read only while its valid bit is set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level[i] <= issue_hit ? level_if[1][i] : level_if[0][i];
    end
  end

  assign running = running_q;
  assign loop_active = level_valid[0];
  assign loop_end_line = level[0].last[11:2];
  assign pipeline_active = running_q || e0_valid || e1_valid;

  // checks
  logic        exit_q;
  logic [11:0] exit_addr_q;
  logic        overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      exit_q <= match_exit && !start;
      overflow_q <= overflow && !start;
    end
  end

  always_ff @(posedge clk) begin
    exit_addr_q <= level[0].fall;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a match exit reaches the issue address one cycle after the flag
      if (exit_q) begin
        assert (addr_q == exit_addr_q);
      end

      // a push onto a full stack stops the site with its status bit
      if (overflow_q) begin
        assert (stack_error && !running_q);
      end

      // stack levels fill from entry 0
      for (int i = 1; i < 4; i++) begin
        assert (!level_valid[i] || level_valid[i - 1]);
      end
    end
  end

endmodule
