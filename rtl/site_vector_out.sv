// Vector output registers at the south edge (E2)
module site_vector_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vector_valid,
  input  logic [47:0] vector_code,
  output logic [47:0] code,
  output logic        code_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      code_valid <= 1'b0;
    end else begin
      code <= vector_valid ? vector_code : 48'd0;
      code_valid <= vector_valid;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // code is zero whenever no vector is played
      assert (code_valid || code == 48'd0);
    end
  end

endmodule
