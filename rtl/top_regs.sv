// Top registers, the cfg bus to the sites and the start sequence
//
// An access that the register port hands over is decoded here. A top register is read or written on the edge that
// decodes it. A site access opens the site's clock gate, drives cfg_sel for one cycle a cycle later, and takes the
// site's read data two cycles after that. A site that is not powered up is refused instead. Site accesses and top
// reads then wait three cycles before they complete, because a power loss closes the clamps at once and reaches
// site_ready only through its synchroniser. A site access whose site stops being ready in that time is refused, and
// a top read that sees the loss arrive takes its value again. A START write first flushes the stale sites among those
// started, with one cfg write of FLUSH to all of them, and then pulses start on one edge.
module top_regs (
  input  logic            clk,
  input  logic            rst_n,

  // register port, clk_vec side
  input  logic            access_req,
  input  logic            access_we,
  input  logic [11:0]     access_addr,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,

  // cfg bus and run control
  output logic [3:0]      cfg_sel,
  output logic            cfg_we,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  output logic [3:0]      site_start,
  input  logic [3:0]      site_busy,

  // clock gates and stale flags
  output logic [3:0]      site_access,
  output logic [3:0]      site_start_open,
  input  logic [3:0]      site_stale,
  output logic [3:0]      stale_clear,

  // power
  input  logic            site_ready,
  output logic            standby_request,
  output logic            power_loss_clear,
  input  logic            in_standby,
  input  logic            power_loss,
  input  logic            site_power_good,

  // pattern memory BIST
  output logic            bist_request,
  output logic            bist_start,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_fail,

  // loader and bus counters
  output logic [9:0]      load_line,
  input  logic            line_enter,
  input  logic            read_done,
  input  logic [3:0][1:0] merges
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_LOAD_LINE = 8'h04;
  localparam logic [7:0] ADDR_BUS_READS = 8'h05;
  localparam logic [7:0] ADDR_BUS_MERGES = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
  localparam logic [7:0] SITE_FLUSH = 8'h0A;

  typedef enum logic [2:0] {
    IDLE,
    SITE,
    START,
    CHECK,
    DONE
  } access_state_t;

  access_state_t state;
  logic [2:0]    step;
  logic [1:0]    target_site;

  // decode
  logic [3:0] target;
  logic       accept;
  logic       to_top;
  logic       to_site;
  logic       top_write;

  assign target = access_addr[11:8];
  assign accept = state == IDLE && access_req;
  assign to_top = target == 4'd0;
  assign to_site = target >= 4'd1 && target <= 4'd4;
  assign top_write = accept && to_top && access_we;

  logic write_control;
  logic write_clear;
  logic write_load_line;
  logic write_bus_reads;
  logic write_bus_merges;

  assign write_control = top_write && access_addr[7:0] == ADDR_CONTROL;
  assign write_clear = top_write && access_addr[7:0] == ADDR_CLEAR;
  assign write_load_line = top_write && access_addr[7:0] == ADDR_LOAD_LINE;
  assign write_bus_reads = top_write && access_addr[7:0] == ADDR_BUS_READS;
  assign write_bus_merges = top_write && access_addr[7:0] == ADDR_BUS_MERGES;

  // A START in the same write as STANDBY is dropped, since the sites are about to go down.
  logic [3:0] start_mask;
  logic       start_any;

  assign start_mask = access_wdata[3:0] & ~site_busy & {4{site_ready && !access_wdata[8]}};
  assign start_any = write_control && start_mask != 4'd0;

  // top read data
  logic        site_refused;
  logic [31:0] status;
  logic [31:0] bus_reads;
  logic [31:0] bus_merges;
  logic [31:0] top_value;

  assign status = {16'd0, site_refused, bist_done, bist_fail, bist_busy, 1'b0, site_power_good, power_loss,
                   in_standby, site_stale, site_busy};

  always_comb begin
    case (access_addr[7:0])
      ADDR_ID: top_value = ID_VALUE;
      ADDR_CONTROL: top_value = {23'd0, standby_request, 8'd0};
      ADDR_STATUS: top_value = status;
      ADDR_LOAD_LINE: top_value = {22'd0, load_line};
      ADDR_BUS_READS: top_value = bus_reads;
      ADDR_BUS_MERGES: top_value = bus_merges;
      default: top_value = 32'd0;
    endcase
  end

  // access sequence
  // A site's read data is taken at step 3 and held as valid only if the site is still ready at steps 4 to 6.
  logic refuse_now;
  logic site_check;
  logic site_refuse;
  logic loss_taken;

  assign refuse_now = accept && to_site && !site_ready;
  assign site_check = state == SITE && step >= 3'd3;
  assign site_refuse = refuse_now || site_check && !site_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      target_site <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
      loss_taken <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (access_req) begin
            target_site <= 2'(target - 4'd1);
            if (to_site && site_ready) begin
              state <= SITE;
            end else if (start_any) begin
              state <= START;
            end else begin
              // A top read waits like a site read, since STATUS holds the sites' busy levels.
              if (to_top && !access_we) begin
                state <= CHECK;
              end else begin
                state <= DONE;
                access_done <= 1'b1;
              end
              loss_taken <= power_loss;
              if (access_we) begin
                access_rdata <= '0;
              end else if (to_top) begin
                access_rdata <= top_value;
              end else if (to_site) begin
                access_rdata <= '1;
              end else begin
                access_rdata <= '0;
              end
            end
          end
        end

        SITE: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            if (access_we) begin
              access_rdata <= '0;
            end else if (site_ready) begin
              access_rdata <= cfg_rdata[target_site];
            end else begin
              access_rdata <= '1;
            end
          end else if (step > 3'd3 && !site_ready && !access_we) begin
            access_rdata <= '1;
          end

          if (step == 3'd6) begin
            state <= DONE;
            access_done <= 1'b1;
          end
        end

        CHECK: begin
          step <= step + 3'd1;
          if (power_loss && !loss_taken) begin
            access_rdata <= top_value;
          end

          if (step == 3'd2) begin
            state <= DONE;
            access_done <= 1'b1;
          end
        end

        START: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            state <= DONE;
            access_done <= 1'b1;
            access_rdata <= '0;
          end
        end

        DONE: begin
          if (!access_req) begin
            state <= IDLE;
            access_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // cfg bus
  logic [3:0] start_sites;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      site_start <= '0;
    end else begin
      cfg_sel <= '0;
      site_start <= '0;

      if (accept && to_site) begin
        cfg_we <= access_we;
        cfg_addr <= access_addr[7:0];
        cfg_wdata <= access_wdata;
      end

      if (state == SITE && step == 3'd1 && site_ready) begin
        cfg_sel[target_site] <= 1'b1;
      end

      // flush of the stale sites
      if (state == START && step == 3'd1) begin
        cfg_sel <= start_sites & site_stale & {4{site_ready}};
        cfg_we <= 1'b1;
        cfg_addr <= SITE_FLUSH;
        cfg_wdata <= 32'd1;
      end

      if (state == START && step == 3'd2) begin
        site_start <= start_sites & {4{site_ready}};
      end
    end
  end

  assign stale_clear = state == START && step == 3'd2 ? cfg_sel : 4'd0;

  // clock gate requests
  logic [1:0] open_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sites <= '0;
      open_count <= '0;
    end else if (start_any) begin
      start_sites <= start_mask;
      open_count <= 2'd3;
    end else if (state != START) begin
      if (open_count != 2'd0) begin
        open_count <= open_count - 2'd1;
      end else begin
        start_sites <= '0;
      end
    end
  end

  always_comb begin
    site_access = '0;
    if (state == SITE) begin
      site_access[target_site] = 1'b1;
    end
  end

  assign site_start_open = start_sites;

  // CONTROL and CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby_request <= 1'b0;
      site_refused <= 1'b0;
    end else begin
      if (write_control) begin
        standby_request <= access_wdata[8];
      end

      if (site_refuse) begin
        site_refused <= 1'b1;
      end else if (write_clear && access_wdata[15]) begin
        site_refused <= 1'b0;
      end
    end
  end

  assign power_loss_clear = write_clear && access_wdata[9];

  // BIST start, a cycle after the pipeline's gate is asked to open
  logic bist_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_pending <= write_control && access_wdata[16] && !bist_busy;
      bist_start <= bist_pending;
    end
  end

  assign bist_request = bist_pending || bist_start;

  // LOAD_LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_line <= '0;
    end else if (write_load_line) begin
      load_line <= access_wdata[9:0];
    end else if (line_enter) begin
      load_line <= load_line + 10'd1;
    end
  end

  // bus counters
  logic [3:0] merge_total;

  assign merge_total = 4'(merges[0]) + 4'(merges[1]) + 4'(merges[2]) + 4'(merges[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_reads <= '0;
      bus_merges <= '0;
    end else begin
      if (write_bus_reads) begin
        bus_reads <= '0;
      end else if (read_done) begin
        bus_reads <= bus_reads + 32'd1;
      end

      if (write_bus_merges) begin
        bus_merges <= '0;
      end else if (merge_total != 4'd0) begin
        bus_merges <= bus_merges + 32'(merge_total);
      end
    end
  end

endmodule
