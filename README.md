# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its ECO and final stages, run r23 (commit `a8bdfaa`), Metal2 to TopMetal2 drawn from its GDS
(flow/gds_image.py), with the four sites of the same run. The signed-off site alone is in
[doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

`seq_site` is signed off: run r19 rebuilt it from synthesis with the flow of commit `d5c4f4c` and `signoff run
signoff/seq_site.toml` gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable). Run r23 rebuilt it again from synthesis on a new machine with the flow of commit `a8bdfaa` and got
SIGNOFF PASS with every figure equal to r19's, recorded in [runs/signoff.csv](runs/signoff.csv).

The top, `donghae_seq`, is not signed off, and release 1.0 has not been made. Run r23 rebuilt the top from
synthesis on the r23 site with the flow of commit `a8bdfaa`, whose only change since r22 is the width of the three
south VSS stubs, 30 um in place of 40 ([runs/r23_clean_rebuild.rst](runs/r23_clean_rebuild.rst)). Its `signoff
run` passes DRC (the deck finds nothing; the check failed only on its pending row naming r22's stubs, now removed),
LVS, antenna, routing, grid, IR on every rail (VDD 0.353%, VDD_SITE 0.132%, VSS 0.468% against 0.6%),
equivalence, crossings, levels and the function checks, and gave SIGNOFF FAIL with three items open in
[signoff/pending](signoff/pending): setup misses by 0.194 ns in func and 0.139 ns in standby at the slow corner,
one net that the router takes on a detour is over the capacitance and slew limits, and the port registers' clock
skew is 1.360 ns. Run r21's layout (flow of commit `109cfea`) met timing at sign-off (setup +0.109 ns, hold
+0.064 ns) and passed DRC, with IR, one capacitance pin and the same clock skew open
([runs/r21_site_clock_lead.rst](runs/r21_site_clock_lead.rst)). r23's figures are recorded in
[runs/signoff.csv](runs/signoff.csv).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup +0.083 ns, hold +0.061 ns (fast), recovery +1.372 ns, in func, standby and shift; top r23: setup -0.194 ns in func (`u_site3/busy` to `_10204_/D`, 2 endpoints) and -0.139 ns in standby (`_10416_` to `_10082_`), hold +0.069 ns; top r21: setup +0.109 ns, hold +0.064 ns, in every mode | r19, r23, r21 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); on the r19 site the flow read -0.056 ns where sign-off read +0.083 ns, and on the r21 top +0.059 ns where sign-off read +0.109 ns, on r22 -0.309 ns where sign-off read -0.287 ns, on r23 -0.219 ns where sign-off read -0.194 ns: the gap of the kit's Liberty against sign-off's copy | r11, r19, r21, r22, r23 |
| Detailed route | no violation | site 0 (antenna rounds 13, 2, 0 nets); top r23 0 after 14 iterations (antenna rounds 50, 6, 0 nets, then 13, 0 after the ECO) | r19, r23 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top r23 clean, LVS matched (r22: 3 of Slt.c.TM1 at the three 40 um south VSS stubs, 30 um since) | r19, r23 |
| Antenna | no net over the ratio | site 0; top 0 (r20 to r23) | r19, r23 |
| Global-route overflow, top | none | r22 and r23: 75 at the first route, 161 at the end of the stage in r22 (r21: 74 and 153), in columns at the second macro column's west edge and in the bus channel; the clock-group trial of r22's record: 4 and 41 | r21, r22, r23 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.411%, VSS 0.382% at 31.1 mW; top r23 VDD 0.353%, VDD_SITE 0.132%, VSS 0.468% (r21: 0.406%, 0.909%, 0.756%) | r19, r23 |
| Utilisation in partitions, final layout | 52% | site 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.43% (cells 296,243 um2) | r23 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros | site 0.467 ns; top r23 1.360 ns (19 of 415 over; the top's ungated registers 1.4 ns early); the clock-group trial of r22's record 0.536 ns (slow) and 0.392 ns (fast) on a placement estimate, not routed | r23, r22 |
| Clock-pin slew at typical | 150 ps | site 113 ps; top passes | r23 |
| Slew and capacitance | the cells' limits | site passes; top r23: one net that the router takes on a detour, 517 fF against 300 at its driver and 5 slew pins (r21: the launch register of `bus_data[84]`, 754.8 fF against 600, now buffered) | r23 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 7.42%, r23 netlists with sign-off's parasitics (standard cells 9.05 mW idle); r22 7.41% | r23, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r23 netlists | r23, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r23 netlists | r23, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r23, on the kit's Liberty: func setup -0.247 ns (slow) at the partition ports (TNS -0.98 ns), standby setup -0.219 ns, shift hold -0.010 ns (fast), the rest met (r22: -0.341, -0.109 and -0.057 ns); r21: func setup -0.056 ns (slow) inside `u_site0` (the site's own worst path, +0.083 ns in the site's sign-off on its Liberty copy), partition ports met, standby and shift pass | r21, r23, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

The site's figures come from its sign-off runs of r19 (layout built by commit `d5c4f4c`) and r23 (commit
`a8bdfaa`), which are equal; the top's from run r23's sign-off run on the layout built by commit `a8bdfaa` where r23
is named, from r22's (commit `9ff34f9`) and r21's (commit `109cfea`) where those are named, and the older rows from
the runs
named, whose records in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Site (r19): SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with the ECO
  stage in the chain; r23 rebuilt it from synthesis on another new machine and sign-off gave every figure of r19's
  again. The chain repeats: rebuilt from synthesis on a new machine at eight router threads, it gave
  r16's stage figures and r17's ECO result line for line ([runs/r17_site_eco.rst](runs/r17_site_eco.rst),
  [runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- Top DRC (r23): clean, with the three south VSS stubs at 30 um.
- Top IR (r22, r23): every rail within 0.6% at sign-off. In r21 each `VDD_SITE` tap joined its bus through one row of
  five cuts, which with the tap gave 70% of the rail's resistive loss; the bus is now 29 um of each net, the taps
  30 um, and `VSS` also joins the sites along their north edges to the north grid.
- Top timing was met at sign-off in r21 (setup +0.109 ns, hold +0.064 ns in every mode and corner): the top's own
  sinks stand behind one buffer below the port, and the sites' root gates take the clock from a short tree of their
  own, so that the sites' registers meet the top's. r22, on the same clock tree, misses setup (below).
- Top antenna, routing, grid, equivalence, LVS and the crossings check pass (r20, r21, r22); the top passed the
  levels check on the r19 site (r20, r21, r22).
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.05 to 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The ECO stage runs on the routed database and is in the chain at both levels
  ([runs/r13_eco_stage.rst](runs/r13_eco_stage.rst)); it buffers weak drivers of long wires and moves clock gates
  by slack (r17).
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them. Run on the
  r23 top and site (`make handoff HANDOFF_TOP_RUN=r23 HANDOFF_SITE_RUN=r23`), every step passed: GDS, LEF,
  netlists, Liberty at three corners, SDC, UPF, provenance, IR maps, the checks' failing copies, and the rail
  summary, VDD 0.48%, `VDD_SITE` 0.91% and VSS 1.35% at 1.25 times full-load power against 2% (r21: 0.55%, 2.20%,
  1.90%). The views are of a layout that is not signed off.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Top setup (r23): -0.194 ns in func (`u_site3/busy` into site 3's root gate's enable register, r22's path) and
  -0.139 ns in standby (`_10416_` to `_10082_` in the queue) at the slow corner. The ECO stage's setup repair
  reached +0.096 ns on its estimate, and after its rerouting the flow's extraction read -0.219 ns. On the standby
  path the ECO's new and moved buffers' wires came out 30 to 40% heavier than its estimate, and a wire that the ECO
  did not change, `_08474_` (`sg13g2_nand2_2`, 0.225 pF, 0.88 ns), was never buffered because the ECO's slow-stage
  step acts only on paths that still miss after its repair ([runs/r23_clean_rebuild.rst](runs/r23_clean_rebuild.rst)).
  A second ECO round on r22 reached +0.050 ns in its repair, but its detailed route stood at 96 violations for
  more than 25 minutes and was stopped; it is not in the flow ([runs/r22_supply_feeds.rst](runs/r22_supply_feeds.rst)).
- Top electrical (r22, r23): one net, `u_arbiter/write_line[4]`, whose driver and loads lie within 250 um, is routed
  east to x = 1,921 um and back by the first detailed route: 517 fF against 300 and five slew pins. r21's pin, the
  launch register of `bus_data[84]`, now drives one `sg13g2_buf_8` (170 such registers and gates at placement).
- Top clocks: the registers on the top's ungated branches (19 port registers in r22, among them the sites' start
  registers) take the clock about 1.4 ns before those behind the root and pipeline gates (1.372 ns off the mean).
  Three attempts are recorded. Two trials in r21 buffered the early leaves to the mean and cost hold. The third
  (r22's record, tree stage and global route only) moved the ungated registers behind buffers of their own and
  balanced each group of port registers with a chain ahead of its gate: 0.536 ns (slow) and 0.392 ns (fast) off
  the mean on a placement estimate, 4 overflowed tracks at the first global route, and func setup and hold met at
  the end of global route (shift hold -0.149 ns left, as in r21) once the test clock mux was joined again after the
  chains; one register on a stretched leaf of the free branch's own tree stays late. It was not routed, and its
  flow is not in the project.
- Flat timing (own check, on the kit's Liberty) on r23 misses setup at the partition ports by 0.247 ns (the same
  path as sign-off's), standby setup by 0.219 ns and shift hold by 0.010 ns (r22: 0.341, 0.109 and 0.057 ns); on r21 it read -0.056 ns only inside a
  site, on the site's own worst path, which the site's sign-off on its Liberty copy meets by 0.083 ns.
- Top global route still overflows (161 tracks at the end of the stage in r22; r23's stage repeats r22's figures) beside the second macro column of strip B and across the bus
  channel; the detailed router clears it in 14 iterations.
- The release run: `make signoff` from a clean checkout has not been run end to end. In r23 each stage ran from an
  empty build folder on the present machine, one make target at a time: site from synthesis to its views 1 h 45 min,
  site sign-off 28 minutes beside the top's flow, top from synthesis to GDS 1 h 11 min (global route 26 minutes,
  detailed route and its antenna rounds 30 minutes on 14 threads, ECO 11 minutes), top sign-off 37 minutes on 12
  jobs (the DRC deck nearly all of it), own checks about 15 minutes: 3 h 47 min on these stage times, against 5.5
  hours aimed at; on the machine before (r19, r22) the same sum was 5 h 33 min.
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
