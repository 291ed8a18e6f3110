// March C- memory test with a solid background
//
// The controller runs the six elements up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
// one operation a cycle, from registered outputs. A read launched at edge k is checked against the expected bit in
// every data bit once the user's capture register holds it, READ_LATENCY edges later. done and fail hold until the
// next start.
module march_bist #(
  parameter int ADDR_WIDTH = 9,
  parameter int CHECK_WIDTH = 64,
  parameter int READ_LATENCY = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,
  output logic                   mem_en,
  output logic                   mem_write,
  output logic [ADDR_WIDTH-1:0]  mem_addr,
  output logic                   mem_wdata_bit,
  input  logic [CHECK_WIDTH-1:0] mem_rdata
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
  localparam int LAST_ELEMENT = 5;

  // sequence state
  logic                  stepping;
  logic [2:0]            element;
  logic                  second_op;
  logic [ADDR_WIDTH-1:0] addr;

  // operation of the present step
  logic down;
  logic two_ops;
  logic op_write;
  logic op_bit;

  always_comb begin
    down = element == 3'd3 || element == 3'd4;
    two_ops = element != 3'd0 && element != 3'd5;
    op_write = element == 3'd0 || second_op;
    case (element)
      3'd0: op_bit = 1'b0;
      3'd1: op_bit = second_op;
      3'd2: op_bit = !second_op;
      3'd3: op_bit = second_op;
      3'd4: op_bit = !second_op;
      default: op_bit = 1'b0;
    endcase
  end

  logic addr_last;
  logic step_last;

  assign addr_last = down ? addr == '0 : addr == LAST_ADDR;
  assign step_last = !two_ops || second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
    end else if (start && !busy) begin
      stepping <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
    end else if (stepping) begin
      second_op <= two_ops && !second_op;
      if (step_last) begin
        if (addr_last) begin
          // Elements 3 and 4 run down from the top address, and the others up from 0.
          element <= element + 3'd1;
          addr <= element == 3'd2 || element == 3'd3 ? LAST_ADDR : '0;
          if (element == 3'(LAST_ELEMENT)) begin
            stepping <= 1'b0;
          end
        end else begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end
      end
    end
  end

  // memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_wdata_bit <= 1'b0;
    end else begin
      mem_en <= stepping;
      mem_write <= stepping && op_write;
      mem_addr <= addr;
      mem_wdata_bit <= op_bit;
    end
  end

  // expected data, in step with the read through the memory and the capture register
  logic [READ_LATENCY:0] check_pipe;
  logic [READ_LATENCY:0] expect_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[READ_LATENCY-1:0], stepping && !op_write};
      expect_pipe <= {expect_pipe[READ_LATENCY-1:0], op_bit};
    end
  end

  logic mismatch;

  assign mismatch = check_pipe[READ_LATENCY] && mem_rdata != {CHECK_WIDTH{expect_pipe[READ_LATENCY]}};

  // result
  logic finishing;

  assign finishing = !stepping && check_pipe == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (busy) begin
      if (mismatch) begin
        fail <= 1'b1;
      end

      if (finishing) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
