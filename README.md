# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its two ECO rounds and final stage, run r33 (commit `6dfcd1c`), Metal2 to TopMetal2 drawn from its
GDS by flow/gds_image.py, with the four sites of run r32. The site of this RTL alone, run r34 (commit `3c2195a`),
drawn the same way, is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

**The design is not signed off.** Since release 1.1 five faults of its RTL have been mended (see RTL freeze), the
last in the site's lookahead, which restarts its walk pointer after the start line at every start (commit
`c1ed16c`). Run r34 lays out this RTL at both levels ([runs/r34_release.rst](runs/r34_release.rst)):

- site, r34 (commit `3c2195a`): SIGNOFF PASS in func, standby and shift at all three corners, 29 checks;
- top, r34: stopped in its second ECO round when its machine was shut down, and its build was lost. r35 lays out
  the same sources at both levels again from an empty build. No top sign-off, own checks on final netlists or
  hand-off views of this RTL exist yet.

The top rows below are still those of r33 (commit `6dfcd1c`), the top of the RTL before `c1ed16c` on the site of
r32. r33's top is SIGNOFF FAIL on `clocks` alone: port register `_08695_` (`bist_read_data[47]`) took its clock
0.622 ns after the registers' mean at the slow corner, against 0.5 ns, because the ECO balanced the tree stage's 412
port registers and not the six more that sign-off counts. Since commit `c7bbfb2` the ECO balances sign-off's set. The
own flat-timing check fails on r33 on the kit's Liberty. `signoff/pending` lists both items. Release 1.1 (commit
`d6db4a9`, runs r29 and r30) is the last design with SIGNOFF PASS at both levels.

Each row below names its run: r34 is the site of this RTL, r33 the top of the RTL before `c1ed16c`, and the function
checks (bench, coverage, mutants) are of this commit's RTL. The run records in [runs/](runs/README.rst) give every
run's commit.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | top: setup +0.047 ns (func and standby, `_10340_/Q` to `_10156_/D`), hold +0.050 ns and output hold +0.024 ns (fast), 57 of 57 items; site: setup +0.071 ns, hold +0.070 ns (fast), in func, standby and shift | r33, r34 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners (r07, r09 layouts, same Liberty). The flow keeps the kit's Liberty and sign-off uses the open flow's copy: after the top's ECO the flow read -0.140 ns where sign-off read +0.047 ns | r11, r33 |
| Detailed route | no violation | 0 at both levels, after the route and after each ECO round | r33, r34 |
| DRC and LVS | clean, no waiver | clean (862 rules at the top), LVS matched at both levels | r33, r34 |
| Antenna | no net over the ratio | 0 at both levels | r33, r34 |
| Global-route overflow, top | none | 95 tracks after the rounds (79 in r27 to r29); the detailed router clears them | r32 |
| Static IR drop, workload window | 1.0% site, 0.6% top | top VDD 0.403%, VDD_SITE 0.132%, VSS 0.456% at 172.6 mW; site 0.419% (5.02 mV, worst rail) at 31.32 mW | r33, r34 |
| Utilisation in partitions, final layout | 52% | site 53.30% (cells 600,441 um2 and macros, sign-off's figure); top 47.06% (cells 316,772 um2 and macros, `make utilisation`) | r34, r33 |
| Outline for 52% | 1.6:1, 40 um channels | site as built 949.92 x 1,813.14 um; die as built 4,039.20 x 2,524.62 um | r34, r33 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | top **0.622 ns** at the slow corner in func and standby (`_08695_/CLK` at 4.824 ns, mean 4.203 ns, 2 of 414 over), typical 0.456, fast 0.350, shift 0.854 ns; site 0.453 ns | r33, r34 |
| Clock-pin slew at typical | 150 ps | top 99.4 ps; site 119.6 ps | r33, r34 |
| Slew, capacitance and fanout | the cells' limits | pass at both levels | r33, r34 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench, this commit's RTL |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,983 site (sign-off's count on r34's synthesis), 6,142 top | r34, synthesis |
| Mutants | 85% over all, control 70% | top 27 of 30, control 18 of 20 (survivors 18, 22, 23, 90, 92); site 100% of all, control 95% with the site's unit bench (85% by the top bench alone; survivor 107) | `signoff run`, this commit's RTL, r34 |
| Coverage, lines and branches | 90% | top 98.7% and 98.3%; site 99.64% and 99.62% (99.3% and 98.5% by the top bench alone) | `signoff run`, this commit's RTL, r34 |
| Idle ratio | at most 15% | 8.89% (standard cells 11.04 mW idle against 124.1 mW under full load) | r33, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains (longest 589 flops, 717 cycles) | r33, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes | r33, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | **fails** on the kit's Liberty: func setup -0.140 ns (slow, `_10340_/Q` to `_10156_/D` in the top, TNS -0.559 ns), func hold -0.039 ns (fast, `load_data[83]` to `_09823_/D`), shift hold -0.094 ns (fast, `reg_addr[1]` to `_10177_/D`); the partition ports meet (setup +0.259 ns, hold +0.094 ns) | r33, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed:

- Five faults of release 1.1's RTL are mended, each with a test that fails on the RTL before its commit (see RTL
  freeze). The specification, interface specification and crossing reasons state the new behaviour.
