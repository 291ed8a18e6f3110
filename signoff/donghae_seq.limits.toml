# donghae_seq: the top level, with four seq_site partitions and the shared pattern memory
kind = "block"
kit = "ihp-sg13g2"
cells = 14000                  # ceiling: twice the top's corrected estimate of 7,000 cells (6,142 at first synthesis)

[limits]
ir_drop_pct = 0.6              # the top's share of 1.6% at the workload's power (2% at 1.25 times), on every rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_vec"
modes = ["func", "standby"]
period_ns = 8.574              # 933 MHz / 8 = 116.625 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_vec"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "standby"]
period_ns = 40.0               # 25 MHz register port, asynchronous to clk_vec
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true                # the register port takes clk_vec in test mode

# site vector outputs
[[timing.port]]
name = "site*_code*"
modes = ["func", "standby"]
output_ns = [0.0, 4.3]

# compare returns
[[timing.port]]
name = "site*_fail*"
modes = ["func", "standby"]
input_ns = [0.0, 3.9]

# pattern load stream
[[timing.port]]
name = "load_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# request/acknowledge register port
[[timing.port]]
name = "reg_*"
modes = ["func", "standby"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# sustained workload: every running site plays a vector every cycle
[[goal]]
figure = "bench_vector_rate_pct"
min = 100.0

# outline at RTL freeze: a 1.6:1 die of 4,056.96 x 2,535.60 um around four 52% sites with 40 um channels
[[goal]]
figure = "die_area_um2"
min = 10080000.0
max = 10339000.0
