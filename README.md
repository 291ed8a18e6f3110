# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq after detailed placement: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_placed.png)

*donghae_seq after detailed placement, run r04 (`make image LEVEL=donghae_seq`, flow/layout_image.tcl). The four
sites are abstracts here; one site placed in run r03 is in [doc/images/seq_site_placed.png](doc/images/seq_site_placed.png).*

## Status

The design is not signed off. This is the first pass to GDS. The site partition `seq_site` has been routed, written
to GDS with its LEF and per-corner Liberty views, and run through the whole `signoff run` (run r05). The top
`donghae_seq` has been taken through global routing on the routed site's views (-0.16 ns setup, -0.46 ns hold,
run r06); its detailed route was running when this pass ended, and its GDS and sign-off run are still to come, so its
rows below are from placement and global routing. RTL freeze has not been declared. Site figures come from
commit `814613b` (mutants from `b647b54`), whose site database was built by the flow as it stood before the clock-gate enable buffers were
added (run r05 lists what differs).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup -2.26 ns on a clock gate's enable (114 endpoints), hold -0.039 ns (9 endpoints, fast corner); top: not routed yet | r05, `signoff run` |
| Placed WNS, top, ideal clocks | no worse than -0.43 ns | +0.22 ns with the local south-clamp enable (was -0.34 ns) | r06 |
| DRC and LVS (site) | clean, no waiver | clean (`signoff run`: drc, lvs) | r05 |
| Static IR drop | 1.0% site, 0.6% top | site VDD 0.101%, VSS 0.095% at 7.37 mW; top not run | r05 |
| Utilisation in partitions, final layout | 52% | site 52.5% (cells with tree, repair and hold buffers and diodes, and macros, over the core) | r05, `make utilisation` |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,057 x 2,536 um (from the site's final area; the top's from placement) | r05, `make outline` |
| Port registers from the mean clock arrival | 0.5 ns with macros | site 0.553 ns (40 of 1,844 over) | r05 |
| Clock-pin slew at typical | 150 ps | site 249 ps (84 of 4,676 pins over) | r05 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | top draw 26 of 30, control 18 of 20; site draw 29 of 30, control 15 of 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | 98.4% lines, 98.0% branches | CI, `e7b6786` and later |
| Idle ratio | at most 15% | not measured on the final top; 15.3% on the final site with a trial top (fails) | `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | stitched: 8 x 584/585 flops a site, 8 x 237/238 in the top; shift simulation passes 40 of 40 on the final site netlist with the top's global-route netlist | `scripts/scan_shift.sh`, r06 |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on synthesised and placed netlists; fails on the final site netlist with the top's global-route netlist: the top's own `scan_out[7:0]` are unknown from reset, because each of its chains now ends on a register without a reset | `scripts/standby_sim.sh`, r06 |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed in this pass: the flow from the clock tree through detailed routing, fill, GDS and per-corner timing views;
scan stitching by location with its chain check in CI; the local clamp enable that fixed the top's placed timing;
UPF for both domains with its own check; the scan shift, standby, flat-timing, clock, idle-ratio, utilisation,
outline and IR-map scripts; coverage in CI; directed bench tests for the protocol models' counterexamples M1, M3
and M4; bench checks that bring the site's own mutant draw to 29 of 30; the whole `signoff run` of the site, with DRC, LVS, IR, equivalence, gate-level bench and power passing.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them: the site's setup on clock-gate
enables, its antenna, slew and capacitance misses after routing, its port-register skew and clock-pin slew; the top's routing, GDS and full sign-off run; the own checks on the final top (flat timing, idle
ratio, standby and scan-shift simulation on final netlists, top IR maps); the ECO stage, which stops in the router
(DRT-1010, run r05); RTL freeze and the outline joining the limits.

## Using it

Tools needed: `signoff` (the sign-off command on the machine; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`; `rumur`
(Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the site through detailed placement with scan chains, `signoff run --early` at both levels, and the floorplan and chain check with its failing case |
| `make gds LEVEL=seq_site` | site flow from synthesis to GDS, in build/seq_site; `make abstract` writes its LEF and Liberty views |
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
