# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after detailed routing, run r08, Metal2 to TopMetal2 drawn from its GDS (flow/gds_image.py); the four
sites are the r07 layout. That detailed route was stopped after five iterations and still has violations (see
below). The site alone is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

The design is not signed off. Both levels have reached GDS and have had a whole `signoff run` in all three modes:
the site in run r07, from the flow as committed, and the top in run r08, on the r07 site. The top's detailed route
was stopped after five iterations to reach that run, so its layout still has about 1,300 routing violations, and
its sign-off run is a first result on a layout with known faults. RTL freeze is declared (below). Figures below
come from run r07 (the flow of commit `2a5689a`) and run r08 (the flow of commit `d4c5ab3`, with its detailed
route limited outside the flow).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup -0.852 ns (76 endpoints), hold -0.015 ns (2 endpoints, fast); top: setup -1.97 ns (235 endpoints), functional hold +0.031 ns, shift hold -3.67 ns (109 scan links) | r07, r08, `signoff run` |
| Placed WNS, top, ideal clocks | no worse than -0.43 ns | +0.23 ns | r08 |
| DRC and LVS | clean, no waiver | site clean; top 163 DRC markers over 7 spacing rules and 17 LVS shorts, from its shortened route | r07, r08 |
| Antenna | no net over the ratio | site 0; top 81 nets (no repair rounds after its shortened route) | r07, r08 |
| Static IR drop | 1.0% site, 0.6% top | site VDD 0.100%, VSS 0.094% at 7.30 mW; top VDD 0.335%, VSS 0.239%, VDD_SITE 2.6 mV (0.21%) at the sites' pins | r07, r08 |
| Utilisation in partitions, final layout | 52% | site 52.5%, top 46.2% (cells with tree, repair and hold buffers and diodes, and macros, over the partition's core) | r07, r08, `make utilisation` |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, from both final layouts (site cells 586,764 um2 and macros 301,300 um2; top cells 288,591 um2 and macros 1,200,819 um2) | r07, r08, `make outline` |
| Port registers from the mean clock arrival | 0.5 ns with macros | site passes; top 0.617 ns (16 of 410 over), 3.42 ns in shift mode (limit 1.2) | r07, r08 |
| Clock-pin slew at typical | 150 ps | site 265 ps (16 of 4,676 pins over); top 425 ps (21 of 1,898 over) | r07, r08 |
| Slew and capacitance | the cells' limits | site 3 slew pins (2.55 ns against 2.507); top 19 slew and 48 capacitance pins (866 fF against 600) | r07, r08 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | top draw 26 of 30, control 18 of 20 (r08 run); site draw 29 of 30, control 15 of 20 | `signoff run` |
| Coverage, lines and branches | 90% | 98.4% lines, 98.0% branches | CI, `e7b6786` and later |
| Idle ratio | at most 15% | 9.78% (idle 11.3 mW against 116.0 mW of standard cells at full load), final netlists with sign-off's parasitics | r08, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the final netlists (site r07, top r08) | r08, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the final netlists (site r07, top r08): 1,958 registers watched, 100% vector rate after power-up | r08, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | setup -2.17 ns (func, slow), -1.22 ns at the sites' inputs (a reset into site 3); hold -0.062 ns in func, -3.79 ns in shift | r08, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed in this pass: both levels to GDS with per-corner site views; the whole `signoff run` at both levels; the
site's antenna misses (antenna rounds after detailed routing), its port-register skew and most of its electrical
misses; the top's hold repair after the tree (clock gates split by span); chains that end on a register with a reset,
which made the standby simulation pass on the final netlists; the scan shift simulation on the final netlists; the
own checks on the final netlists with sign-off's parasitics.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Site: setup -0.852 ns, where hold repair put two delay cells on a setup-critical net; clock-pin slew on 16 pins;
  3 slew pins on the scan-enable tree. The registers' clock arrivals spread over about 1.8 ns with estimated wires,
  which leaves hold repair much to mend.
- Top: the detailed route, which needs the channel buffers for nets across the sites (in the flow since r08, not in
  its database) and more iterations; DRC, LVS and antenna on that route; setup -1.97 ns from the request queues to
  a pattern memory macro; hold in shift mode (-3.67 ns), where the flow repairs hold in the functional mode only;
  port-register skew and clock-pin slew; slew and capacitance.
- Crossings at the top: chain 3 now ends on a register-port flop (clock `clk_reg`), which the chain rule does not
  exclude yet, and the clamp-enable copies' power-loss flops, which `vdd_site_good` resets like power control's, are
  not in the crossing list.
- The top's `VDD_SITE` map: its IR result holds only the four sites' supply pins, so `scripts/ir_map.py` has no area
  to draw and fails on it.
- The ECO stage, which stops in the router (DRT-1010, run r05), and the outline joining the limits as a goal on the
  die area.

## RTL freeze

The RTL is frozen in its state of commit `77d9edb`, the last that changed rtl/; the freeze is declared in this
pass. The misses of runs r07 and r08 are in layout, clock trees, constraints and the flow, and none of them calls
for an RTL change. From here on, a change under rtl/ needs a reason from a report, a review or a failing test, named
in its commit.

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
