# Flow settings of seq_site from the clock tree on, by stage

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_repair_margin 0.1
set clock_leaf_reach 100

# routing
set antenna_diode sg13g2_antennanp
# Holding 0.65 of Metal2 and 0.5 of Metal3 back kept the global router iterating on overflow past 40 rounds (run r07).
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set edge_diodes inputs
set route_setup_margin 0.05
set route_electrical_margin 40
set global_route_args {-congestion_iterations 100}
set global_route_incremental_args {}
set antenna_repair_args {}
