// Two-entry line request queue of one site, registered beside the site's request pins
//
// A request is registered at E1 into a free entry. The queue offers the arbiter one registered candidate a cycle,
// its demand entry if it has one and otherwise its older entry. An entry leaves when it is granted, when its line
// is granted to another site in the same cycle, or when its line is already between E2 and E4. That last case is
// found as the request arrives, and such an entry is kept out of arbitration. Every entry that leaves owes the site
// a credit, and the credits go back one pulse a cycle.
module top_request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  // site request pins, after the clamp
  input  logic       req_valid,
  input  logic       req_demand,
  input  logic [9:0] req_line,
  output logic       req_credit,

  // arbiter
  output logic       candidate_valid,
  output logic       candidate_demand,
  output logic [9:0] candidate_line,
  input  logic       granted,
  input  logic       grant_valid,
  input  logic [9:0] grant_line,

  // reads already past E2
  input  logic       stage2_valid,
  input  logic [9:0] stage2_line,
  input  logic       stage3_valid,
  input  logic [9:0] stage3_line,
  input  logic       bus_valid,
  input  logic [9:0] bus_line,

  output logic [1:0] merges,
  output logic       demand_queued,
  output logic       active,

  // checks only
  input  logic       other_demand,
  input  logic       blocked
);

  logic [1:0]      entry_valid;
  logic [1:0]      entry_demand;
  logic [1:0][9:0] entry_line;
  logic [1:0]      entry_hit;
  logic            older;
  logic            candidate_slot;
  logic [1:0]      owed;

  // leaving entries
  logic [1:0] leave_read;
  logic [1:0] leave_merge;
  logic [1:0] leave;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      leave_read[i] = granted && candidate_slot == 1'(i);
      leave_merge[i] = entry_valid[i] && !leave_read[i] && (entry_hit[i] || grant_valid && entry_line[i] == grant_line);
      leave[i] = leave_read[i] || leave_merge[i];
    end
  end

  // A new request takes slot 0 unless that slot is held. The credits then keep slot 1 free.
  logic       insert_slot;
  logic       incoming_hit;
  logic [1:0] insert;

  assign insert_slot = entry_valid[0];
  assign insert[0] = req_valid && !insert_slot;
  assign insert[1] = req_valid && insert_slot;

  // The lines granted this cycle and held at E2 and E3 are the ones between E2 and E4 on the next cycle. The site
  // registered its request on the edge that put the line on the bus, so it already waits for that line and
  // captures it; reading it again would waste a slot.
  assign incoming_hit = grant_valid && req_line == grant_line || stage2_valid && req_line == stage2_line ||
                        stage3_valid && req_line == stage3_line || bus_valid && req_line == bus_line;

  // next entries
  logic [1:0]      next_valid;
  logic [1:0]      next_demand;
  logic [1:0][9:0] next_line;
  logic [1:0]      next_hit;
  logic            next_older;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_valid[i] = !clear && (entry_valid[i] && !leave[i] || insert[i]);
      next_demand[i] = insert[i] ? req_demand : entry_demand[i];
      next_line[i] = insert[i] ? req_line : entry_line[i];
      next_hit[i] = insert[i] && incoming_hit;
    end
  end

  assign next_older = req_valid ? !insert_slot : older;

  // next candidate
  logic [1:0] eligible;
  logic [1:0] eligible_demand;
  logic       next_slot;

  assign eligible = next_valid & ~next_hit;
  assign eligible_demand = eligible & next_demand;

  always_comb begin
    if (eligible == 2'b11) begin
      if (eligible_demand == 2'b01) begin
        next_slot = 1'b0;
      end else if (eligible_demand == 2'b10) begin
        next_slot = 1'b1;
      end else begin
        next_slot = next_older;
      end
    end else begin
      next_slot = eligible[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_hit <= '0;
      older <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_slot <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      entry_hit <= next_hit;
      older <= next_older;
      candidate_valid <= eligible != 2'b00;
      candidate_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    entry_demand <= next_demand;
    entry_line <= next_line;
    candidate_demand <= next_demand[next_slot];
    candidate_line <= next_line[next_slot];
  end

  // credits owed, returned one a cycle
  logic [1:0] leave_count;
  logic [1:0] owed_total;

  assign leave_count = 2'(leave[0]) + 2'(leave[1]);
  assign owed_total = owed + leave_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      req_credit <= 1'b0;
      merges <= '0;
    end else if (clear) begin
      owed <= '0;
      req_credit <= 1'b0;
      merges <= '0;
    end else begin
      owed <= owed_total - 2'(owed_total != 2'd0);
      req_credit <= owed_total != 2'd0;
      merges <= 2'(leave_merge[0]) + 2'(leave_merge[1]);
    end
  end

  assign demand_queued = (entry_valid & entry_demand) != 2'b00;
  assign active = entry_valid != 2'b00 || req_valid || owed != 2'd0 || req_credit || merges != 2'd0;

  // checks
  logic [2:0] credits_out;

  assign credits_out = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(owed) + 3'(req_credit) + 3'(req_valid);

  queue_depth: assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && entry_valid == 2'b11));

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) clear || credits_out <= 3'd2);

  // A demand entry with no other demand queued anywhere leaves in the cycle after it arrives, read or merged.
  logic demand_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_arrival <= 1'b0;
    end else begin
      demand_arrival <= req_valid && req_demand && !clear;
    end
  end

  demand_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !demand_arrival || blocked || clear || other_demand || (entry_valid & entry_demand) == 2'b11 ||
    (leave & entry_valid & entry_demand) != 2'b00);

endmodule
