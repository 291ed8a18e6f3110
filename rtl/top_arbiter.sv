// Pattern memory arbiter, from the queue candidates to the macros' address pins
//
// One read is granted a cycle: a demand candidate first, then a lookahead candidate, round robin among the sites
// within each class. The loader's line is written in the same cycle when the read leaves its bank free. Once the
// line has waited long enough to be urgent, lookahead reads of its bank are held back, but demand reads are not.
// The logic is kept shallow, since the path runs from the queue registers across the die to the macro pins.
module top_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // queue candidates
  input  logic [3:0]      candidate_valid,
  input  logic [3:0]      candidate_demand,
  input  logic [3:0][9:0] candidate_line,

  // loader line
  input  logic            write_valid,
  input  logic            write_urgent,
  input  logic [9:0]      write_line,

  input  logic            blocked,

  // grant
  output logic [3:0]      grant,
  output logic            read_valid,
  output logic [9:0]      read_line,
  output logic            write_go,

  // macro pins, one set per bank
  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][8:0] bank_address
);

  // Each site's priority is kept as a registered mask of the sites that go ahead of it, so a grant is one
  // AND-OR level deep rather than a rotation.
  logic [3:0][3:0] demand_ahead;
  logic [3:0][3:0] lookahead_ahead;

  // class requests
  logic [3:0] candidate_bank;
  logic [3:0] urgent_bank;
  logic [3:0] demand_request;
  logic [3:0] lookahead_request;
  logic       demand_any;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_bank[k] = candidate_line[k][9];
    end
  end

  assign urgent_bank = {4{write_valid && write_urgent}} & ~(candidate_bank ^ {4{write_line[9]}});
  assign demand_request = candidate_valid & candidate_demand & {4{!blocked}};
  assign lookahead_request = candidate_valid & ~candidate_demand & ~urgent_bank & {4{!blocked}};
  assign demand_any = demand_request != 4'd0;

  // grant
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grant[k] = demand_request[k] && (demand_request & demand_ahead[k]) == 4'd0 ||
                 lookahead_request[k] && !demand_any && (lookahead_request & lookahead_ahead[k]) == 4'd0;
    end
  end

  assign read_valid = grant != 4'd0;

  always_comb begin
    read_line = '0;
    for (int k = 0; k < 4; k++) begin
      read_line = read_line | {10{grant[k]}} & candidate_line[k];
    end
  end

  // loader write into the bank that the read leaves free
  logic [1:0] read_bank;

  assign read_bank[0] = (grant & ~candidate_bank) != 4'd0;
  assign read_bank[1] = (grant & candidate_bank) != 4'd0;
  assign write_go = write_valid && !blocked && !read_bank[write_line[9]];

  // macro pins
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = read_bank[b] || write_go && write_line[9] == 1'(b);
      bank_write[b] = !read_bank[b];
      bank_address[b] = read_bank[b] ? read_line[8:0] : write_line[8:0];
    end
  end

  // After a grant the site that was granted goes behind every other site of its class.
  function automatic logic [3:0][3:0] ahead_after(input logic [3:0] granted_site);
    logic [3:0][3:0] ahead;
    logic [1:0]      place_j;
    logic [1:0]      place_k;

    ahead = '0;
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          place_j = 2'(j - g - 1);
          place_k = 2'(k - g - 1);
          if (granted_site[g] && place_j < place_k) begin
            ahead[k][j] = 1'b1;
          end
        end
      end
    end
    return ahead;
  endfunction

  localparam logic [3:0][3:0] AHEAD_RESET = {4'b0111, 4'b0011, 4'b0001, 4'b0000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_ahead <= AHEAD_RESET;
      lookahead_ahead <= AHEAD_RESET;
    end else if (read_valid) begin
      if (demand_any) begin
        demand_ahead <= ahead_after(grant);
      end else begin
        lookahead_ahead <= ahead_after(grant);
      end
    end
  end

  // checks
  one_read: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (grant - 4'd1)) == 4'd0 && !(bank_enable[0] && !bank_write[0] && bank_enable[1] && !bank_write[1]));

endmodule