- Site of this RTL: SIGNOFF PASS (r34, [runs/r34_release.rst](runs/r34_release.rst)).
- Top of the RTL before `c1ed16c`, laid out, routed with 0 faults and signed off on every check but `clocks` (r33,
  [runs/r33_release.rst](runs/r33_release.rst)); scan, standby, UPF and utilisation checks pass on it.
- Release 1.1 (commit `d6db4a9`): SIGNOFF PASS at both levels in func, standby and shift at all three corners, at
  the locked outline (r29, repeated on another machine as r30 with the same figures). `make signoff` took 19,032 s
  there.
- The top repeats at its pinned thread count: r27 to r29 gave the same global route, and r33 matched its scratch
  trial through the ECO to the picosecond.
- `make handoff` builds and checks the views for the chip top ([doc/integration.rst](doc/integration.rst)). On r33
  it gave HANDOFF PASS (48 files), but those views are of a top that is not signed off.

Open:

- Top of this RTL: layout, sign-off, the own checks and the hand-off views (r35 under way).
- Top `clocks`: the ECO balances sign-off's port registers since commit `c7bbfb2`; no finished layout has used it yet.
- Flat timing (own check) fails on r33: func setup -0.140 ns on the top's pipeline-queue path `_10340_/Q` to
  `_10156_/D`, which carries five hold delay cells (3.6 ns) and whose capture clock comes 0.87 ns after its launch clock; the
  slow-stage buffer that the ECO put on it was legalised 99 um from its driver;
  hold -0.039 ns (func) and -0.094 ns (shift) at the fast corner on two input paths, where sign-off, which times the
  sites by their views, meets hold. On release 1.1 it failed by -0.056 ns inside a site.
- The top's global route overflows before detailed routing (79 to 118 tracks); the detailed router clears them.
  The ECO's reroutes work in the dense rows beside the pattern macros, where the cells it sizes up are legalised up
  to 240 um away.
- Five top mutants survive: 18 and 23 (the pipeline's clock gate always open) and 22 (`u_site0.busy` without its
  reset), argued equivalent in [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst); control
  92, shown equivalent then by a proof script that is not kept; control 90, which needs 2^27 cycles of a counter.
- A power loss closes the clamps at once and reaches `clk_vec` logic through a synchroniser two to three cycles
  later. Register reads wait out that time, but the request queues, the root-gate enable registers and the start
  logic can take a clamped site output (which reads as an idle site) in those cycles; the standby entry that follows
  resets the site and clears its queue. No test shows a lasting effect, and none was written for it.
- The ECO's slow-stage buffers are inserted on the driver's side and rename the driver's output net; no crossing
  has met it (crossings passes on r33).
- The register-port reset test asserts `rst_vec_n` only before the acknowledge in all 210 of its trials; its branch
  for a reset after the acknowledge is not reached.
- The top's clamps stand beside their loads, up to 1.9 mm from their site pins, so a site output drives up to
  0.67 pF of unbuffered wire (`u_site3/busy`). A trial that fixed the north clamps in the bus channel is recorded in
  [runs/r28_release.rst](runs/r28_release.rst).
- The ECO's view of a changed net is the resizer's estimate, 0.03 to 0.06 ns early against the extraction where it
  was compared ([runs/r29_release.rst](runs/r29_release.rst)). Its printed count of rerouted nets is low, since nets
  that its estimate step rebuilds lose their wires before the count.
- The unit bench's walk-start test runs the planned build (`LOOKAHEAD_LINES` 4) only, and reads its stall count
  after the run.
- Site control mutant 107 (`fill_first`) survives, argued equivalent in
  [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst) (as 106 there) but not proved.
- The unit bench's `demand_during_walk` test meets a demand with a walk probe only when credits run out, with the
  walk always on line 9, and does not check the stall count.

## RTL freeze

The RTL was frozen in its state of commit `77d9edb`. Each change since has a reason from a report, a review or a
failing test, named in its commit, and each of the later ones a test that fails on the RTL before it:

- `b663bfb`: the clamp-enable copies' power-loss flops and power control's are held active low (`loss_n`), so that
  sign-off's crossing entries name them;
- `922ce8e`: `REFILL_MAX` times every demand refill and saturates at 255 (`make unit-sim`, `refill_max`);
- `aa58b00`: the register port holds its acknowledge through `rst_vec_n` (bench run `resets`), a site read racing a
  power loss is refused (bench run `power_glitch`), and the clamp-enable copies follow power control (`make
  unit-sim`, `clamp_enable`);
- `c1ed16c`: the lookahead walk restarts after the start line at every start (`make unit-sim`, `walk_start`).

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
| `make unit-sim` | the clamp enable copies against power control, and the site alone at its ports (requests, refill_max, walk_start, demand_during_walk), on the RTL in Verilator, in build/unit_sim |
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
