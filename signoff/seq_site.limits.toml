# seq_site: one site partition of donghae-seq (hardened once, placed four times)
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the planned 17,000 cells a site

[limits]
ir_drop_pct = 1.0              # the site's share of 1.6% at the workload's power (2% at 1.25 times)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: 954.24 x 1,823.64 um gives 52% utilisation on the first full pass's final cell and macro area
[[goal]]
figure = "die_area_um2"
min = 1705000.0
max = 1749000.0
