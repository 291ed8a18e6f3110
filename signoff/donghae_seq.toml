# donghae_seq sign-off configuration
include = "signoff/donghae_seq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/donghae_seq/1_synth.v"
odb = "build/donghae_seq/10_final.odb"
gds = "build/donghae_seq/10_final.gds"

# Macros and the hardened site
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "seq_site"
lef = "build/seq_site/abstract/seq_site.lef"
gds = "build/seq_site/10_final.gds"
lib = { slow = "build/seq_site/abstract/seq_site_slow.lib", typical = "build/seq_site/abstract/seq_site_typ.lib", fast = "build/seq_site/abstract/seq_site_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/donghae_seq.func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/donghae_seq.standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/donghae_seq.shift.sdc"]

# Port budgets in shift
# The functional ports keep their budgets against clk_vec, which also clocks the register port in test mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["site*_code*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["site*_fail*"]
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["load_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports outside shift, where the chain ends carry functional values
# 1.5 ns at the pins leaves the route across the die and the site's own 4.0 ns inside the cycle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "standby"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Drivers and loads
[[timing.port]]
name = ["clk_vec", "clk_reg"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[timing]
max_fanout = 8

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.send", "access_done"]
reason = "the request and completion levels of the register port's four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["access_we", "access_addr", "access_wdata"]
reason = "registered in clk_reg as the request rises and held until the acknowledge falls, and clk_vec takes them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["u_regport.taken_data"]
reason = "held in clk_vec from the completion until the request falls, unless a clk_vec reset clears it first. taken_data takes it on the clk_reg edge after the synchronised completion, and reg_ack rises with it one edge later only if the completion is still seen then. A clk_vec reset clears the completion synchroniser at once through the port's own reset synchroniser, so a word that the reset cleared or tore is never acknowledged, and the request stays up until the access is carried out again"

[[crossing]]
scheme = "reset"
from = ["rst_vec_n", "rst_reg_n", "u_rst_vec_sync.stage2"]
modes = ["func", "standby"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in its own clock. The register port also takes the clk_vec reset, as released by its synchroniser (u_rst_vec_sync), into clk_reg through a two-flop reset synchroniser of its own (u_regport.u_vec_up_sync), asserted asynchronously and released in clk_reg, which holds the completion synchroniser while either reset is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["vdd_site_good"]
to = ["u_power.u_good_sync.stage1"]
reason = "the site supply's power-good pin, read in clk_vec through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["vdd_site_good"]
to = ["loss_state", "u_iso_code*.loss_n", "u_iso_code*.hold_n*"]
reason = "a low on the pin sets power control's power-loss flop (its output net is loss_state) and the clamp enables' copies of it asynchronously, so iso_en rises without a clock, and clk_vec logic reads power control's flop through two-flop synchronisers, its own and one in each copy. The clamps on the site outputs therefore change without a clock. Site accesses and top reads complete three edges after they take their data, and only if the synchronised loss has not arrived by then (a top read takes its value again if it has). The request queues, the root-gate enables and the start logic can take a clamped output in those edges, which reads as an idle site, and the standby entry that follows resets the site and clears its queue. Each copy's flops feed only its clamp enable, and each copy takes power control's state and holds its own for four edges after the pin returns high, through a chain that also synchronises the pin's release"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage of the flow swaps the top's flops, ties its clock gates' test pins to test_mode and stitches the chains, whose ends in the sites change with them"

# Power and IR in the workload's sustained window, all four sites streaming; the whole run also holds loading and
# idle time, which put the average at a fifth of the sites' power under load.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
