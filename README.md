# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its two ECO rounds and final stage, run r33 (commit `6dfcd1c`, the new RTL), Metal2 to TopMetal2
drawn from its GDS (flow/gds_image.py), with the four sites of r32's layout, which r33 reused. The site alone, run r32
(commit `ee36f68`), is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

**The design is not signed off.** Release 1.1 (commit `d6db4a9`, runs r29 and r30) gave SIGNOFF PASS at both levels,
but its own flat-timing check failed (-0.056 ns of setup inside a site), and the RTL has changed since: four faults
were mended (the register port under `rst_vec_n`, site reads racing a power loss, the clamp-enable copies, and
`REFILL_MAX`), each with a test that fails on the old RTL.

Run r33 ([runs/r33_release.rst](runs/r33_release.rst), commit `6dfcd1c`) laid out the new RTL's top on the
signed-off site of r32. The site is SIGNOFF PASS (29 checks, figures equal to r32's). The top, `donghae_seq`, is
SIGNOFF FAIL on one check: `clocks`, where one port register, `_08695_` (the register of `bist_read_data[47]`),
takes its clock 0.622 ns after the registers' mean at the slow corner against a limit of 0.5 ns (2 of 414 over, in
func and standby). Every other check passes, setup +0.047 ns and hold +0.024 ns among them. The ECO's balance and the
own clock report count 412 port registers, without `_08695_`, and read 0.26 ns. `signoff/pending` lists that item
and the own flat-timing check, which fails on r33 by -0.140 ns of setup (func, slow, on the kit's Liberty) and
-0.094 ns of hold (shift, fast). The hand-off views of r33 are in the run record.

The figures below come from the runs named in each row. Rows of r33 are the new RTL's top (commit `6dfcd1c`) on the
site of r32 (commit `137ce0f`, whose site inputs equal those of `ee36f68` and `6dfcd1c`); rows of r29 and r30 are
release 1.1's layouts (RTL of commit `d6db4a9`); the function checks (bench, coverage, mutants) are of this commit's
RTL.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | top r33 (new RTL): setup +0.047 ns (func and standby, `_10340_/Q` to `_10156_/D`), hold +0.050 ns and output hold +0.024 ns (fast), 57 of 57 items; site r32 (new RTL): setup +0.117 ns, hold +0.058 ns (fast), in func, standby and shift; top r29 (old RTL): setup +0.280 ns, hold +0.064 ns | r33, r32, r29 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); after the top's second ECO round the flow read -0.140 ns of setup where sign-off read +0.047 ns (r33), and the site's +0.015 ns where sign-off read +0.117 ns (r32): the kit's Liberty against sign-off's copy; the top's first round read +0.119 ns on its own estimate and -0.528 ns once routed (r33) | r11, r32, r33 |
| Detailed route | no violation | top r33: 0 after each of its two ECO rounds (r32's route, 0, before them); site r32: 0 after the route and each ECO round; r32's second top ECO, before commit `409c49e`, stood at 1,153 faults when stopped | r32, r33 |
| DRC and LVS | clean, no waiver | top r33 clean (862 rules), LVS matched; site r32 and r33 clean, LVS matched | r33, r32 |
| Antenna | no net over the ratio | top r33 0 (8 nets, then 0, in ECO round 1's antenna rounds; 0 in round 2); site r32 0 | r33, r32 |
| Global-route overflow, top | none | 95 tracks after the rounds of r32's second top layout, which r33 reused (118 on the first; 79 in r27 to r29); the detailed router clears them | r32 |
| Static IR drop, workload window | 1.0% site, 0.6% top | top r33 VDD 0.403%, VDD_SITE 0.132%, VSS 0.456% at 172.6 mW; site r32 0.415% (4.98 mV, worst rail) at 31.06 mW | r33, r32 |
| Utilisation in partitions, final layout | 52% | site r32 53.22% (cells 599,071 um2 and macros, sign-off's figure); top r33 47.06% (cells 316,772 um2 and macros, `make utilisation`) | r32, r33 |
| Outline for 52% | 1.6:1, 40 um channels | site as built 949.92 x 1,813.14 um (the flow's site width of 950 um); die as built 4,039.20 x 2,524.62 um (r33) | r32, r33 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | top r33 **0.622 ns** at the slow corner in func and standby (`_08695_/CLK` 4.824 ns against a mean of 4.203; 2 of 414 over), typical 0.456, fast 0.350, shift 0.854 ns (limit 1.2); site r32 0.461 ns; top r29 (old RTL) 0.425 ns | r33, r32 |
| Clock-pin slew at typical | 150 ps | top r33 99.4 ps; site r32 113 ps | r33, r32 |
| Slew, capacitance and fanout | the cells' limits | top r33 passes (28 items); site r32 passes | r33, r32 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`, which now times every demand refill and saturates at 255) | bench, this commit's RTL |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,906 site (sign-off's count on r32's synthesis; 18,624 in r01), 6,142 top | r32, r01, synthesis |
| Mutants | 85% over all, control 70% | top 27 of 30, control 18 of 20 (this commit's RTL; survivors 18, 22, 23, 90, 92); site 100% of all, 95% of control (r32, this RTL; survivor 106, argued equivalent in r14) | `signoff run`, r32 |
| Coverage, lines and branches | 90% | top 98.7% and 98.3% (this commit's RTL); site 99.63% and 99.62% (r32, this RTL) | `signoff run`, r32 |
| Idle ratio | at most 15% | 8.89% (standard cells 11.04 mW idle against 124.1 mW under full load); r30 (old RTL) 7.90% | r33, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r33 netlists (longest 589 flops, 717 cycles) | r33, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r33 netlists | r33, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | **fails** on r33, on the kit's Liberty: func setup -0.140 ns (slow, `_10340_/Q` to `_10156_/D` in the top, TNS -0.559 ns), func hold -0.039 ns (fast, `_09823_/D`), shift hold -0.094 ns (fast, `reg_addr[1]` to `_10177_/D`, behind the test clock mux); the partition ports meet (setup +0.259 ns, hold +0.094 ns); sign-off, on its copy of the Liberty, meets all three | r33, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

Rows that name r31 are the new RTL's site layout (commit `e334f74`). Rows that name r33 come from its release run of
commit `6dfcd1c` (sign-off and own checks); r32's from commit `137ce0f`; r29 and r30 are release 1.1's runs of commit
`d6db4a9`; the older rows come from the runs named, whose records in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Top of the new RTL laid out and routed (r33, [runs/r33_release.rst](runs/r33_release.rst)): r32's ECO reroute, which
  had stopped at 1,153 faults, came from the register port's test clock routed round a pattern macro (the registers
  behind the mux 0.7 ns late in shift, 157 mode-hold cells); the ECO now places that clock again and takes the mode
  misses from its own views (commit `409c49e`), legalises its setup repair's cells before timing them again, and runs
  two rounds (commit `6dfcd1c`). Both rounds routed with 0 faults. Sign-off passes 29 checks, among them slack
  (setup +0.047 ns), crossings, electrical, DRC, LVS and IR; the miss is in Open below. The scan, standby, UPF and
  utilisation checks pass on r33.
- Site of the new RTL: SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline (r32,
  [runs/r32_release.rst](runs/r32_release.rst)). r31's ECO reroute, which sent a net through a cache macro, now keeps
  the 322 nets that pass a macro from the repairs and gives any that change their old guides (commit `f983b2a`); the
  site's ECO holds its port registers' clocks within 0.45 ns of the mean (commit `ee36f68`).
- Four faults of release 1.1's RTL, each with a test that fails before the fix and passes after it
  ([runs/r31_site_new_rtl.rst](runs/r31_site_new_rtl.rst)): the register port acknowledged an access that
  `rst_vec_n` had abandoned; a site read racing a power loss returned the clamped 0; a clamp-enable copy could stay
  clamped after power control had cleared; `REFILL_MAX` missed overlapping refills and wrapped. The specification,
  interface and crossing reasons state the new behaviour.
- The specification, interface specification and integration notes give the issue edge, the STOP rule, the BIST
  pass (5,124 cycles), `CYCLE_COUNT`'s end, and thirteen rules they had left out.
- Site, release 1.1's RTL: SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with
  the ECO stage in the chain (r19); rebuilt from synthesis in r23 to r29 with every figure equal
  ([runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- Top, release 1.1's RTL: SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, on the
  signed-off site (r29, commit `d6db4a9`). The misses of r28 were closed in the ECO stage
  ([runs/r29_release.rst](runs/r29_release.rst)):
  - clocks: the port registers are balanced against the mean arrival of all the top's registers, which sign-off
    holds them to (the flow had balanced them against their own mean, 0.27 ns above it); late groups' clock gates
    take their clock from earlier nets (the loader gate copy moved one buffer up). 0.606 to 0.425 ns;
  - setup: the ECO reads the extraction again after its edits, which had left nets with diodes and undone trials on
    estimates and re-tapped nets without their new pins, and repairs setup once more on that view. -0.110 to
    +0.280 ns;
  - hold in the other modes: the ECO repairs hold in shift and standby in its own session after its clock moves, and
    func setup again after that. -0.010 ns (shift) to +0.064 ns.
- Top electrical, DRC, LVS, antenna, routing, grid, IR on every rail, equivalence, crossings and levels pass (r29).
- The release run's wall time is recorded: `make signoff` took 19,032 s (5 h 17 min) in r30, within the 5.5 hours
  aimed at, on a machine that took 1.5 times r29's time for the site's flow (r29: site flow 3,652 s, top flow 4,158
  s, top sign-off 1,233 s). Its only failed step is flat timing
  ([runs/r30_release_repeat.rst](runs/r30_release_repeat.rst)).
- The top repeats: its distribution trees are built in name order (they had been built in the order of their
  handles' addresses, so r24, r25 and r26 placed one netlist three ways), and r27 to r29 gave the same global route
  (79 tracks); r28 and r29 matched their scratch trials through the ECO to the picosecond
  ([runs/r27_release.rst](runs/r27_release.rst), [runs/r29_release.rst](runs/r29_release.rst)).
- EST-0104 in the top's global route (r25): a buffer on a partition output was taken out through odb, and its net
  stayed on the resizer's list of stale parasitics; `remove_buffers` now takes it out. Shown by a short test that
  fails with the old removal and passes with the new.
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.05 to 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them; r30's `make handoff
  HANDOFF_TOP_RUN=r30 HANDOFF_SITE_RUN=r30` gave HANDOFF PASS (48 files; rails VDD 0.49%, VDD_SITE 0.91%, VSS 1.35% at
  1.25 times full-load power, limit 2%) in 256 s.

Open:

- Top of the new RTL (r33): sign-off's `clocks` fails at the slow corner in func and standby, 0.622 ns for
  `_08695_/CLK` (limit 0.5; 2 of 414 port registers over). `_08695_` holds `bist_read_data[47]`, whose D comes from a
  pattern macro; the ECO's port-register balance and `make clock-report` find port registers as those that an input
  reaches at D or that start a path to an output, 412 of them, and leave it out, so the ECO never treated it. The two
  sets are not reconciled, and no layout has been made since. Listed in `signoff/pending`.
- Flat timing (own check) fails on r33 on the kit's Liberty: func setup -0.140 ns on the top's pipeline-queue path
  `_10340_/Q` to `_10156_/D` (sign-off reads +0.047 ns on its copy), func hold -0.039 ns (fast) at `_09823_/D`, and
  shift hold -0.094 ns (fast) from `reg_addr[1]` to `_10177_/D`, a register behind the test clock mux. That path
  carries five hold delay cells (3.6 ns). The top's ECO read +0.110 ns on its own estimate in its second round.
- The hand-off views of the new RTL were made from r33's layouts, whose top is not signed off
  ([runs/r33_release.rst](runs/r33_release.rst)).
- Flat timing on release 1.1 (r29, r30) failed by -0.056 ns of setup inside the site (`u_site1/_31877_/Q` to
  `u_site1/_31490_/GATE`); the flow has since delayed such a gate and runs two ECO rounds, and r33's flat timing
  has no setup miss in the new RTL's site (func, slow; the six endpoints under zero are in the top).
- The top's global route overflows before detailed routing: 79 tracks in r27 to r29, 118 and 95 in r32's two top
  layouts (the detailed router cleared them each time before the ECO). The ECO's reroutes work in the same dense rows
  beside the pattern macros, where the cells it sizes up are legalised up to 240 um away.
- Five top mutants survive on this commit's RTL: 18 and 23 (the pipeline's clock gate always open) and 22
  (`u_site0.busy` without its reset), argued equivalent in [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)
  under their numbers of then (19, 23 and 22); control 92, shown equivalent then by a proof script that is not
  kept; control 90, which needs 2^27 cycles of a counter and is not reached. One site mutant (106, argued
  equivalent in r14) survives in r32.
- A power loss closes the clamps at once and reaches `clk_vec` logic through a synchroniser two to three cycles
  later. Register reads now wait out that time, but the request queues, the root-gate enable registers and the start
  logic can take a clamped site output (which reads as an idle site) in those cycles; the standby entry that follows
  resets the site and clears its queue. No test shows a lasting effect, and none was written for it.
- The ECO's slow-stage buffers are still inserted on the driver's side and rename the driver's output net (in a
  trial on r32's top, `_10508_`'s output `candidate_line[39]` came to drive only its buffer); no crossing has met it (crossings passes on
  r33, 10 of 10).
- The register-port reset test asserts `rst_vec_n` only before the acknowledge in all 210 of its trials; its branch
  for a reset after the acknowledge (the access stays done) is not reached.
- The top's clamps stand beside their loads, up to 1.9 mm from their site pins, so a site output drives up to
  0.67 pF of unbuffered wire (`u_site3/busy`, 3.72 ns in its view); the ECO now meets the path by a second setup
  repair on the extraction (r29's worst setup, +0.280 ns, is on another path), but the placement is unchanged. A trial that fixed the north clamps in the bus
  channel is recorded in [runs/r28_release.rst](runs/r28_release.rst).
- The ECO's view of a changed net is the resizer's estimate: 0.03 to 0.06 ns early against the extraction where it
  was compared (the loader branch's nets, recorded in [runs/r29_release.rst](runs/r29_release.rst)). r29 passed
  with 0.075 ns of margin on the port registers and 0.064 ns of hold.

## RTL freeze

The RTL was frozen in its state of commit `77d9edb`. One change has come since, for a report: the r08 sign-off
run's crossings check found the clamp-enable copies' power-loss flops without names, and its entry for power
control's flop matching nothing, because a flop set asynchronously maps onto a reset flop between inverters. Commit
`b663bfb` holds those flops active low (`loss_n`) in `top_power` and `iso_enable`; bench, coverage and mutants passed
on it. From here on, a change under rtl/ needs a reason from a report, a review or a failing test, named in its
commit.

Two changes came after release 1.1, for four reports, each with a test that fails on the RTL before it:

- `922ce8e`, REFILL_MAX missed overlapping demand refills and wrapped past 255: every demand refill is timed by its
  buffer, and the count saturates (`make unit-sim`, `refill_max`).
- `aa58b00`, three faults of the top: the acknowledge rose during a `rst_vec_n` that came between an access's
  completion and `reg_ack` (bench run `resets`); a site read racing a power loss returned the clamped 0 with a normal
  acknowledge (bench run `power_glitch`); a clamp-enable copy could keep a power-loss state that power control had
  cleared, or never had (`make unit-sim`, `clamp_enable`).

## Using it

Tools needed: `signoff` (the sign-off command on the machine; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`; `rumur`
(Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the site through detailed placement with scan chains, `signoff run --early` at both levels, the floorplan and chain check with its failing case, and the unit benches |
| `make gds LEVEL=seq_site` | site flow from synthesis to GDS, in build/seq_site; `make abstract` writes its LEF and Liberty views; `make image-final LEVEL=...` draws the routed layout |
| `make top` | the site's views, then the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` at both levels (the site's beside the top's flow) and the own checks below, with each step's time in build/release/times.txt (hours, outside CI) |
| `make handoff` | views for the chip top from the final databases into build/handoff, each checked, with a manifest ([doc/integration.rst](doc/integration.rst)) |
| `make unit-sim` | the clamp enable copies against power control, and the site alone at its ports (requests, refill_max), on the RTL in Verilator, in build/unit_sim |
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
| runs/ | table of runs and a record of each run that decided something; `runs/r09_shift_hold_trial.tcl` is a trial of r09 outside the flow and CI, which runs at commit `1a3737c` |
