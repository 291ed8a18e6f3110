// Copy of the clamp enable, registered beside the south clamps of one site
//
// The enable from power control crosses the whole die and arrives too late for the site's vector outputs, so each
// site's south clamps take a local copy. The copy registers the same next value as power control's own isolation
// flop, and its power-loss flop is set by the same asynchronous pin condition, so the copy and iso_en always agree.
module iso_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic loss_set_n,
  input  logic loss_clear,
  input  logic isolate_next,
  output logic iso_en
);

  logic isolate;
  logic loss_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolate <= 1'b1;
    end else begin
      isolate <= isolate_next;
    end
  end

  // The power-loss flop is held active low, so that it maps onto a flop with a reset and keeps the name loss_n,
  // by which the crossing list names it.
  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss_n <= 1'b0;
    end else if (!rst_n || loss_clear) begin
      loss_n <= 1'b1;
    end
  end

  assign iso_en = !test_mode && (isolate || !loss_n);

endmodule
