// Copy of the clamp enable, registered beside the south clamps of one site
//
// The enable from power control crosses the whole die and arrives too late for the site's vector outputs, so each
// site's south clamps take a local copy. The copy registers the same next value as power control's own isolation
// flop. A low at its power-loss pin input closes the clamps at once, without a clock, and otherwise the copy follows
// power control's power-loss state, which it takes through a local synchroniser. The pin can reach this copy and
// power control at different times, so the copy keeps its own power-loss state only until power control's state
// has had time to arrive, and then takes that state.
module iso_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic loss_set_n,
  input  logic loss_state,
  input  logic isolate_next,
  output logic iso_en
);

  logic isolate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolate <= 1'b1;
    end else begin
      isolate <= isolate_next;
    end
  end

  // power control's state
  logic loss_seen;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_loss_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loss_state),
    .q     (loss_seen)
  );

  // Hold after the pin
  // The pin reaches power control at most a cycle after this copy, and its state then takes up to three edges to
  // get here, so the copy holds its own power-loss state for four edges after the pin returns high. The chain also
  // synchronises the pin's release, so that loss_n never sees it.
  logic [3:0] hold_n;

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      hold_n <= '0;
    end else begin
      hold_n <= {hold_n[2:0], 1'b1};
    end
  end

  // The power-loss flop is held active low, so that it maps onto a flop with a reset and keeps the name loss_n,
  // by which the crossing list names it.
  logic loss_n;

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss_n <= 1'b0;
    end else begin
      loss_n <= hold_n[3] && !loss_seen;
    end
  end

  assign iso_en = !test_mode && (isolate || !loss_n);

endmodule
