// Site power control, stale flags and root clock gate enables
//
// Standby entry raises iso_en, asserts the site resets a cycle later and runs the site clocks for a few cycles
// before stopping them. Power-up releases the resets with the clocks running, waits four cycles and then drops
// iso_en. A low on vdd_site_good sets the power-loss flop at once, which raises iso_en without waiting for a clock,
// and its synchronised copy takes the sites into standby until software clears it. The stale flags and gate enables
// stay on the free clock.
module top_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_pin_n,
  input  logic       test_mode,
  input  logic       vdd_site_good,

  // software
  input  logic       standby_request,
  input  logic       power_loss_clear,
  output logic       site_ready,
  output logic       in_standby,
  output logic       power_loss,
  output logic       site_power_good,

  // sites
  output logic       iso_en,
  output logic       isolate_next,
  output logic       loss_set_n,
  output logic       loss_state,
  output logic       site_rst_n,
  output logic       site_held,
  input  logic [3:0] site_busy,
  input  logic [3:0] site_access,
  input  logic [3:0] site_start_open,

  // stale flags
  input  logic       bus_inv_valid,
  input  logic [3:0] stale_clear,
  output logic [3:0] site_stale,

  // root clock gates
  input  logic [3:0] site_gate,
  output logic [3:0] site_gate_next,
  input  logic       pipe_active,
  output logic       pipe_gate_next,
  input  logic       loader_active,
  output logic       loader_gate_next
);

  // Power loss: any low on the pin sets the flop asynchronously. Test mode keeps the set off, so that shifting
  // never depends on the site supply.
  // The flop is held active low, so that it maps onto a flop with a reset and keeps the name loss_n, by which
  // the crossing list names it.
  logic loss_n;
  logic loss;

  assign loss_set_n = vdd_site_good || test_mode;

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss_n <= 1'b0;
    end else if (!rst_n || power_loss_clear) begin
      loss_n <= 1'b1;
    end
  end

  assign loss = !loss_n;
  assign loss_state = loss;

  logic loss_sync;
  logic good_sync;

  sync_2ff u_loss_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loss),
    .q     (loss_sync)
  );

  sync_2ff u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vdd_site_good),
    .q     (good_sync)
  );

  // power sequence
  typedef enum logic [1:0] {
    OFF,
    POWER_UP,
    ON,
    ENTRY
  } power_state_t;

  power_state_t state;
  logic [2:0]   count;
  logic         isolate;
  logic         site_reset;
  logic         power_wanted;

  assign power_wanted = !standby_request && !loss_sync && good_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
      isolate <= 1'b1;
      site_reset <= 1'b1;
    end else begin
      isolate <= isolate_next;

      case (state)
        OFF: begin
          count <= '0;
          if (power_wanted) begin
            state <= POWER_UP;
          end
        end

        // The site clocks run from the second edge of this state, the resets are released on the third, and the
        // clamps open four edges later.
        POWER_UP: begin
          count <= count + 3'd1;
          if (!power_wanted) begin
            state <= ENTRY;
            count <= '0;
          end else begin
            if (count == 3'd2) begin
              site_reset <= 1'b0;
            end

            if (count == 3'd6) begin
              state <= ON;
            end
          end
        end

        ON: begin
          count <= '0;
          if (!power_wanted) begin
            state <= ENTRY;
          end
        end

        // The clamps close first and the resets follow a cycle later, with the clocks still running.
        ENTRY: begin
          count <= count + 3'd1;
          if (count == 3'd0) begin
            site_reset <= 1'b1;
          end

          if (count == 3'd4) begin
            state <= OFF;
          end
        end
      endcase
    end
  end

  // Clamp enable
  // The copies beside the south clamps register the same next value, so every clamp opens and closes together.
  always_comb begin
    isolate_next = isolate;
    if (state == POWER_UP && power_wanted && count == 3'd6) begin
      isolate_next = 1'b0;
    end
    if (state == ON && !power_wanted) begin
      isolate_next = 1'b1;
    end
  end

  assign site_ready = state == ON && !loss_sync;
  assign in_standby = isolate || loss_sync;
  assign power_loss = loss_sync;
  assign site_power_good = good_sync;
  assign site_held = site_reset;

  // In test mode the clamps pass and the site resets follow their pin, so a chain is never cleared or clamped.
  assign iso_en = !test_mode && (isolate || loss);
  assign site_rst_n = test_mode ? rst_pin_n : !site_reset;

  // stale flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_stale <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        site_stale[k] <= site_stale[k] && !stale_clear[k] || bus_inv_valid && !site_gate[k] || in_standby;
      end
    end
  end

  // root gate enables
  logic transition;

  assign transition = state == POWER_UP || state == ENTRY;
  assign site_gate_next = site_busy | site_access | site_start_open | {4{transition}};
  assign pipe_gate_next = pipe_active || site_gate != 4'd0;
  assign loader_gate_next = loader_active;

endmodule
