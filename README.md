# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its ECO and final stages, run r24 (commit `03c6ca5`), Metal2 to TopMetal2 drawn from its GDS
(flow/gds_image.py), with the four sites of the same run. The signed-off site alone is in
[doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

`seq_site` is signed off. Run r19 rebuilt it from synthesis with the flow of commit `d5c4f4c`, and `signoff run
signoff/seq_site.toml` gave **SIGNOFF PASS** (setup +0.083 ns, hold +0.061 ns). Runs r23, r24 and r25 rebuilt it
from synthesis on later flows (commits `a8bdfaa`, `03c6ca5`, `54f3d63`) and gave SIGNOFF PASS with the same
figures; r25's run compared the lock too (29 checks passed).

The top, `donghae_seq`, is not signed off, and release 1.0 has not been made. The release run r25 (`make ci`,
`make signoff`, `make handoff` from a clean clone of commit `54f3d63`) signed the site off again, and then stopped
in the top's global-route stage with an error of the timing repair (EST-0104), so it made no top
([runs/r25_release.rst](runs/r25_release.rst)).

The top's last complete run is r24 (commit `03c6ca5`), the same release steps from a clone that could not compare
the lock ([runs/r24_eco_limits.rst](runs/r24_eco_limits.rst)). Its `signoff run` met setup and hold in every mode
and corner (setup +0.206 ns, hold +0.045 ns), passed DRC, LVS, antenna, routing, grid, IR on every rail,
equivalence, crossings, levels and the function checks, and gave SIGNOFF FAIL with two items open in
[signoff/pending](signoff/pending): the port registers' clock skew (1.403 ns against 0.5) and electrical (one net's
slew, and one clock buffer at fanout 9 after the ECO re-tapped a gate onto it). Its `slack` check failed only on
r23's pending row, under which nothing failed. r24's figures are recorded in [runs/signoff.csv](runs/signoff.csv).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup +0.083 ns, hold +0.061 ns (fast), recovery +1.372 ns, in func, standby and shift; top r24: setup +0.206 ns (func and standby), hold +0.045 ns (shift, fast), every mode and corner met | r19, r25, r24 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); after the ECO the flow read -0.056 ns on the r19 site where sign-off read +0.083 ns, and at the top +0.117 ns where sign-off read +0.206 ns (r24), -0.219 where it read -0.194 (r23): the kit's Liberty against sign-off's copy | r11, r19, r23, r24 |
| Detailed route | no violation | site 0 (antenna rounds 13, 2, 0 nets); top r24 0 (antenna rounds 49, 6, 0 nets, then 8, 0 after the ECO) | r19, r24 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top r24 clean, LVS matched | r25, r24 |
| Antenna | no net over the ratio | site 0; top 0 | r25, r24 |
| Global-route overflow, top | none | 75, 84 and 75 tracks at the first route in r23, r24 and r25 on the same flow (the stage does not repeat between runs), in columns at the second macro column's west edge and in the bus channel; the detailed router clears them | r23, r24, r25 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.411%, VSS 0.382% at 31.1 mW; top r24 VDD 0.366%, VDD_SITE 0.132%, VSS 0.465% | r25, r24 |
| Utilisation in partitions, final layout | 52% | site 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.46% (cells 297,355 um2) | r24 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | site 0.467 ns; top r24 1.403 ns (20 of 415 over), 1.401 ns in shift; with the port registers' clock balance: 0.336 ns (slow) and 0.300 ns (fast) at the tree stage on the placement estimate (r25); routed in r26, 1.022 ns (slow) and 0.383 ns (fast) on the flow's extraction after an ECO that moved four clock gates' clocks, no sign-off run | r25, r24, r26 |
| Clock-pin slew at typical | 150 ps | site 113 ps; top passes | r25, r24 |
| Slew, capacitance and fanout | the cells' limits | site passes; top r24: 4 slew pins on one net (`_09698_/D` 2.963 ns against 2.507) and one clock buffer at fanout 9 against 8 after the ECO re-tapped a gate onto it | r24 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 7.41%, r24 netlists with sign-off's parasitics | r24, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r24 netlists | r24, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r24 netlists | r24, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r24, on the kit's Liberty: func setup -0.056 ns (slow) inside `u_site0`, on the site's own worst path (+0.083 ns in the site's sign-off on its Liberty copy); the partition ports meet by 0.315 ns (setup) and 0.054 ns (hold), and standby and shift meet | r24, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

The site's figures come from its sign-off runs of r19 (layout built by commit `d5c4f4c`) and r25 (commit `54f3d63`),
which are equal. The top's come from run r24's sign-off run and own checks on the layout built by commit `03c6ca5`,
from r25's tree stage (commit `54f3d63`) and r26's flow figures (flow files of commit `7651a35`) where those are
named, and the older rows from the runs named, whose records
in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Site: SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with the ECO stage in
  the chain (r19); rebuilt from synthesis in r23, r24 and r25 with every figure equal, the chain repeating line for
  line at eight router threads ([runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- Top setup and hold (r24): met at sign-off in every mode and corner (setup +0.206 ns, hold +0.045 ns). The top's ECO
  now has its own wire model (1.5 times the placement estimate, measured on r23's reroute), a 0.1 ns setup margin,
  and its slow-stage buffers on every path within 0.3 ns; r23's ECO had met setup on its estimate and missed by
  0.194 ns at sign-off ([runs/r24_eco_limits.rst](runs/r24_eco_limits.rst)).
- Top DRC, LVS, antenna, routing, grid, IR on every rail, equivalence, crossings and levels pass (r24).
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.05 to 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them. On r24's top
  and site (`make handoff HANDOFF_TOP_RUN=r24 HANDOFF_SITE_RUN=r24`) every step passed, the rail summary among them:
  VDD 0.50%, `VDD_SITE` 0.91% and VSS 1.35% at 1.25 times full-load power against 2%. The views are of a layout
  that is not signed off.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Top clocks (r24): the registers on the top's ungated branches take the clock about 1.4 ns before those behind the
  root and pipeline gates (1.403 ns off the mean, 20 of 415 port registers over 0.5 ns; 1.401 ns in shift against
  1.2). Commit `54f3d63` puts a chain of buffers ahead of each early group of port registers' clock pins once the
  tree stands: 0.336 ns at the tree stage on the placement estimate, at no cost in hold cells. r25 stopped before
  routing; r26 routed it from r25's scratch clone (flow files of commit `7651a35`) and read 1.022 ns (slow) and
  0.383 ns (fast) on the flow's extraction after its ECO, which re-tapped two clock gates and delayed two more after
  the balance, and missed setup (-0.440 ns) and hold (-0.127 ns) on its own figures; no sign-off run was made
  ([runs/r26_clock_balance_route.rst](runs/r26_clock_balance_route.rst)).
- Top electrical (r24): the ECO's extracted-limit step ran after `repair_design`, which had estimated the nets again,
  and left `_00523_` (an `sg13g2_o21ai_1` driving 300 um, 2.963 ns of slew against 2.507) as it was; commit `54f3d63`
  runs it ahead. The ECO re-tapped a clock gate onto a tree net that already drove eight loads; commit `7651a35`
  stops that. Both were in r26's ECO (6 limit buffers, no re-tap onto a full net), which ended with 1 slew pin on
  the flow's figures; r26 had no sign-off run.
- Flat timing (own check, on the kit's Liberty) on r24 misses setup by 0.056 ns inside `u_site0`, on the site's own
  worst path, which the site's sign-off on its Liberty copy meets by 0.083 ns; the partition ports meet.
- The release: `make signoff` from a clean clone (r25) stopped in the top's global-route stage (EST-0104, cause not
  traced), and the top's global-route stage does not repeat between runs on the same inputs. On this machine r24's
  `make signoff` took 2 h 30 min from an empty build folder (site 50 min, top 1 h, top sign-off 20 min, own checks
  21 min), within the 5.5 hours aimed at.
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
