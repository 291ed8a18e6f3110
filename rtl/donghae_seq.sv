// donghae-seq top level: four site partitions around the shared pattern memory
//
// The top holds the register port and its crossing, the top registers and start logic, site power control, the
// loader, a request queue beside each site, the arbiter and the pattern memory with its bus launch. Each site has a
// root clock gate, and the request pipeline and the loader have one each. Every site output passes an AND clamp
// on iso_en before it reaches top logic or a port.
module donghae_seq (
  input  logic         clk_vec,
  input  logic         clk_reg,
  input  logic         rst_vec_n,
  input  logic         rst_reg_n,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // site supply
  input  logic         vdd_site_good,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // pattern load
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_ready,

  // formatter, site 0
  output logic [47:0]  site0_code,
  output logic         site0_code_valid,
  input  logic [23:0]  site0_fail,

  // formatter, site 1
  output logic [47:0]  site1_code,
  output logic         site1_code_valid,
  input  logic [23:0]  site1_fail,

  // formatter, site 2
  output logic [47:0]  site2_code,
  output logic         site2_code_valid,
  input  logic [23:0]  site2_fail,

  // formatter, site 3
  output logic [47:0]  site3_code,
  output logic         site3_code_valid,
  input  logic [23:0]  site3_fail
);

  // clocks and resets
  logic clk_reg_port;
  logic rst_vec_sync_n;
  logic rst_reg_sync_n;

  clock_mux u_clk_reg_mux (
    .clk_func    (clk_reg),
    .clk_test    (clk_vec),
    .select_test (test_mode),
    .clk_out     (clk_reg_port)
  );

  reset_sync u_rst_vec_sync (
    .clk       (clk_vec),
    .rst_in_n  (rst_vec_n),
    .test_mode (test_mode),
    .rst_out_n (rst_vec_sync_n)
  );

  reset_sync u_rst_reg_sync (
    .clk       (clk_reg_port),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // register port
  logic        access_req;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  top_regport u_regport (
    .clk_reg      (clk_reg_port),
    .rst_reg_n    (rst_reg_sync_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_vec      (clk_vec),
    .rst_vec_n    (rst_vec_sync_n),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // site signals, before and after the clamps
  logic [3:0]       site_clk;
  logic             site_rst_n;
  logic [3:0]       raw_req_valid;
  logic [3:0]       raw_req_demand;
  logic [3:0][9:0]  raw_req_line;
  logic [3:0][31:0] raw_cfg_rdata;
  logic [3:0]       raw_busy;
  logic [3:0][47:0] raw_code;
  logic [3:0]       raw_code_valid;
  logic [3:0][7:0]  raw_scan_out;
  logic [3:0]       req_valid;
  logic [3:0]       req_demand;
  logic [3:0][9:0]  req_line;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       site_busy;
  logic [3:0]       req_credit;

  // top registers and cfg bus
  logic [3:0]  cfg_sel;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  site_start;
  logic [3:0]  site_access;
  logic [3:0]  site_start_open;
  logic [3:0]  site_stale;
  logic [3:0]  stale_clear;
  logic        site_ready;
  logic        standby_request;
  logic        power_loss_clear;
  logic        in_standby;
  logic        power_loss;
  logic        site_power_good;
  logic        bist_request;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [9:0]  load_line;
  logic        line_enter;
  logic        stage2_valid;
  logic [3:0][1:0] merges;

  top_regs u_regs (
    .clk              (clk_vec),
    .rst_n            (rst_vec_sync_n),
    .access_req       (access_req),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .cfg_sel          (cfg_sel),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .site_start       (site_start),
    .site_busy        (site_busy),
    .site_access      (site_access),
    .site_start_open  (site_start_open),
    .site_stale       (site_stale),
    .stale_clear      (stale_clear),
    .site_ready       (site_ready),
    .standby_request  (standby_request),
    .power_loss_clear (power_loss_clear),
    .in_standby       (in_standby),
    .power_loss       (power_loss),
    .site_power_good  (site_power_good),
    .bist_request     (bist_request),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .load_line        (load_line),
    .line_enter       (line_enter),
    .read_done        (stage2_valid),
    .merges           (merges)
  );

  // power control and gate enables
  logic       iso_en;
  logic       isolate_next;
  logic       loss_set_n;
  logic       loss_state;
  logic       site_held;
  logic       bus_inv_valid;
  logic [3:0] site_gate;
  logic [3:0] site_gate_next;
  logic       pipe_active;
  logic       pipe_gate_next;
  logic       loader_active;
  logic       loader_gate_next;

  top_power u_power (
    .clk              (clk_vec),
    .rst_n            (rst_vec_sync_n),
    .rst_pin_n        (rst_vec_n),
    .test_mode        (test_mode),
    .vdd_site_good    (vdd_site_good),
    .standby_request  (standby_request),
    .power_loss_clear (power_loss_clear),
    .site_ready       (site_ready),
    .in_standby       (in_standby),
    .power_loss       (power_loss),
    .site_power_good  (site_power_good),
    .iso_en           (iso_en),
    .isolate_next     (isolate_next),
    .loss_set_n       (loss_set_n),
    .loss_state       (loss_state),
    .site_rst_n       (site_rst_n),
    .site_held        (site_held),
    .site_busy        (site_busy),
    .site_access      (site_access),
    .site_start_open  (site_start_open),
    .bus_inv_valid    (bus_inv_valid),
    .stale_clear      (stale_clear),
    .site_stale       (site_stale),
    .site_gate        (site_gate),
    .site_gate_next   (site_gate_next),
    .pipe_active      (pipe_active),
    .pipe_gate_next   (pipe_gate_next),
    .loader_active    (loader_active),
    .loader_gate_next (loader_gate_next)
  );

  // root clock gates
  logic pipe_clk;
  logic loader_clk;

  top_root_gate u_gate_site0 (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (site_gate_next[0]),
    .test_mode   (test_mode),
    .enable      (site_gate[0]),
    .gclk        (site_clk[0])
  );

  top_root_gate u_gate_site1 (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (site_gate_next[1]),
    .test_mode   (test_mode),
    .enable      (site_gate[1]),
    .gclk        (site_clk[1])
  );

  top_root_gate u_gate_site2 (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (site_gate_next[2]),
    .test_mode   (test_mode),
    .enable      (site_gate[2]),
    .gclk        (site_clk[2])
  );

  top_root_gate u_gate_site3 (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (site_gate_next[3]),
    .test_mode   (test_mode),
    .enable      (site_gate[3]),
    .gclk        (site_clk[3])
  );

  top_root_gate u_gate_pipe (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (pipe_gate_next),
    .test_mode   (test_mode),
    .enable      (),
    .gclk        (pipe_clk)
  );

  top_root_gate u_gate_loader (
    .clk         (clk_vec),
    .rst_n       (rst_vec_sync_n),
    .enable_next (loader_gate_next),
    .test_mode   (test_mode),
    .enable      (),
    .gclk        (loader_clk)
  );

  // loader
  logic         write_valid;
  logic         write_urgent;
  logic [9:0]   write_line;
  logic [255:0] write_data;
  logic         write_go;
  logic         line_pending;

  top_loader u_loader (
    .clk          (clk_vec),
    .gclk         (loader_clk),
    .rst_n        (rst_vec_sync_n),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .load_line    (load_line),
    .line_enter   (line_enter),
    .write_valid  (write_valid),
    .write_urgent (write_urgent),
    .write_line   (write_line),
    .write_data   (write_data),
    .write_go     (write_go),
    .active       (loader_active),
    .line_pending (line_pending)
  );

  // request queues
  logic [3:0]       candidate_valid;
  logic [3:0]       candidate_demand;
  logic [3:0][9:0]  candidate_line;
  logic [3:0]       grant;
  logic             read_valid;
  logic [9:0]       read_line;
  logic [9:0]       stage2_line;
  logic             stage3_valid;
  logic [9:0]       stage3_line;
  logic             bus_valid;
  logic [9:0]       bus_line;
  logic [3:0]       demand_queued;
  logic [3:0]       queue_active;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    top_request_queue u_queue (
      .clk              (pipe_clk),
      .rst_n            (rst_vec_sync_n),
      .clear            (site_held),
      .req_valid        (req_valid[k]),
      .req_demand       (req_demand[k]),
      .req_line         (req_line[k]),
      .req_credit       (req_credit[k]),
      .candidate_valid  (candidate_valid[k]),
      .candidate_demand (candidate_demand[k]),
      .candidate_line   (candidate_line[k]),
      .granted          (grant[k]),
      .grant_valid      (read_valid),
      .grant_line       (read_line),
      .stage2_valid     (stage2_valid),
      .stage2_line      (stage2_line),
      .stage3_valid     (stage3_valid),
      .stage3_line      (stage3_line),
      .bus_valid        (bus_valid),
      .bus_line         (bus_line),
      .merges           (merges[k]),
      .demand_queued    (demand_queued[k]),
      .active           (queue_active[k]),
      .other_demand     ((demand_queued & ~(4'd1 << k)) != 4'd0),
      .blocked          (bist_busy)
    );
  end

  // arbiter
  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][8:0] bank_address;

  top_arbiter u_arbiter (
    .clk              (pipe_clk),
    .rst_n            (rst_vec_sync_n),
    .candidate_valid  (candidate_valid),
    .candidate_demand (candidate_demand),
    .candidate_line   (candidate_line),
    .write_valid      (write_valid),
    .write_urgent     (write_urgent),
    .write_line       (write_line),
    .blocked          (bist_busy),
    .grant            (grant),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .write_go         (write_go),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address)
  );

  // pattern memory and bus
  logic         bist_mem_enable;
  logic         bist_mem_write;
  logic [8:0]   bist_mem_address;
  logic         bist_mem_data;
  logic [511:0] bist_read_data;
  logic [255:0] bus_data;
  logic [9:0]   bus_inv_line;
  logic         memory_active;

  top_patmem u_patmem (
    .clk            (pipe_clk),
    .rst_n          (rst_vec_sync_n),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .read_valid     (read_valid),
    .read_line      (read_line),
    .write_go       (write_go),
    .write_line     (write_line),
    .write_data     (write_data),
    .bist_active    (bist_busy),
    .bist_enable    (bist_mem_enable),
    .bist_write     (bist_mem_write),
    .bist_address   (bist_mem_address),
    .bist_data      (bist_mem_data),
    .bist_read_data (bist_read_data),
    .stage2_valid   (stage2_valid),
    .stage2_line    (stage2_line),
    .stage3_valid   (stage3_valid),
    .stage3_line    (stage3_line),
    .bus_valid      (bus_valid),
    .bus_line       (bus_line),
    .bus_data       (bus_data),
    .bus_inv_valid  (bus_inv_valid),
    .bus_inv_line   (bus_inv_line),
    .active         (memory_active)
  );

  top_bist u_bist (
    .clk         (pipe_clk),
    .rst_n       (rst_vec_sync_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .mem_enable  (bist_mem_enable),
    .mem_write   (bist_mem_write),
    .mem_address (bist_mem_address),
    .mem_data    (bist_mem_data),
    .read_data   (bist_read_data)
  );

  // The pipeline runs while a site clock runs, so that no request launched by a site is missed, and while any of
  // its own stages, the loader's line or the BIST holds work.
  assign pipe_active = queue_active != 4'd0 || memory_active || line_pending || bist_busy || bist_request;

  // sites
  seq_site u_site0 (
    .clk_vec       (site_clk[0]),
    .rst_n         (site_rst_n),
    .bus_valid     (bus_valid),
    .bus_line      (bus_line),
    .bus_data      (bus_data),
    .bus_inv_valid (bus_inv_valid),
    .bus_inv_line  (bus_inv_line),
    .req_valid     (raw_req_valid[0]),
    .req_demand    (raw_req_demand[0]),
    .req_line      (raw_req_line[0]),
    .req_credit    (req_credit[0]),
    .cfg_sel       (cfg_sel[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (raw_cfg_rdata[0]),
    .start         (site_start[0]),
    .busy          (raw_busy[0]),
    .code          (raw_code[0]),
    .code_valid    (raw_code_valid[0]),
    .fail          (site0_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (raw_scan_out[0])
  );

  seq_site u_site1 (
    .clk_vec       (site_clk[1]),
    .rst_n         (site_rst_n),
    .bus_valid     (bus_valid),
    .bus_line      (bus_line),
    .bus_data      (bus_data),
    .bus_inv_valid (bus_inv_valid),
    .bus_inv_line  (bus_inv_line),
    .req_valid     (raw_req_valid[1]),
    .req_demand    (raw_req_demand[1]),
    .req_line      (raw_req_line[1]),
    .req_credit    (req_credit[1]),
    .cfg_sel       (cfg_sel[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (raw_cfg_rdata[1]),
    .start         (site_start[1]),
    .busy          (raw_busy[1]),
    .code          (raw_code[1]),
    .code_valid    (raw_code_valid[1]),
    .fail          (site1_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (raw_scan_out[1])
  );

  seq_site u_site2 (
    .clk_vec       (site_clk[2]),
    .rst_n         (site_rst_n),
    .bus_valid     (bus_valid),
    .bus_line      (bus_line),
    .bus_data      (bus_data),
    .bus_inv_valid (bus_inv_valid),
    .bus_inv_line  (bus_inv_line),
    .req_valid     (raw_req_valid[2]),
    .req_demand    (raw_req_demand[2]),
    .req_line      (raw_req_line[2]),
    .req_credit    (req_credit[2]),
    .cfg_sel       (cfg_sel[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (raw_cfg_rdata[2]),
    .start         (site_start[2]),
    .busy          (raw_busy[2]),
    .code          (raw_code[2]),
    .code_valid    (raw_code_valid[2]),
    .fail          (site2_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (raw_scan_out[2])
  );

  seq_site u_site3 (
    .clk_vec       (site_clk[3]),
    .rst_n         (site_rst_n),
    .bus_valid     (bus_valid),
    .bus_line      (bus_line),
    .bus_data      (bus_data),
    .bus_inv_valid (bus_inv_valid),
    .bus_inv_line  (bus_inv_line),
    .req_valid     (raw_req_valid[3]),
    .req_demand    (raw_req_demand[3]),
    .req_line      (raw_req_line[3]),
    .req_credit    (req_credit[3]),
    .cfg_sel       (cfg_sel[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (raw_cfg_rdata[3]),
    .start         (site_start[3]),
    .busy          (raw_busy[3]),
    .code          (raw_code[3]),
    .code_valid    (raw_code_valid[3]),
    .fail          (site3_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (raw_scan_out[3])
  );

  // output clamps
  // The vector outputs leave on the south edge, far from power control, so their clamps take a local copy of the
  // enable. The other outputs stay inside the top and are clamped on iso_en itself.
  logic [3:0] code_iso_en;

  iso_enable u_iso_code0 (
    .clk          (clk_vec),
    .rst_n        (rst_vec_sync_n),
    .test_mode    (test_mode),
    .loss_set_n   (loss_set_n),
    .loss_state   (loss_state),
    .isolate_next (isolate_next),
    .iso_en       (code_iso_en[0])
  );

  iso_clamp #(
    .WIDTH (49)
  ) u_clamp_site0_code (
    .iso_en   (code_iso_en[0]),
    .data_in  ({raw_code_valid[0], raw_code[0]}),
    .data_out ({site0_code_valid, site0_code})
  );

  iso_clamp #(
    .WIDTH (53)
  ) u_clamp_site0 (
    .iso_en   (iso_en),
    .data_in  ({raw_scan_out[0], raw_busy[0], raw_cfg_rdata[0], raw_req_line[0], raw_req_demand[0],
                raw_req_valid[0]}),
    .data_out ({scan_out[15:8], site_busy[0], cfg_rdata[0], req_line[0], req_demand[0], req_valid[0]})
  );

  iso_enable u_iso_code1 (
    .clk          (clk_vec),
    .rst_n        (rst_vec_sync_n),
    .test_mode    (test_mode),
    .loss_set_n   (loss_set_n),
    .loss_state   (loss_state),
    .isolate_next (isolate_next),
    .iso_en       (code_iso_en[1])
  );

  iso_clamp #(
    .WIDTH (49)
  ) u_clamp_site1_code (
    .iso_en   (code_iso_en[1]),
    .data_in  ({raw_code_valid[1], raw_code[1]}),
    .data_out ({site1_code_valid, site1_code})
  );

  iso_clamp #(
    .WIDTH (53)
  ) u_clamp_site1 (
    .iso_en   (iso_en),
    .data_in  ({raw_scan_out[1], raw_busy[1], raw_cfg_rdata[1], raw_req_line[1], raw_req_demand[1],
                raw_req_valid[1]}),
    .data_out ({scan_out[23:16], site_busy[1], cfg_rdata[1], req_line[1], req_demand[1], req_valid[1]})
  );

  iso_enable u_iso_code2 (
    .clk          (clk_vec),
    .rst_n        (rst_vec_sync_n),
    .test_mode    (test_mode),
    .loss_set_n   (loss_set_n),
    .loss_state   (loss_state),
    .isolate_next (isolate_next),
    .iso_en       (code_iso_en[2])
  );

  iso_clamp #(
    .WIDTH (49)
  ) u_clamp_site2_code (
    .iso_en   (code_iso_en[2]),
    .data_in  ({raw_code_valid[2], raw_code[2]}),
    .data_out ({site2_code_valid, site2_code})
  );

  iso_clamp #(
    .WIDTH (53)
  ) u_clamp_site2 (
    .iso_en   (iso_en),
    .data_in  ({raw_scan_out[2], raw_busy[2], raw_cfg_rdata[2], raw_req_line[2], raw_req_demand[2],
                raw_req_valid[2]}),
    .data_out ({scan_out[31:24], site_busy[2], cfg_rdata[2], req_line[2], req_demand[2], req_valid[2]})
  );

  iso_enable u_iso_code3 (
    .clk          (clk_vec),
    .rst_n        (rst_vec_sync_n),
    .test_mode    (test_mode),
    .loss_set_n   (loss_set_n),
    .loss_state   (loss_state),
    .isolate_next (isolate_next),
    .iso_en       (code_iso_en[3])
  );

  iso_clamp #(
    .WIDTH (49)
  ) u_clamp_site3_code (
    .iso_en   (code_iso_en[3]),
    .data_in  ({raw_code_valid[3], raw_code[3]}),
    .data_out ({site3_code_valid, site3_code})
  );

  iso_clamp #(
    .WIDTH (53)
  ) u_clamp_site3 (
    .iso_en   (iso_en),
    .data_in  ({raw_scan_out[3], raw_busy[3], raw_cfg_rdata[3], raw_req_line[3], raw_req_demand[3],
                raw_req_valid[3]}),
    .data_out ({scan_out[39:32], site_busy[3], cfg_rdata[3], req_line[3], req_demand[3], req_valid[3]})
  );

  // The top's own chains are stitched by the scan stage of the flow.
  assign scan_out[7:0] = 8'd0;

endmodule
