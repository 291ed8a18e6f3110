# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after detailed routing, run r09, Metal2 to TopMetal2 drawn from its GDS (flow/gds_image.py); the four
sites are the r07 layout. The site alone is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

The design is not signed off. Both levels have reached GDS from the flow as committed and have had a whole
`signoff run` in all three modes: the site in run r07 and the top in run r09, on the r07 site. The top's detailed
route now finishes inside the flow with no router violation. RTL freeze is declared (below). Figures below come
from run r07 (the flow of commit `2a5689a`; its placement, tree and global route were rerun on the flow of run r09
and came out identical) and run r09 (the flow of commit `39cbb8c`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup -0.852 ns (76 endpoints), hold -0.015 ns (2 endpoints, fast); top: setup -1.242 ns (62 endpoints), recovery -0.303 ns (16 endpoints), functional hold met, shift hold -0.199 ns (4 scan links; 20 at the fast corner, -0.169 ns) | r07, r09, `signoff run` |
| Placed WNS, top, ideal clocks | no worse than -0.43 ns | +0.32 ns | r09 |
| Detailed route | no violation | site 0; top 0 after 27 iterations and three antenna rounds | r07, r09 |
| DRC and LVS | clean, no waiver | site clean; top clean: DRC 862 rules with no marker, LVS matched (the site and the memory macros as black boxes; each passed in its own run or the kit's) | r07, r09 |
| Antenna | no net over the ratio | site 0; top 2 nets (ratios 742.6 and 252.0 on Metal3, limit 200) | r07, r09 |
| Static IR drop | 1.0% site, 0.6% top | site VDD 0.100%, VSS 0.094% at 7.30 mW; top VDD 0.36%, VSS 0.28%, VDD_SITE 2.56 mV (0.21%) at the sites' pins | r07, r09 |
| Utilisation in partitions, final layout | 52% | site 52.5%, top 46.48% (cells with tree, repair and hold buffers and diodes, and macros, over the partition's core) | r07, r09, `make utilisation` |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, from both final layouts (site cells 586,764 um2 and macros 301,300 um2) | r07, r08, r09, `make outline` |
| Port registers from the mean clock arrival | 0.5 ns with macros | site passes; top 0.532 ns at the slow corner (6 of 414 over); shift mode passes (limit 1.2) | r07, r09 |
| Clock-pin slew at typical | 150 ps | site 265 ps (16 of 4,676 pins over); top 395 ps (26 of 1,900 over) | r07, r09 |
| Slew and capacitance | the cells' limits | site 3 slew pins (2.55 ns against 2.507); top 26 slew pins (worst 2.718 ns on the test-mode net) and 37 capacitance pins (762 fF against 600) | r07, r09 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | top draw 26 of 30, control 18 of 20 (r09 run); site draw 29 of 30, control 15 of 20 | `signoff run` |
| Coverage, lines and branches | 90% | 98.4% lines, 98.0% branches | CI, `e7b6786` and later |
| Idle ratio | at most 15% | 10.68% (idle 12.7 mW against 118.9 mW of standard cells at full load), final netlists with sign-off's parasitics | r09, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the final netlists (site r07, top r09) | r09, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the final netlists (site r07, top r09): 1,959 registers watched, 100% vector rate after power-up | r09, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | setup -1.337 ns (func, slow), -1.187 ns at the sites' inputs (a reset into site 0, recovery); hold -0.062 ns in func, -0.296 ns in shift | r09, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed in run r09: the top's detailed route inside the flow (0 violations; r08 stopped at 1,321), and with it the
routing, DRC (r08: 163 markers) and LVS (r08: 17 shorts) checks; the crossings at the top (the power-loss flops keep
their names, and no chain ends on a register-port flop); port-register skew in shift mode, and most of the shift
hold (the test clock mux joins the tree after it is built: -3.67 ns to -0.199 ns); the top's `VDD_SITE` IR picture,
drawn over the net's wires from the four sites' pins. The recorded run still listed the old pending rows, so it
reports crossings, routing, DRC and LVS as failed on "remove the row"; with the rows removed, crossings, routing and
LVS passed in a run of their own ([runs/r09_top_from_flow.rst](runs/r09_top_from_flow.rst)).

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Site: setup -0.852 ns, where hold repair put two delay cells on a setup-critical net; clock-pin slew on 16 pins;
  3 slew pins on the scan-enable tree. Run r10 found the tree builder's cause of the site's 0.58 ns arrival spread
  and a change that halves it at the tree stage; it is not built yet.
- Top timing: setup -1.242 ns and recovery -0.303 ns, both through chains of `sg13g2_buf_1` that repair put on
  high-fanout nets (the functional reset runs through ten in a row); shift hold -0.199 ns on scan links, which the
  flow does not repair; port-register skew 0.532 ns; clock-pin slew 395 ps.
- Top electrical: 26 slew pins, the worst on the test-mode net, whose fanout tree repair built of `sg13g2_buf_1`;
  37 capacitance pins. The sites' clock pins (258 fF each in the site's view) see up to 1.64 ns of slew at the slow
  corner, at `u_site3` (own clock report); sign-off does not judge that pin.
- Top layout: 2 antenna nets; the global route leaves 342 tracks of overflow (the target is none), which the
  detailed router clears.
- The top's `levels` check, while the site's own run is not PASS.
- The ECO stage, which stops in the router (DRT-1010, run r05), and the outline joining the limits as a goal on the
  die area.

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
| `make signoff` | everything above, `signoff run` at both levels and the own checks below (hours, outside CI) |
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
| doc/ | specification, interface, review, protocol models |
| runs/ | table of runs and a record of each run that decided something |
