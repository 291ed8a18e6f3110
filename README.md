# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after detailed routing, run r09, Metal2 to TopMetal2 drawn from its GDS (flow/gds_image.py), with the
r07 sites. The site of run r16 alone is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

The design is not signed off, and release 1.0 has not been made. The last whole sign-off runs are the site's run r16
(flow of commit `0b7bb40`, recorded: 26 checks passed, setup open, and clocks and electrical failed only on r07's stale pending rows, since removed) and the top's run r09 (flow of commit `39cbb8c`, on the older r07
site). Since r09 the flow has changed at both levels: its routed timing now agrees with sign-off's (r11), the site's
clock tree, repair and hold repair in every mode were rebuilt (r16), the top's floorplan, reset and test-net trees
and site clock pins were rebuilt and routed on the r07 site without sign-off (r12), the ECO stage works and stands
in the chain ahead of the final stage (r13, from commit `45fab03`), and the top's VDD grid reaches its lowest rail
(r15). The top has not yet been built on the r16 site, so its figures below are r09's unless a row says otherwise.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup -0.302 ns (20 endpoints, input paths from `cfg_addr`), hold met in every mode (+0.089 ns fast, +0.162 ns slow); top (r09): setup -1.242 ns (62 endpoints), recovery -0.303 ns, shift hold -0.199 ns; top (r12, flow's own extraction, not signed off): setup -0.72 ns | r16, r09, r12 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts) | r11 |
| Detailed route | no violation | site 0 (three antenna rounds, 0 nets left); top r09 0; top r12 0 | r16, r09, r12 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top (r09) clean: DRC 862 rules with no marker, LVS matched | r16, r09 |
| Antenna | no net over the ratio | site 0; top r09 2 nets (742.6 and 252.0); top r12 0 in the flow's check | r16, r09, r12 |
| Global-route overflow, top | none | 0 in 6 minutes (r09: 342 in 23 minutes) | r12 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.41%, VSS 0.38% at 31.0 mW; top (r09 layout) VDD 0.619%, VDD_SITE and VSS pass; the r15 grid reads 0.455% on VDD in OpenROAD's analysis | r16, r15 |
| Utilisation in partitions, final layout | 52% | site 52.65% (cells 589,466 um2 and macros); top 46.48% | r16, r09 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros | site 0.213 ns; top r09 0.532 ns (6 of 414 over) | r16, r09 |
| Clock-pin slew at typical | 150 ps | site 113 ps (r07: 265 ps); top r09 395 ps; top r12 138 ps in the flow's report | r16, r09, r12 |
| Slew and capacitance | the cells' limits | site passes; top r09 26 slew and 37 capacitance pins; top r12 9 slew and 4 capacitance pins in the flow's report | r16, r09, r12 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 10.68%, r09 netlists with sign-off's parasitics | r09, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r09 and r07 netlists | r09, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r09 and r07 netlists | r09, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r09: setup -1.337 ns, -1.187 ns recovery into site 0, shift hold -0.296 ns; not run on r12 or r16 | r09, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed since r09:

- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners: one extraction scaled by
  1.12 and 0.88 at the slow and fast corners, the SDC read after the parasitics, and layer RC from the extraction
  rules ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- Site (r16): hold in every mode, clock-pin slew (113 ps) and port-register skew, electrical, routing, antennas, DRC
  and LVS pass. Repair keeps `sg13g2_buf_1` out at both
  levels, hold is repaired in shift and standby as well as func, and the clock tree has three bands and a buffer at
  the clock pin.
- Top (r12, not signed off): global route with no overflow in a third of the time, detailed route in 49 minutes on
  6 threads, strong-buffer trees for the resets, `test_mode` and `scan_en`, a buffer beside each site's clock pin
  (1.64 ns to 0.137 ns of slew there), clock-pin slew within 150 ps
  ([runs/r12_top_closure.rst](runs/r12_top_closure.rst)).
- The ECO stage runs on the routed database of both levels and is in the chain
  ([runs/r13_eco_stage.rst](runs/r13_eco_stage.rst)).
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL;
  four control survivors of the site are caught ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them.
