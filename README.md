# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its ECO and final stages, run r28 (release 1.0, commit `359908a`), Metal2 to TopMetal2 drawn from
its GDS (flow/gds_image.py), with the four sites of the same run. The signed-off site alone is in
[doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

**Release 1.0 is commit `359908a`, run r28** ([runs/r28_release.rst](runs/r28_release.rst)): `make ci`, `make
signoff` and `make handoff` from a clean clone in an empty build folder, as this README gives them. It is not signed
off at the top, so `signoff run --release` was not run at either level.

`seq_site` is signed off. Run r19 rebuilt it from synthesis with the flow of commit `d5c4f4c`, and `signoff run
signoff/seq_site.toml` gave **SIGNOFF PASS** (setup +0.083 ns, hold +0.061 ns). Runs r23 to r28 rebuilt it from
synthesis on later flows and gave SIGNOFF PASS with the same figures; r25, r27 and r28 compared the lock too (29
checks passed).

The top, `donghae_seq`, is **not signed off**. In r28 its `signoff run` gave SIGNOFF FAIL with 28 checks passed and
two failed, both listed in [signoff/pending](signoff/pending):

- `slack`: setup -0.110 ns on one endpoint in func at the slow corner (`u_site3/busy` to `_10204_/D`), and hold
  -0.010 ns on one scan link in shift at the fast corner (`_10148_/Q` to `_08670_/SCD`);
- `clocks`: port registers up to 0.606 ns from their mean clock arrival (limit 0.5) in func and standby.

Electrical, DRC, LVS, antenna, routing, grid, IR on every rail, equivalence, crossings, levels and the function
checks pass. r28's figures are recorded in [runs/signoff.csv](runs/signoff.csv).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup +0.083 ns, hold +0.061 ns (fast), recovery +1.372 ns, in func, standby and shift; top r28: setup -0.110 ns on one endpoint (func, slow), hold -0.010 ns on one scan link (shift, fast), the other 55 mode, corner and check items met; top r24 met every mode and corner (setup +0.206 ns, hold +0.045 ns) | r19, r28, r24 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); after the top's ECO the flow read -0.132 ns where sign-off read -0.110 ns (r28), +0.117 where it read +0.206 (r24); the site's flow -0.056 ns where sign-off read +0.083 ns: the kit's Liberty against sign-off's copy | r11, r19, r24, r28 |
| Detailed route | no violation | site 0 (antenna rounds 13, 2, 0 nets); top r28 0 (antenna rounds 42, 3, 0 nets, then 9, 1, 0 after the ECO) | r19, r28 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top r28 clean, LVS matched | r28 |
| Antenna | no net over the ratio | site 0; top 0 | r28 |
| Global-route overflow, top | none | 79 tracks at the first route in r27 and r28, the same in both since the top repeats (75 and 84 in earlier runs, when it did not); the detailed router clears them | r27, r28 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.411%, VSS 0.382% at 31.1 mW; top r28 VDD 0.362%, VDD_SITE 0.132%, VSS 0.482% | r28 |
| Utilisation in partitions, final layout | 52% | site 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.52% (cells 299,156 um2) | r28 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | site 0.467 ns; top r28 0.606 ns at the slow corner in func and standby (late side: `_09560_/CLK` 4.584 ns against a mean of 3.977; 7 of 415 over), shift passes; r27 0.793 ns, r24 1.403 ns | r25, r28, r27, r24 |
| Clock-pin slew at typical | 150 ps | site 113 ps; top passes (sign-off's `clock_slew_ps` 77) | r25, r28 |
| Slew, capacitance and fanout | the cells' limits | site passes; top passes (r27 and r28) | r25, r28 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 8.00%, r28 netlists with sign-off's parasitics | r28, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r28 netlists | r28, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r28 netlists | r28, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r28, on the kit's Liberty: func setup -0.167 ns (slow) at a partition port (`u_site3/busy`, sign-off's setup miss), standby setup -0.003 ns (slow), shift hold -0.053 ns (fast, sign-off's hold miss); the ports' hold meets (+0.032 ns at the worst) | r28, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

The site's figures come from its sign-off runs of r19 (layout built by commit `d5c4f4c`) and r28 (commit `359908a`),
which are equal. The top's come from r28, the release run of commit `359908a` (sign-off and own checks), where a
row names r28; from r27 (commit `13f96f8`) and r24 (commit `03c6ca5`) where those are named; and the older rows
from the runs named, whose records in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Site: SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with the ECO stage in
  the chain (r19); rebuilt from synthesis in r23 to r28 with every figure equal
  ([runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- The release run fits a session: r28's `make signoff` took 2 h 46 min from an empty build folder beside another
  run (site flow 50 min, top flow 68 min with the site's sign-off beside it, top sign-off 24 min, own checks), and
  r27's 2 h 33 min. Both ran to the end, and `make handoff` passed on both.
- The top repeats: its distribution trees are built in name order (they had been built in the order of their
  handles' addresses, so r24, r25 and r26 placed one netlist three ways), and r27 and r28 gave the same global route
  (79 tracks) and, through the ECO, the same figures as their scratch trials to the picosecond
  ([runs/r27_release.rst](runs/r27_release.rst)).
- EST-0104 in the top's global route (r25): a buffer on a partition output was taken out through odb, and its net
  stayed on the resizer's list of stale parasitics; `remove_buffers` now takes it out. Shown by a short test that
  fails with the old removal and passes with the new.
- Top electrical (r27, r28): slew, capacitance and fanout pass at every corner; the ECO's extracted-limit step runs
  ahead of `repair_design`, and a clock gate is re-tapped only onto a net below the fanout limit that a buffer
  drives.
- Top DRC, LVS, antenna, routing, grid, IR on every rail, equivalence, crossings and levels pass (r28).
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.05 to 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them; on r28 every
  step passed. The views are of a layout that is not signed off at the top.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Top setup (r28): -0.110 ns on one endpoint, `u_site3/busy` to `_10204_/D`. The clamp of that site output,
  `u_clamp_site3/g_bit[44].u_and`, stands 1,968 um west of the site pin, beside its loads, so the site's output drives
  0.67 pF of unbuffered wire (3.72 ns in its view); 36 of site 3's 53 north clamps stand 1.2 to 1.9 mm from their
  pins. Fixing each north clamp in the bus channel above its pin was tried in a scratch clone (global route 33
  overflowed tracks against 79, but -1.95 ns at the end of global route against -0.97, and a slow first detailed
  route); it did not reach the ECO in this session and is not in the flow.
- Top hold (r28): -0.010 ns on one scan link in shift at the fast corner (`_10148_/Q` to `_08670_/SCD`), which met
  the ECO's margin before the ECO and missed after its reroute: the ECO reads the other modes' misses only before
  its edits.
- Top clocks (r28): port registers up to 0.606 ns from the mean in func and standby, now on the late side
  (`_09560_/CLK`); the ECO's balance on the extracted wires (commit `359908a`) brought the early side in (r27
  0.793 ns, r24 1.403 ns), but it balances against the flow's mean, which lies 0.15 to 0.27 ns above sign-off's.
  Fifth attempt; earlier ones in runs r21 to r27.
- Flat timing (own check) on r28 misses where sign-off does; see the run record.
- Global route overflows 79 tracks before detailed routing (the detailed router clears them).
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
