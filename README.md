# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its ECO and final stages, run r29 (release 1.1, commit `d6db4a9`), Metal2 to TopMetal2 drawn from
its GDS (flow/gds_image.py), with the four sites of the same run. The new RTL's signed-off site alone, run r32
(commit `ee36f68`), is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

**The design is not signed off.** Release 1.1 (commit `d6db4a9`, runs r29 and r30) gave SIGNOFF PASS at both levels,
but its own flat-timing check failed (-0.056 ns of setup inside a site), and the RTL has changed since: four faults
were mended (the register port under `rst_vec_n`, site reads racing a power loss, the clamp-enable copies, and
`REFILL_MAX`), each with a test that fails on the old RTL.

Run r32 ([runs/r32_release.rst](runs/r32_release.rst)) laid out the new RTL. The site, `seq_site`, is signed off:
SIGNOFF PASS, 29 checks, in func, standby and shift at all three corners (setup +0.117 ns, hold +0.058 ns), after the
ECO changes of commits `f983b2a` (nets that pass a macro are kept from the repairs, so the reroute no longer crosses
the macro) and `ee36f68` (the site's port registers' clocks held to the mean). The top, `donghae_seq`, is not: its
first layout on the new RTL failed four sign-off checks (crossings, one macro clock pin's slew, one setup path at
-0.267 ns, one port register), of which commits `1178b40` and `137ce0f` address the first two; the second top
layout's ECO reroute ended congested, with 1,153 router faults when it was stopped. Flat timing, the own checks on
final netlists and the hand-off views exist only for release 1.1's RTL. `signoff/pending` lists the flat-timing
check.

