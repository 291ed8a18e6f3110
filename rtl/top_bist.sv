// March BIST of the eight pattern memory macros, all run together and checked in the E3 capture registers
module top_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,

  // macro BIST ports
  output logic         mem_enable,
  output logic         mem_write,
  output logic [8:0]   mem_address,
  output logic         mem_data,
  input  logic [511:0] read_data
);

  march_bist #(
    .ADDR_WIDTH   (9),
    .CHECK_WIDTH  (512),
    .READ_LATENCY (2)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .mem_en        (mem_enable),
    .mem_write     (mem_write),
    .mem_addr      (mem_address),
    .mem_wdata_bit (mem_data),
    .mem_rdata     (read_data)
  );

endmodule
