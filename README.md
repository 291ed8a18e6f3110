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

The design is not signed off. It has been taken through detailed placement at both levels (the trial netlist);
clock trees, routing, GDS and the full `signoff run` are the next pass. Figures below come from commit
`e7b6786` (its RTL and flow are those of `a25f88c`), on the runs named.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner with 5% OCV and 0.26 ns uncertainty | 8.574 ns | placed WNS +0.18 ns (site), -0.34 ns (top), ideal clocks | r03, r04 |
| Placed WNS for the trial netlist | no worse than -0.43 ns | met at both levels | r03, r04 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100% | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,044 top | r01 |
| `LOOKAHEAD_LINES` | 4 to 6, nearest the planned size | 4 (18,624; 5 gives 19,457, 6 gives 19,634) | r01 |
| Utilisation in partitions, final layout | 52% | 46.5% at placement (site, 950 um wide); final not yet measured | r03 |
| Outline | 1.6:1 | 4,040 x 2,525 um die from a 950 um site | r03 |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30 (open), 18 of 20 | `signoff run --only mutants` on `e7b6786` |
| Idle ratio | at most 15% | not measured yet | |
| Static IR drop | 1.0% site, 0.6% top | not measured yet | |
| Scan | eight balanced chains a partition | flops replaced by scan flops; chains not stitched yet | r03 |
| March BIST of all 16 macros | passes | passes on RTL | bench, `+test=bist` |
| Coverage, lines and branches | 90% | passes (`signoff run --only coverage`; not yet in CI) | `e7b6786` |
| Bench on netlists (`gatesim`) | passes | passes on the synthesised netlist; no final netlist yet | `e7b6786` |

## Closed and open

Closed in this pass: the specification and interface, the review table, both protocol models, the full RTL of both
levels, the reference model and the twelve-run bench, constraints for the three modes at both levels, and the flow
from synthesis through detailed placement at both levels with early sign-off passing on each.

Open, and listed with figures in [signoff/pending](signoff/pending) where `signoff`
judges them: the mutant bar over all modules (24 of 30 caught, six survivors with their reasons in signoff/pending); clock trees, routing and GDS; the full `signoff run` at both levels; scan stitching and the scan shift
simulation; the idle ratio, IR drop, standby simulation and UPF; the outline at RTL freeze. Weaknesses seen so far:
the site's `cfg_addr` to `cfg_rdata` path depends on where the placer puts the read-data flops (r03), and the top's
`iso_en` net reaches the south clamps late (r04).

## Using it

Tools needed: `signoff` (the sign-off command on the machine; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`; `rumur`
(Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,mutants`), the site through detailed placement, `signoff run --early` at both levels, and the floorplan check with its failing case |
| `make place LEVEL=seq_site` | site flow from synthesis to detailed placement, in build/seq_site |
| `make place-top` | site abstract, then the top through detailed placement |
| `make check-floorplan LEVEL=...` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (outside CI) |
| `python3 tests/cases/generate.py` | regenerates the bench's inputs and expected results |

Each flow stage saves a database under build/LEVEL and reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/cases/ | bench, reference model, generated cases with their generator |
| constraints/ | SDC by level and mode |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage |
| protocol/ | Murphi models |
| signoff/, design.json, designs/ | sign-off configurations and design files |
| scripts/ | own checks and the CI step runner |
| doc/ | specification, interface, review, protocol models |
| runs/ | table of runs and a record of each run that decided something |