The figures below come from the runs named in each row. Rows of r29 and r30 are release 1.1's layouts (RTL of commit
`d6db4a9`); rows of r32 are the new RTL's site (commit `137ce0f`, whose site inputs equal those of `ee36f68`); the
function checks (bench, coverage, mutants) are of this commit's RTL.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site r32 (new RTL): setup +0.117 ns, hold +0.058 ns (fast), in func, standby and shift; site r19 (old RTL): setup +0.083 ns, hold +0.061 ns, recovery +1.372 ns; top r29: setup +0.280 ns (func, slow), hold +0.064 ns (fast), every mode, corner and check item met (57 of 57); r28 missed by -0.110 ns (setup) and -0.010 ns (shift hold) | r19, r29 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); after the top's ECO the flow read +0.122 ns of setup where sign-off read +0.280 ns (r29; r28 -0.132 against -0.110); the site's flow -0.056 ns where sign-off read +0.083 ns (r29), and +0.015 ns where sign-off read +0.117 ns (r32): the kit's Liberty against sign-off's copy | r11, r19, r28, r29, r32 |
| Detailed route | no violation | site r32 (new RTL): 0 after the route (r31's, 20 iterations) and after each of its two ECO rounds; r31's first ECO left 26 shorts on one net, mended by the ECO of commit `f983b2a`; site r31 on the 70 um spine 22 faults; site r19 to r29 0; top r29 0 (antenna rounds 42, 3, 0 nets, then 9, 0 after the ECO) | r31, r19, r29 |
| DRC and LVS | clean, no waiver | site r32 clean, LVS matched; top r29 clean, LVS matched | r32, r29 |
| Antenna | no net over the ratio | site r32 0; top r29 0 | r32, r29 |
| Global-route overflow, top | none | 79 tracks at the first route in r27 to r29, the same in each since the top repeats (75 and 84 in earlier runs, when it did not); the detailed router clears them | r27 to r29 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site r32 0.415% (4.98 mV, worst rail) at 31.06 mW; site r29 VDD 0.411%, VSS 0.382% at 31.1 mW; top r29 VDD 0.361%, VDD_SITE 0.132%, VSS 0.482% | r29 |
| Utilisation in partitions, final layout | 52% | site r32 53.22% (cells 599,071 um2 and macros, sign-off's figure); site r30 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.51% (cells 299,113 um2 and macros) | r30 |
| Outline for 52% | 1.6:1, 40 um channels | site as built 949.92 x 1,813.14 um (r31's and r32's databases, the flow's site width of 950 um); the die as built was not read in this session, since no top database of the 950 um site is on this machine | r31 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | site r32 0.461 ns (r25 0.467 ns); top r29 0.425 ns at the slow corner in func and standby (`_08688_/CLK` 4.334 ns against a mean of 3.909; 0 of 415 over), 0.474 ns in shift (limit 1.2); r28 0.606 ns, r27 0.793 ns, r24 1.403 ns | r25, r29, r28 |
| Clock-pin slew at typical | 150 ps | site r32 113 ps; top passes (sign-off's `clock_slew_ps` 118; r28 77) | r25, r29 |
| Slew, capacitance and fanout | the cells' limits | site passes; top passes (r27 to r29) | r25, r29 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`, which now times every demand refill and saturates at 255) | bench, this commit's RTL |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,906 site (sign-off's count on r32's synthesis; 18,624 in r01), 6,142 top | r32, r01, synthesis |
| Mutants | 85% over all, control 70% | top 27 of 30, control 18 of 20 (this commit's RTL; survivors 18, 22, 23, 90, 92); site 100% of all, 95% of control (r32, this RTL; survivor 106, argued equivalent in r14) | `signoff run`, r32 |
| Coverage, lines and branches | 90% | top 98.7% and 98.3% (this commit's RTL); site 99.63% and 99.62% (r32, this RTL) | `signoff run`, r32 |
| Idle ratio | at most 15% | 7.90% (standard cells 9.70 mW idle against 122.8 mW under full load) | r30, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r29 netlists (longest 585 flops, 713 cycles) | r29, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r29 netlists | r29, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | not run on the new RTL (no top layout); r29, on the kit's Liberty: func setup -0.056 ns at the slow corner inside a site (`u_site1/_31877_/Q` to `u_site1/_31490_/GATE`, TNS -0.448 ns), the path on which the site's own flow reads -0.06 ns and sign-off, on its copy of the Liberty, +0.083 ns; every other mode and corner meets (shift hold +0.004 ns, fast), and the partition ports meet (setup +0.214 ns, hold +0.028 ns) | r29, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

Rows that name r31 are the new RTL's site layout (commit `e334f74`). The site's sign-off figures come from r19
(layout built by commit `d5c4f4c`) and r29 (commit `d6db4a9`), which are equal, on release 1.1's RTL. The top's come
from r29 and r30, the release runs of commit `d6db4a9` (sign-off and own checks, equal where both ran), where a row
names them; from r28 (commit `359908a`) where that is named; and the older rows from the runs named, whose records in
[runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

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

- The top of the new RTL is not laid out. Its first layout (r32, on a site that then failed its clocks) failed
  sign-off's crossings (three entries, now mended in `signoff/donghae_seq.toml` and by the ECO's limit buffers keeping
  a register's output net name, commit `1178b40`), electrical (0.698 ns of slew at `u_patmem/u_bank1_col1`'s BIST
  clock pin; the ECO now buffers such a pin, commit `137ce0f`), slack (setup -0.267 ns, `_08981_/Q`, the register of
  `bist_read_data[333]`, to `_10086_/D`, func and standby) and clocks (port register `_08748_` 0.596 ns from the
  mean). The second layout's ECO added 157 mode-hold delay cells, and its reroute ended congested with 1,153 router
  faults when it was stopped ([runs/r32_release.rst](runs/r32_release.rst)). The top's sign-off, flat timing, the own
  checks on final netlists and the hand-off views of the new RTL are still to be made.
- Flat timing (own check) fails on r29 and r30 by -0.056 ns of setup inside the site (`u_site1/_31877_/Q` to
  `u_site1/_31490_/GATE`, func, slow). It times the cells on the kit's Liberty (revision 0.1.4), which the flows
  use; sign-off times them on the open flow's copy (0.1.3), on which the site passes by +0.083 ns. The site's own
  flow reads the same -0.06 ns. The cause is in the site's ECO: its setup repair ends at +0.056 ns in its own view,
  whose changed nets are placement estimates, and the gate takes its clock 0.79 ns before the path's launch, which
  the ECO's clock-gate steps do not treat. Four trials on r30's routed site
  ([runs/r30_release_repeat.rst](runs/r30_release_repeat.rst)): a larger setup margin -0.054 ns, the extraction
  read again within the ECO -0.147 ns, a second ECO round on the routed database -0.027 ns, and the gate itself
  delayed by the ECO's capture-gate step -0.004 ns (sign-off's slack and clocks passed on the last two). The flow
  now has the last two together (commit `a84887d`); run r31 is its first layout. The miss stands in `signoff/pending`.
- The top's global route overflows before detailed routing: 79 tracks in r27 to r29, 118 and 95 in r32's two top
  layouts (the detailed router cleared them each time before the ECO).
- Five top mutants survive on this commit's RTL: 18 and 23 (the pipeline's clock gate always open) and 22
  (`u_site0.busy` without its reset), argued equivalent in [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)
  under their numbers of then (19, 23 and 22); control 92, shown equivalent then by a proof script that is not
  kept; control 90, which needs 2^27 cycles of a counter and is not reached. One site mutant (106, argued
  equivalent in r14) survives in r32.
- A power loss closes the clamps at once and reaches `clk_vec` logic through a synchroniser two to three cycles
  later. Register reads now wait out that time, but the request queues, the root-gate enable registers and the start
  logic can take a clamped site output (which reads as an idle site) in those cycles; the standby entry that follows
  resets the site and clears its queue. No test shows a lasting effect, and none was written for it.
- The crossing entries of the top were checked by the tool only on r32's first top layout, where three failed; the
  mended entries were run there once and leave only the renamed net, which the flow no longer makes. The ECO's
  slow-stage buffers are still inserted on the driver's side and could rename a register's output net in the same way.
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
