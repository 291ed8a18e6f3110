`timescale 1ns/10ps

// Scan shift through every chain of the top and site netlists
module scan_shift_tb;

  // Chain lengths, written by the script from the flow's chain reports
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int RANDOM_CYCLES = 64;
  localparam int PATTERN_CYCLES = 32;
  localparam int MAX_REPORTS = 5;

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

  // Stream of one chain
  // A pseudo-random head, different for each chain, catches a wrong length or two chains crossed. Then 0011 and
  // 0101 pass the whole chain, so every flop holds both values and toggles on consecutive edges.
  int longest;

  function automatic logic stream_bit(input int chain, input int cycle);
    logic [31:0] hash;
    if (cycle < RANDOM_CYCLES) begin
      hash = (cycle + 1) * 32'h9e3779b1 + (chain + 1) * 32'h85ebca6b;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b3c6d;
      stream_bit = hash[31];
    end else if (cycle < RANDOM_CYCLES + PATTERN_CYCLES) begin
      stream_bit = cycle[1];
    end else begin
      stream_bit = cycle[0];
    end
  endfunction

  // Site resets during shift
  // A reset reaching a site would clear its chains, so any change on a site's rst_n is an error by itself.
  logic shifting;
  int reset_glitches;

  always @(dut.u_site0.rst_n, dut.u_site1.rst_n, dut.u_site2.rst_n, dut.u_site3.rst_n) begin
    if (shifting && {dut.u_site3.rst_n, dut.u_site2.rst_n, dut.u_site1.rst_n, dut.u_site0.rst_n} !== 4'b1111) begin
      reset_glitches++;
      if (reset_glitches <= MAX_REPORTS) begin
        $display("SCAN SHIFT ERROR at %0t: site rst_n %b%b%b%b (sites 3 to 0) during shift", $time,
          dut.u_site3.rst_n, dut.u_site2.rst_n, dut.u_site1.rst_n, dut.u_site0.rst_n);
      end
    end
  end

  // Shift and compare
  int mismatches[CHAINS];
  int cycles;
  int failed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    clk_vec = 1'b0;
    clk_reg = 1'b0;
    rst_vec_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    vdd_site_good = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    load_valid = 1'b0;
    load_data = '0;
    shifting = 1'b0;
    reset_glitches = 0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    cycles = RANDOM_CYCLES + 2 * PATTERN_CYCLES + longest;
    $display("SCAN SHIFT: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);

    #(HALF_PERIOD);
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);

      // scan_out shows the bit shifted in chain_length cycles earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) && scan_out[chain] !== stream_bit(chain, cycle - chain_length(chain))) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MAX_REPORTS) begin
            $display("SCAN SHIFT MISMATCH chain %0d cycle %0d: scan_out %b, scan_in of cycle %0d was %b", chain, cycle,
              scan_out[chain], cycle - chain_length(chain), stream_bit(chain, cycle - chain_length(chain)));
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end

      #(HALF_PERIOD / 2);
      clk_vec = 1'b1;
      #(HALF_PERIOD);
      clk_vec = 1'b0;
    end
    shifting = 1'b0;

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("SCAN SHIFT chain %0d (%0d flops): %0d mismatches", chain, chain_length(chain), mismatches[chain]);
      end
    end
    $display("chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0 && reset_glitches == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains with mismatches, %0d site reset changes", failed, reset_glitches);
    end
    $finish;
  end

endmodule
