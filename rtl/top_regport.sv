// Register port: four-phase handshake on clk_reg and its crossing into clk_vec
//
// The request is registered in clk_reg, together with the address and data that the host holds, and its level is
// synchronised into clk_vec, where the access is carried out. The completion level comes back through a second
// synchroniser, the read data is copied into a clk_reg register, and reg_ack rises on the next edge if the clk_vec
// side has stayed out of reset. A clk_vec reset is seen in clk_reg at once and released through two flops, and it
// clears the completion synchroniser, so an access under way is sent again after the reset and never acknowledged
// with data that the reset cleared. The level sent to clk_vec falls once the completion is seen, so a clk_vec reset
// after the acknowledge never repeats the access.
module top_regport (
  // clk_reg side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk_vec side
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  output logic        access_req,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // host request
  logic req_q;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The words are taken once, as the request rises, and then held for the other domain.
  always_ff @(posedge clk_reg) begin
    if (reg_req && !req_q) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // clk_vec reset seen in clk_reg
  logic vec_up_n;
  logic vec_up;

  assign vec_up_n = rst_reg_n && rst_vec_n;

  reset_sync u_vec_up_sync (
    .clk       (clk_reg),
    .rst_in_n  (vec_up_n),
    .test_mode (test_mode),
    .rst_out_n (vec_up)
  );

  // completion from clk_vec
  logic done_sync;

  sync_2ff u_done_sync (
    .clk   (clk_reg),
    .rst_n (vec_up),
    .d     (access_done),
    .q     (done_sync)
  );

  // handshake
  // The read data is taken on one edge and acknowledged on the next, and only if the completion is still seen then.
  // A clk_vec reset that lands near the first edge has cleared the completion by the second, so the word that the
  // reset may have torn is never acknowledged.
  logic        send;
  logic        taken;
  logic [31:0] taken_data;
  logic        take;
  logic        ack_set;
  logic        ack_clear;

  assign take = send && req_q && done_sync && !reg_ack && !taken;
  assign ack_set = taken && done_sync;
  assign ack_clear = reg_ack && !req_q && !done_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      send <= 1'b0;
      taken <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      send <= req_q && !reg_ack && !done_sync;
      taken <= take;

      if (ack_set) begin
        reg_ack <= 1'b1;
        reg_rdata <= taken_data;
      end else if (ack_clear) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (take) begin
      taken_data <= access_rdata;
    end
  end

  // request into clk_vec
  sync_2ff u_req_sync (
    .clk   (clk_vec),
    .rst_n (rst_vec_n),
    .d     (send),
    .q     (access_req)
  );

endmodule
