// Pattern loader: assembles 128-bit beats into lines and holds each line for its bank write
//
// The first beat of a line waits in the low half register. The second beat goes with it into the write register
// when that is free, or else into the high half register, and load_ready then falls. The arbiter writes the whole
// line into its bank in one cycle. A line that has waited 16 cycles is marked urgent, which puts it ahead of
// lookahead reads on its bank. load_ready is on the free clock, so that it is never high while this gate is closed.
module top_loader (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  // stream
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_ready,

  // line address
  input  logic [9:0]   load_line,
  output logic         line_enter,

  // bank write
  output logic         write_valid,
  output logic         write_urgent,
  output logic [9:0]   write_line,
  output logic [255:0] write_data,
  input  logic         write_go,

  output logic         active,
  output logic         line_pending
);

  logic         have_low;
  logic         have_high;
  logic [127:0] low_half;
  logic [127:0] high_half;
  logic [4:0]   wait_count;

  // beat and line moves
  logic take;
  logic take_low;
  logic take_high;
  logic write_free;
  logic enter_direct;
  logic enter_held;

  assign take = load_valid && load_ready;
  assign take_low = take && !have_low;
  assign take_high = take && have_low;
  assign write_free = !write_valid || write_go;
  assign enter_direct = take_high && write_free;
  assign enter_held = have_high && write_free;
  assign line_enter = enter_direct || enter_held;

  // next state of the holding registers
  logic have_low_next;
  logic have_high_next;

  assign have_low_next = take_low || have_low && !line_enter;
  assign have_high_next = take_high && !write_free || have_high && !write_free;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      have_low <= 1'b0;
      have_high <= 1'b0;
      write_valid <= 1'b0;
      write_urgent <= 1'b0;
      wait_count <= '0;
    end else begin
      have_low <= have_low_next;
      have_high <= have_high_next;

      if (line_enter) begin
        write_valid <= 1'b1;
        write_urgent <= 1'b0;
        wait_count <= '0;
      end else if (write_go) begin
        write_valid <= 1'b0;
        write_urgent <= 1'b0;
      end else if (write_valid && !write_urgent) begin
        wait_count <= wait_count + 5'd1;
        write_urgent <= wait_count == 5'd15;
      end
    end
  end

  // line data
  always_ff @(posedge gclk) begin
    if (take_low) begin
      low_half <= load_data;
    end

    if (take_high && !write_free) begin
      high_half <= load_data;
    end

    if (line_enter) begin
      write_line <= load_line;
      write_data[127:0] <= low_half;
      write_data[255:128] <= enter_direct ? load_data : high_half;
    end
  end

  // The stream is offered the next beat only when there will be room for it, and only while it offers one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= load_valid && !(have_low_next && have_high_next);
    end
  end

  assign active = load_valid || load_ready || have_low || write_valid;
  assign line_pending = have_low || write_valid;

endmodule
