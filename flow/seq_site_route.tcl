# Flow settings of seq_site from the clock tree on, by stage

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# Gates and macro pins in clusters of up to 1,451 um left 1.3 mm nets on the macro tree (run r07).
set cts_macro_args {-macro_clustering_size 4 -macro_clustering_max_diameter 120}
# At 200 um the H-tree left the lower levels of a compact gated group unbuffered, so that one root buffer drove 32
# leaf buffers, past the fanout limit of 8 that holds on clocks too.
set cts_buffer_distance 100
set clock_bands 1
set clock_leaf_moves macro
set clock_pin_buffer sg13g2_buf_16
set clock_gates_to_sinks 1
set hold_repair_margin 0.1
set clock_leaf_reach 100
set clock_sink_reach 150

# routing
set antenna_diode sg13g2_antennanp
# Holding 0.65 of Metal2 and 0.5 of Metal3 back kept the global router iterating on overflow past 40 rounds (run r07).
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Diodes beside each input port and each SRAM input pin that no tie cell drives (flow/global_route.tcl)
set edge_diodes {inputs macro_inputs}
set route_setup_margin 0.05
set route_electrical_margin 40
# Overflow that remains after the rounds is reported and left to the detailed router rather than stopping the stage.
set global_route_args {-congestion_iterations 100 -allow_congestion}
set global_route_incremental_args {-allow_congestion}
set antenna_repair_args {-allow_congestion}
