# Flow settings of the top level donghae_seq, by stage

# synthesis
set synth_blackboxes {seq_site}
set synth_parameters {}
# The power-loss flop of power control is kept apart from the clamp enables' copies of it, so that each keeps
# its name for the crossing list.
set synth_kept_copies {iso_enable top_power}
set clock_gate_min_registers 8
set abc_clock_period_ps 8574

# floorplan
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_masters {seq_site}
set core_margin 5
set south_strip 50
set site_margin 60
set site_channel 40
# The bus channel carries the 256-bit bus and the configuration bus along the whole die, and takes from the north
# strip what that strip does not use: 110 um overflowed there in run r09.
set bus_channel 140
set macro_spine 90
set macro_gap 200
set macro_halo 20
set macro_halo_pin_side 10
set site_halo_side 2
set site_halo_edge 5
set pin_layer Metal4
set west_pin_layer Metal3
set pin_corner_margin 40
set north_pins {
  reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata clk_reg rst_reg_n
  clk_vec rst_vec_n vdd_site_good
  test_mode scan_en scan_in scan_out
}
set west_pins {load_valid load_data load_ready}
set top_routing_layer TopMetal2

# scan
set scan_chains 8
set scan_stitch_script flow/scan_stitch.tcl

# placement
set place_density 0.60
# The sites' abstracts block Metal1 to TopMetal1 over four fifths of the core, so the placer's routability estimate
# overflows there, where no top cell can stand, and its inflation loop never settles. The top places for timing only.
set global_place_args {-timing_driven}
set setup_repair_margin 0.2
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_span 600
# Buffers that repair drops on a net crossing a site have no row nearer than the strips above and below it.
set detail_place_args {-max_displacement {300 1000}}
