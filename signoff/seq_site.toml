# seq_site sign-off configuration
include = "signoff/seq_site.limits.toml"
design = "designs/seq_site.json"

[files]
synth = "build/seq_site/1_synth.v"
odb = "build/seq_site/10_final.odb"
gds = "build/seq_site/10_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The site is tested where it stands, in the top's bench, which holds the pattern memory macros.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The site alone at its ports, for what the top bench does not show: the request fields between requests, refill
# times, the walk after a start, and a demand request that meets a walk probe
[[extra_bench]]
top = "seq_site_tb"
files = ["tb/seq_site_tb.sv"]
plusargs = ["+test=requests", "+test=refill_max", "+test=walk_start", "+test=demand_during_walk"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seq_site.func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/seq_site.standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seq_site.shift.sdc"]

# Port budgets, derived from the top's in the site's constraints
[[timing.port]]
name = ["bus_*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["req_valid", "req_demand", "req_line"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["req_credit"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["cfg_*", "start", "busy", "rst_n", "scan_in", "scan_out"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["code", "code_valid"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["fail"]
input_ns = [0.0, 4.7]

# Drivers and loads
# The site's pins face the top's port buffers and clamps, and its clock pin the top's clock tree.
[[timing.port]]
name = ["clk_vec"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[timing]
max_fanout = 8

# Structure
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
  "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the cfg bus carries the register port's whole 32-bit word, and the site's writable registers take at most its low 12 bits"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage of the flow swaps the flops, ties the clock gates' test pins to test_mode and stitches the chains"

# Supply
# The top feeds the site only at the south ends of its TopMetal1 straps, so its current runs north in them.
# The points follow the strap pitch and offset of the grid script and the outline's width.
[power]
# The workload's sustained window, all four sites streaming; the whole run also holds loading and idle time, which
# put the average at a fifth of the sites' power under load.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["TopMetal1", 62.0, 0.8], ["TopMetal1", 136.4, 0.8], ["TopMetal1", 210.8, 0.8], ["TopMetal1", 285.2, 0.8],
  ["TopMetal1", 359.6, 0.8], ["TopMetal1", 434.0, 0.8], ["TopMetal1", 508.4, 0.8], ["TopMetal1", 582.8, 0.8],
  ["TopMetal1", 657.2, 0.8], ["TopMetal1", 731.6, 0.8], ["TopMetal1", 806.0, 0.8], ["TopMetal1", 880.4, 0.8],
]
sources.VSS = [
  ["TopMetal1", 24.8, 0.8], ["TopMetal1", 99.2, 0.8], ["TopMetal1", 173.6, 0.8], ["TopMetal1", 248.0, 0.8],
  ["TopMetal1", 322.4, 0.8], ["TopMetal1", 396.8, 0.8], ["TopMetal1", 471.2, 0.8], ["TopMetal1", 545.6, 0.8],
  ["TopMetal1", 620.0, 0.8], ["TopMetal1", 694.4, 0.8], ["TopMetal1", 768.8, 0.8], ["TopMetal1", 843.2, 0.8],
]
