# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its two ECO rounds and final stage, run r35 (commit `04e9110`), Metal2 to TopMetal2 drawn from its
GDS by flow/gds_image.py, with the four sites of the same run. The site alone, r35, drawn the same way, is in
[doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

**Open: no top layout of this commit's flow exists yet, so the current flow is not signed off at the top.** On r35's
top GDS, read on a stricter copy of the kit's antenna deck with the metal and gates inside the sites and the SRAMs,
two nets into the sites break the antenna rule (`u_site3/bus_data[118]` 396 and `u_site0/bus_data[76]` 229 on
Metal4, against 200), where `check_antennas` and sign-off see none; r35's build was not kept, so that read was not
repeated here. The flow puts a diode beside each input pin of a site or SRAM that no tie cell drives, and
`make antenna-gds` checks each level's GDS on that stricter copy of the deck. Run r38
([runs/r38_release.rst](runs/r38_release.rst)) is `make signoff` of this flow:

- r38's site (stages at commit `2bdb7e2`, found current by `make signoff` at `91029fd`): **SIGNOFF PASS**, 30
  checks passed, setup +0.081 ns, hold +0.047 ns. The ECO now repairs slew and capacitance again after its setup
  repair, which in r37 had left an SRAM output at 66.28 fF against 64 fF.
- The top's global route stage now ends with a whole new global route and one repair on it, since every
  incremental route in the overflowed strips beside the memories had undone the repairs before it: on r36's
  clock-tree database the stage then ended at setup -0.078 ns, against -2.553 ns before, and r38's ended at
  -0.62 ns (+0.054 ns after the repair on the new route), which its ECO rounds are to repair.
- For flat timing, the top's ECO holds each `clk_vec` input path to its hold margin plus the gap between the top's
  mean clock arrival and the mean over all registers, which the site's views now allow it to work out (0.210 ns at
  the fast corner on r36's routed top).
- r38's top was stopped in its detailed route, so its sign-off, GDS antenna check, flat timing and hand-off are
  still to come; `make signoff` in the same build folder resumes it there.

The last layouts signed off are r35's, both levels SIGNOFF PASS in func, standby and shift at all three corners
([runs/r35_release.rst](runs/r35_release.rst)), from the RTL of commit `c1ed16c` and the flow of commit `04e9110`;
their top GDS holds the two antenna faults above. Since release 1.1 five faults of the RTL have been mended (see RTL
freeze). The own flat-timing check fails on r35 (func setup -0.092 ns, hold -0.020 ns func and -0.023 ns shift at the
fast corner); `signoff/pending` lists it.

Every top figure below is from r35, the last signed-off top, and every site figure from r38, unless a row names
another run; the function checks (bench, coverage, mutants) are those of the two sign-offs on this RTL. The run records in [runs/](runs/README.rst) give every run's commit.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | top: setup +0.022 ns (func, `_09996_/Q` to `_10028_/D`; standby +0.287 ns), hold +0.070 ns (fast, shift) and output hold +0.125 ns (fast), 57 of 57 items; site: setup +0.081 ns, hold +0.047 ns (fast), in func, standby and shift | r35, r38 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners (r07, r09 layouts, same Liberty). The flow keeps the kit's Liberty (revision 0.1.4) and sign-off the open flow's copy (0.1.3), which differ by at most 4.2 ps in a cell delay; on r35's top the own flat timing reads -0.092 ns on a path where sign-off reads +0.022 ns, a difference not traced | r11, r35, r38 |
| Detailed route | no violation | 0 at both levels, after the route and after each ECO round | r35, r38 |
| DRC and LVS | clean, no waiver | clean, LVS matched at both levels | r35, r38 |
| Antenna | no net over the ratio | `check_antennas` (sign-off): 0 at both levels (r35). On the GDS with the sites' and SRAMs' insides: r35's top has 2 nets over (396 and 229 on Metal4, against 200; not repeated here); r38's site has none over 220 (`make antenna-gds`, one at 200.4 on clock gate `_32145_`, which may stand) | r35, r38 |
| Global-route overflow, top | none | 59 tracks after the rounds; the detailed router clears them | r35 |
| Static IR drop, workload window | 1.0% site, 0.6% top | top VDD 0.385%, VDD_SITE 0.133%, VSS 0.470% at 172.8 mW; site 0.421% (5.05 mV, worst rail) at 31.59 mW | r35, r38 |
| Utilisation in partitions, final layout | 52% | site 53.45% (cells 602,943 um2 and macros, sign-off's figure); top 46.99% (cells 314,577 um2 and macros, `make utilisation`) | r35, r38 |
| Outline for 52% | 1.6:1, 40 um channels | site as built 949.92 x 1,813.14 um; die as built 4,039.20 x 2,524.62 um | r35 |
| Port registers from the mean clock arrival | 0.5 ns with macros (1.2 ns in shift) | top 0.432 ns at the slow corner in func and standby (`_08748_/CLK` at 4.527 ns, mean 4.095 ns, 0 of 414 over), typical 0.396, fast 0.347, shift 0.730 ns; `clk_reg` 0.675 ns; site 0.428 ns | r35, r38 |
| Clock-pin slew at typical | 150 ps | top 94.0 ps; site 116.3 ps | r35, r38 |
| Slew, capacitance and fanout | the cells' limits | pass at both levels | r35, r38 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench, this commit's RTL |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,983 site, 6,355 top (sign-off's counts) | r35, r38 |
| Mutants | 85% over all, control 70% | top 27 of 30 (90%), control 18 of 20 (survivors 18, 22, 23, 90, 92); site 100% of all, control 95% with the site's unit bench (85% by the top bench alone; survivor 107) | r35, r38 |
| Coverage, lines and branches | 90% | top 98.7% and 98.3%; site 99.64% and 99.62% (99.3% and 98.5% by the top bench alone) | r35, r38 |
| Idle ratio | at most 15% | 8.53% (standard cells 10.62 mW idle against 124.5 mW under full load) | r35, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains (longest 589 flops, 717 cycles) | r35, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes | r35, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | **fails** on the kit's Liberty: func setup -0.092 ns (slow, `_09996_/Q` to `_10028_/D` in the top, TNS -0.164 ns), hold -0.020 ns in func and -0.023 ns in shift (fast, `scan_in[4]` to `_08748_/SCD`); the partition ports meet (setup +0.155 ns, hold +0.059 ns) | r35, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

## Closed and open

Closed:

- Five faults of release 1.1's RTL are mended, each with a test that fails on the RTL before its commit (see RTL
  freeze). The specification, interface specification and crossing reasons state the new behaviour.
- Both levels of this RTL: SIGNOFF PASS on r35 ([runs/r35_release.rst](runs/r35_release.rst)), with the flow of
  commit `04e9110`; scan, standby, UPF and utilisation checks pass on its final netlists and layout.
- `make antenna-gds` reads each level's GDS with the partitions' and SRAMs' insides, and fails the bad layouts of
  its own test (`make antenna-gds-fails`, in CI).
- The top's `clocks`: the ECO balances sign-off's 415 port registers (commit `c7bbfb2`), and r35 reads 0.432 ns
  from the mean at the slow corner.
- r35 repeated r34 stage by stage where both ran, at the pinned thread counts, and the site's sign-off figures to
  the last digit.
- `make handoff` on r35's final databases: HANDOFF PASS, 48 files, every damaged-input check failing as it must
  ([doc/integration.rst](doc/integration.rst)).
- Release 1.1 (commit `d6db4a9`): SIGNOFF PASS at both levels, r29 and r30.
- The site of the current flow: SIGNOFF PASS on r38, and its GDS passes `make antenna-gds` (one net stands at
  200.4).

Open:

- No layout of the current flow is signed off at the top, and the antenna faults of r35's top are not yet shown
  mended on a final top GDS (see Status).
- The top's global route stage ends at setup -0.62 ns on r38 (+0.054 ns after its repair on the new route). The
  removal of 96 buffers that the repair put on site outputs, the incremental route and the antenna repair come
  between the two, and were not told apart.
- Before the route's antenna rounds, r36's top had one net ending on a gate inside `u_bank1_col2` at 285.9 on
  Metal3, though that memory's pins had diodes; the rounds cleared it, and which pin it was was not found.
- `signoff/pending` holds a `tool:` row for the antenna check, which cannot see inside the sites and SRAMs; the own
  check `make antenna-gds` stands in for it.
- Flat timing (own check) fails on r35: func setup -0.092 ns on `_09996_/Q` to `_10028_/D` in the top, where
  sign-off reads +0.022 ns; hold -0.020 ns (func) and -0.023 ns (shift) at the fast corner on `scan_in[4]` to
  `_08748_/SCD`. Flat timing's input budgets count from the mean clock arrival over all registers, which lay
  0.210 ns before the top's own mean at the fast corner on r36's routed top, and the top's ECO now holds input paths
  to their hold margin plus that gap. The setup difference is not the Liberty's (the kit's revision and sign-off's
  copy differ by at most 4.2 ps in a cell delay) and was not traced, since r35's build was not kept. Neither has
  been checked on a new layout yet.
- The top's global route overflows before detailed routing (59 tracks on r35); the detailed router clears them.
  The ECO's reroutes work in the dense rows beside the pattern macros, where the cells it sizes up are legalised up
  to 240 um away. The second ECO round's detailed route took 21 rounds and 45 minutes on r35.
- Five top mutants survive: 18 and 23 (the pipeline's clock gate always open) and 22 (`u_site0.busy` without its
  reset), argued equivalent in [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst); control
  92, shown equivalent then by a proof script that is not kept; control 90, which needs 2^27 cycles of a counter.
- A power loss closes the clamps at once and reaches `clk_vec` logic through a synchroniser two to three cycles
  later. Register reads wait out that time, but the request queues, the root-gate enable registers and the start
  logic can take a clamped site output (which reads as an idle site) in those cycles; the standby entry that follows
  resets the site and clears its queue. No test shows a lasting effect, and none was written for it.
- The ECO's slow-stage buffers are inserted on the driver's side and rename the driver's output net; no crossing
  has met it (crossings passes on r35).
- The register-port reset test asserts `rst_vec_n` only before the acknowledge in all 210 of its trials; its branch
  for a reset after the acknowledge is not reached.
- The top's clamps stand beside their loads, up to 1.9 mm from their site pins, so a site output drives up to
  0.67 pF of unbuffered wire (`u_site3/busy`, r28). A trial that fixed the north clamps in the bus channel is
  recorded in [runs/r28_release.rst](runs/r28_release.rst).
- The ECO's view of a changed net is the resizer's estimate, 0.03 to 0.06 ns early against the extraction where it
  was compared ([runs/r29_release.rst](runs/r29_release.rst)). Its printed count of rerouted nets is low, since nets
  that its estimate step rebuilds lose their wires before the count (2 on r35's second round, which added 108 hold
  buffers).
- The own clock report reads the site's 1,874 port registers 0.516 ns off the mean at the slow corner, where
  sign-off reads 0.453 ns for the same 1,874 (latest 3.077 ns, mean 2.624 ns); the two means were not compared.
- The unit bench's walk-start test runs the planned build (`LOOKAHEAD_LINES` 4) only, and reads its stall count
  after the run.
- Site control mutant 107 (`fill_first`) survives, argued equivalent in
  [runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst) (as 106 there) but not proved.
- The unit bench's `demand_during_walk` test meets a demand with a walk probe only when credits run out, with the
  walk always on line 9, and does not check the stall count.
- The flow's comments give the runs whose figures decided each setting; they carry some run history that the run
  records hold too.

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
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the site through detailed placement with scan chains, `signoff run --early` at both levels, the floorplan and chain check with its failing case, the GDS antenna check on its own layouts, and the unit benches |
| `make gds LEVEL=seq_site` | site flow from synthesis to GDS, in build/seq_site; `make abstract` writes its LEF and Liberty views; `make image-final LEVEL=...` draws the routed layout |
| `make top` | the site's views, then the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` at both levels (the site's beside the top's flow) and the own checks below, with each step's time in build/release/times.txt (hours, outside CI) |
| `make handoff` | views for the chip top from the final databases into build/handoff, each checked, with a manifest ([doc/integration.rst](doc/integration.rst)) |
| `make unit-sim` | the clamp enable copies against power control, and the site alone at its ports (requests, refill_max, walk_start, demand_during_walk), on the RTL in Verilator, in build/unit_sim |
| `make scan-sim`, `make standby-sim` | 40-chain shift simulation and four-state standby simulation on the final netlists |
| `make flat-timing`, `make clock-report`, `make idle-ratio` | flat timing across the hierarchy, skew and slew at port registers, idle against full-load power |
| `make utilisation`, `make outline`, `make ir-maps`, `make upf-check` | final utilisation, outline derivation, IR pictures, power-intent check |
| `make antenna-gds`, `make antenna-gds-LEVEL` | antennas on each level's final GDS with the metal and gates inside the sites and SRAMs, on a stricter copy of the kit's deck made at run time (over half an hour at the top); `make antenna-gds-fails` runs it on four small layouts of its own |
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
| scripts/ | own checks (scan shift, standby, flat timing, clock report, idle ratio, utilisation, outline, IR maps, UPF, antennas on the GDS) and the CI step runner |
| doc/ | specification, interface, integration notes, review, protocol models |
| runs/ | table of runs and a record of each run that decided something; `runs/r09_shift_hold_trial.tcl` is a trial of r09 outside the flow and CI, which runs at commit `1a3737c` |
