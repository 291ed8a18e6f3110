// Two-port 512x32 cache data macro with its BIST port
module sram_2p_512x32 (
  input  logic        clk,

  // port A
  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // port B
  input  logic        b_en,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  // BIST access, both ports
  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_a_write,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_en,
  input  logic        bist_b_write,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  // The datasheet asks for A_DLY and B_DLY tied high.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_en),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (~bist_a_write),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_en),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (~bist_b_write),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
