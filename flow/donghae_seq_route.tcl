# Flow settings of donghae_seq from the clock tree on, by stage

# clock tree
# The top's registers spread along the whole die, and at a buffer every 100 um its tree reached a mean arrival of
# 4.36 ns at the slow corner, with chains of up to six buf_8 on each branch. With buf_8 and buf_16 every 250 um the
# mean fell to 3.88 ns and the tree stage's hold cells from 1,604 to 1,483, with the same worst setup (a trial of
# run r19 at the tree stage).
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
# The tree builder balances each gated branch against the deepest one with chains of delay buffers: 258 of them,
# up to 18 in a row ahead of a pipeline gate copy, and a pattern memory clocked 1.44 ns after the register that
# takes its read data. Without that balance the mean arrival fell to 2.72 ns, and after repair at global route
# setup was -0.066 ns (TNS -0.1 ns) against -0.832 ns (TNS -26.8 ns), and shift hold -0.14 against -0.74 ns. It
# costs hold cells at the site pins, whose registers now take the clock 1.6 to 2.0 ns after the top's (349 against
# 138 at the tree), and global route ended with 275 overflowed tracks against 111, in the same two places of the
# bus channel (trials of run r19 on provisional site views).
set cts_macro_args {-no_insertion_delay}
set hold_repair_margin 0.1
# The pattern memories share their write data, mask and address drivers, so a delay cell at each macro pin costs
# eight where repair's one at the driver serves them all: 1,704 of them at the tree stage crowded the bus channel
# beside the second column (585 global-route overflow in run r18). Macro hold is left to repair_timing here.
set macro_hold_at_pins 0
set clock_leaf_reach 100

# routing
set antenna_diode sg13g2_antennanp
set crossing_buffer sg13g2_buf_16
# Diodes beside each gate that a site output drives and each site or pattern memory input pin that no tie cell
# drives (flow/global_route.tcl). On r36's routed top with all of them, the GDS antenna check found no net over
# 220 once the route's antenna rounds had run. They leave the strips beside the memories overflowed, so the global
# route stage ends with a whole new route and a repair on it (hook_post_route_repair).
set edge_diodes {block_loads block_inputs macro_inputs}
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set route_setup_margin 0.05
set route_electrical_margin 40
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# With the taller bus channel and the tree's non-default rules taken off (flow/donghae_seq_hooks.tcl), forty
# iterations took the r12 clock-tree database to no overflow in under five minutes. Any overflow left is still
# passed on to the detailed router.
set global_route_args {-congestion_iterations 40 -allow_congestion}
set global_route_incremental_args {-allow_congestion -congestion_iterations 2}
# Antenna repair reroutes with the same overflow left in the bus channel, and without this it iterates on it.
set antenna_repair_args {-allow_congestion}
