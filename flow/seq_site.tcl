# Flow settings of the site partition seq_site, by stage

# synthesis
set synth_blackboxes {}
set synth_parameters [list LOOKAHEAD_LINES $::env(LOOKAHEAD_LINES)]
set synth_kept_copies {}
set clock_gate_min_registers 8
set abc_clock_period_ps 8574

# floorplan
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_masters {}
set site_width $::env(SITE_WIDTH)
set top_strips_height 712
set core_margin 5
set macro_spine 84
set north_band_fraction 0.45
set macro_halo 20
set macro_halo_pin_side 10
set pin_layer Metal4
set pin_corner_margin 20
set north_pins {
  cfg_sel cfg_we cfg_addr cfg_wdata cfg_rdata start busy
  req_valid req_demand req_line req_credit
  bus_valid bus_line bus_inv_valid bus_inv_line
  clk_vec rst_n bus_data
  test_mode scan_en scan_in scan_out
}
set top_routing_layer Metal5

# scan
set scan_chains 8
set scan_stitch_script flow/scan_stitch.tcl

# placement
set place_density 0.60
set global_place_args {-timing_driven -routability_driven}
set setup_repair_margin 0.2
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_span 500
set detail_place_args {}