- The merged top GDS no longer draws the kit's cells twice, and sign-off's power and IR use the workload's window.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Site: setup -0.302 ns on 20 endpoints: input paths from `cfg_addr` into configuration registers
  behind clock gate `_31503_`, clocked 0.46 ns before the register that the port budgets count from, ending in a
  `sg13g2_nand4_1` at 0.70 ns of slew; and -0.184 ns at a clock gate's enable. The ECO stage, now in the chain, has
  not run on this layout ([runs/r16_site_closure.rst](runs/r16_site_closure.rst)).
- Top: every r09 row in signoff/pending until the top is rebuilt on the r16 site with the current flow, then signed
  off. In r12 the routed setup is still -0.72 ns (flow's figure), port-register skew is worse by the flow's own count
  (the south strip's registers behind the channel crossings, the loader's gate), and nine slew pins are new.
- Top IR: VDD 0.619% in the workload's window on r09; the r15 grid change is not yet through a layout run.
- Flat timing, scan, standby and idle-ratio checks were not run on r16 or r12.
- The release run: `make signoff` from a clean checkout has not been timed end to end with the ECO in the chain
  (about 70 to 80 minutes a level on copies of r07 and r09). Stage times measured this round: site detailed route
  110 minutes on 8 threads, top detailed route 49 minutes on 6 threads, top global route 6 minutes, site sign-off
  about 40 minutes.
- Three top mutants survive (argued equivalent; 92 shown equivalent by a proof script that is not kept), and one
  site mutant (106, argued equivalent). Top 90 needs 2^27 cycles of a counter and is not reached.

## RTL freeze

The RTL was frozen in its state of commit `77d9edb`. One change has come since, for a report: the r08 sign-off
run's crossings check found the clamp-enable copies' power-loss flops without names, and its entry for power
control's flop matching nothing, because a flop set asynchronously maps onto a reset flop between inverters. Commit
`b663bfb` holds those flops active low (`loss_n`) in `top_power` and `iso_enable`; bench, coverage and mutants passed
on it. From here on, a change under rtl/ needs a reason from a report, a review or a failing test, named in its
commit.

## Using it

Tools needed: `signoff` (the sign-off command on the machine; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`; `rumur`
(Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the site through detailed placement with scan chains, `signoff run --early` at both levels, and the floorplan and chain check with its failing case |
| `make gds LEVEL=seq_site` | site flow from synthesis to GDS, in build/seq_site; `make abstract` writes its LEF and Liberty views; `make image-final LEVEL=...` draws the routed layout |
| `make top` | the site's views, then the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` at both levels (the site's beside the top's flow) and the own checks below, with each step's time in build/release/times.txt (hours, outside CI) |
| `make handoff` | views for the chip top from the final databases into build/handoff, each checked, with a manifest ([doc/integration.rst](doc/integration.rst)) |
| `make scan-sim`, `make standby-sim` | 40-chain shift simulation and four-state standby simulation on the final netlists |
| `make flat-timing`, `make clock-report`, `make idle-ratio` | flat timing across the hierarchy, skew and slew at port registers, idle against full-load power |
| `make utilisation`, `make outline`, `make ir-maps`, `make upf-check` | final utilisation, outline derivation, IR pictures, power-intent check |
| `make check-floorplan LEVEL=...` | floorplan, scan-chain and layer targets on the placed database |
| `make model` | both Murphi models (outside CI) |
| `python3 tests/cases/generate.py` | regenerates the bench's inputs and expected results |

Each flow stage saves a database under build/LEVEL and reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/cases/ | bench, reference model, generated cases with their generator |
| constraints/ | SDC by level and mode |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, and their settings by level |
| upf/ | power intent of both domains |
| protocol/ | Murphi models |
| signoff/, design.json, designs/ | sign-off configurations and design files |
| scripts/ | own checks (scan shift, standby, flat timing, clock report, idle ratio, utilisation, outline, IR maps, UPF) and the CI step runner |
| doc/ | specification, interface, integration notes, review, protocol models |
| runs/ | table of runs and a record of each run that decided something |
