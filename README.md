# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after its ECO and final stages, run r21 (commit `109cfea`), Metal2 to TopMetal2 drawn from its GDS
(flow/gds_image.py), with the four sites of run r19. The signed-off site alone is in
[doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

`seq_site` is signed off: run r19 rebuilt it from synthesis with the flow of commit `d5c4f4c` and `signoff run
signoff/seq_site.toml` gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), recorded in [runs/signoff.csv](runs/signoff.csv).

The top, `donghae_seq`, is not signed off, and release 1.0 has not been made. Run r21 (flow of commit `109cfea`)
balanced the top's clock tree to the sites' own leaves and built the top from the floorplan to GDS on the r19
site ([runs/r21_site_clock_lead.rst](runs/r21_site_clock_lead.rst)). Its `signoff run` meets setup, hold, recovery
and removal in func, standby and shift at every corner (worst setup +0.109 ns, worst hold +0.064 ns), and passes
routing, antenna, grid, equivalence, placement, crossings and the function checks; it leaves open one capacitance
pin, the port registers' clock skew and the drop on VDD_SITE and VSS, which stand in
[signoff/pending](signoff/pending). DRC and LVS are clean. The run's verdict was SIGNOFF FAIL, since the antenna,
slack and levels checks also failed on their pending rows, under which nothing failed any more; those rows are now
removed (a run of those checks alone on the same layout then gave antenna, slack and levels PASS and the other
three OPEN), and its 19 figures are recorded in [runs/signoff.csv](runs/signoff.csv).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup +0.083 ns, hold +0.061 ns (fast), recovery +1.372 ns, in func, standby and shift; top: setup +0.109 ns (func, slow; +0.248 ns in standby), hold +0.064 ns (fast; +0.125 ns typical, +0.264 ns slow), recovery and removal pass, in func, standby and shift | r19, r21 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); on the r19 site the flow read -0.056 ns where sign-off read +0.083 ns, and on the r21 top +0.059 ns where sign-off read +0.109 ns: the gap of the kit's Liberty against sign-off's copy | r11, r19, r21 |
| Detailed route | no violation | site 0 (antenna rounds 13, 2, 0 nets); top r21 0 (antenna rounds 43, 9, 1 nets, then 4 and 0 after the ECO) | r19, r21 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top r20 (r19 tree) clean: DRC passes, LVS matched; top r21 clean: DRC passes, LVS matched | r19, r20, r21 |
| Antenna | no net over the ratio | site 0; top 0 (r20 and r21) | r19, r21 |
| Global-route overflow, top | none | r21: 74 at the first route, 153 at the end of the stage (r19: 202 and 328), in columns at the second macro column's west edge and in the bus channel; a trial at a placement density of 0.50 gave 83 at the first route and 5.8 ns of setup before repair | r21 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.411%, VSS 0.382% at 31.1 mW; top VDD 0.406%; top VDD_SITE 0.909% and VSS 0.756%, read at the sites' centres | r19, r21 |
| Utilisation in partitions, final layout | 52% | site 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.62% (cells 302,397 um2) | r19, r21 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros | site 0.467 ns; top 1.397 ns (22 of 415 over; the top's ungated registers 1.4 ns early) | r19, r21 |
| Clock-pin slew at typical | 150 ps | site 113 ps; top passes | r19, r21 |
| Slew and capacitance | the cells' limits | site passes; top slew passes, 1 capacitance pin (a bus launch register, 754.8 fF against 600) | r19, r21 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 7.43%, r21 top and r19 site netlists with sign-off's parasitics (standard cells 9.06 mW idle against 122.0 mW at full load) | r21, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r21 top and r19 site netlists | r21, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r21 top and r19 site netlists | r21, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r21, on the kit's Liberty: func setup -0.056 ns (slow) inside `u_site0` (`_31877_` to `_31490_/GATE`, the site's own worst path, +0.083 ns in the site's sign-off on its Liberty copy), hold +0.027 ns (fast); partition ports setup +0.062 ns, hold +0.067 ns (fast); standby and shift pass | r21, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

The site's figures come from its sign-off run of r19 on the layout built by commit `d5c4f4c`; the top's from run
r21's sign-off run on the layout built by commit `109cfea`, and the older rows from the runs named, whose records
in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Site (r19): SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with the ECO
  stage in the chain. The chain repeats: rebuilt from synthesis on a new machine at eight router threads, it gave
  r16's stage figures and r17's ECO result line for line ([runs/r17_site_eco.rst](runs/r17_site_eco.rst),
  [runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- Top timing (r21): no negative slack in any mode or corner at sign-off. The top's own sinks stand behind one
  buffer below the port, and the sites' root gates take the clock from a short tree of their own, so that the
  sites' registers meet the top's (within 0.048 ns at the slow corner at the tree stage). Global route then ended
  with timing met, and the ECO stage closed the routed top's last paths.
- Top antenna, routing, grid, equivalence and the crossings check pass (r20 and r21); the top passed the levels
  check on the r19 site (r20, r21).
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.05 to 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The ECO stage runs on the routed database and is in the chain at both levels
  ([runs/r13_eco_stage.rst](runs/r13_eco_stage.rst)); it buffers weak drivers of long wires and moves clock gates
  by slack (r17).
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them. Run on the
  r21 top and the r19 site, every step passed (GDS, LEF, netlists, Liberty at three corners, SDC, UPF, provenance,
  IR maps, and the checks' failing copies) but the rail summary: `VDD_SITE` reads 2.20% at 1.25 times full-load
  power against 2% (VDD 0.55%, VSS 1.90%).

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Top clocks: the registers on the top's ungated branches (22 port registers, among them the sites' start
  registers) take the clock about 1.4 ns before those behind the root and pipeline gates, since the tree builder
  runs without its delay-buffer balance. Two trials at the tree stage that buffered those leaves to the mean cost
  132 to 779 more hold cells and left shift hold at -0.67 and -0.97 ns, and were not adopted
  ([runs/r21_site_clock_lead.rst](runs/r21_site_clock_lead.rst)); bringing the gated branches earlier is the next
  attempt.
- Top electrical: the bus launch register of `bus_data[84]` drives the broadcast net to all four sites itself;
  broadcast drivers are taken up to `sg13g2_buf_8` only when they are buffers.
- Top IR: VDD_SITE and VSS read 0.909% and 0.756% at the sites' centres. A site's current reaches the top only
  along its south edge, through the site's own TopMetal1 straps, whose drop the site's own run (0.411%) already
  counts; feeding the sites from above as well, which the plan's supply scheme does not provide, is the layout's
  answer.
- Flat timing (own check, on the kit's Liberty) reads -0.056 ns inside a site, on the site's own worst path, which
  the site's sign-off on its Liberty copy meets by 0.083 ns; the partition ports meet in every mode and corner.
- Top global route still overflows (153 tracks) beside the second macro column of strip B and across the bus
  channel; the detailed router clears it in 16 iterations.
- The release run: `make signoff` from a clean checkout has not been run end to end. Stage times measured on this
  machine: site from synthesis to its views 2 h 26 min (r19), site sign-off 35 minutes; top (r21) from the
  floorplan to GDS 3 h 14 min (global route 43 minutes, detailed route and its antenna rounds 86 minutes on 14
  threads, ECO 60 minutes), and its sign-off 59 minutes on 12 jobs (the DRC deck 57 minutes of it). That is more
  than the 5.5 hours aimed at.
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
