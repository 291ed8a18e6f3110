// Output clamp of a site partition: each bit is ANDed with the inverse of the always-on iso_en
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = !iso_en;

  // Kit cells keep the clamps plain gates, so synthesis never folds them into the logic behind.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (data_in[i]),
      .B (pass),
      .X (data_out[i])
    );
  end

endmodule
