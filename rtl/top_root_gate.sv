// Root clock gate with its enable register on the same ungated branch
module top_root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_mode,
  output logic enable,
  output logic gclk
);

  // The gate is open in reset, so that every register behind it sees clock edges while its reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

endmodule
