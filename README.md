# donghae-seq

donghae-seq is the four-site pattern sequencer of a 96-channel test instrument, in IHP SG13G2 at 116.6 MHz
(8.574 ns at the slow corner). Each site plays one 64-bit vector per cycle to its 24-pin formatter from a private
4-way, 128-line cache, runs counted loops and match loops that exit on the device's answer, and logs the first fails.
The top holds the 1,024-line pattern memory in eight 512x64 macros, loads it from a 128-bit stream, and broadcasts
lines to the sites over a 256-bit bus. The sites sit on a switched supply, `VDD_SITE`, and every site output is
clamped in the top. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).

![donghae_seq routed: the four seq_site partitions below, the two pattern memory strips above](doc/images/donghae_seq_final.png)

*donghae_seq after detailed routing, run r09, Metal2 to TopMetal2 drawn from its GDS (flow/gds_image.py), with the
r07 sites. The signed-off site of run r19 alone is in [doc/images/seq_site_final.png](doc/images/seq_site_final.png).*

## Status

`seq_site` is signed off: run r19 rebuilt it from synthesis with the flow of commit `d5c4f4c` and `signoff run
signoff/seq_site.toml` gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), recorded in [runs/signoff.csv](runs/signoff.csv). The top, `donghae_seq`, is not signed off, and
release 1.0 has not been made. The top's last whole sign-off run is r09 (flow of commit `39cbb8c`, on the older r07
site); its rows in [signoff/pending](signoff/pending) are r09's figures. Since then the top has been routed on the
r16 site without sign-off (r18), and run r19 changed its clock tree and routed it on the r19 site to 0 violations,
without its antenna rounds, ECO, final stage or sign-off ([runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Vector clock, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.574 ns, no negative slack | site: setup +0.083 ns, hold +0.061 ns (fast), recovery +1.372 ns, in func, standby and shift; top (r09): setup -1.242 ns (62 endpoints), recovery -0.303 ns, shift hold -0.199 ns; top routed on the r16 and r19 sites, flow's extraction before any ECO, not signed off: setup -2.084 ns (r18), -1.627 ns and hold -0.157 ns (r19) | r19, r09, r18 |
| Flow's routed timing against sign-off's | within a few percent of the path | within 18 ps on every endpoint at both corners, both levels, func and shift (r07 and r09 layouts); on the r19 site the flow read -0.056 ns where sign-off read +0.083 ns, the gap of the kit's Liberty against sign-off's copy | r11, r19 |
| Detailed route | no violation | site 0 (antenna rounds 13, 2, 0 nets); top r09 0; top r18 0; top r19 0 before its antenna rounds (71 nets in the first, 11 in the second), which did not finish | r19, r09, r18 |
| DRC and LVS | clean, no waiver | site clean, LVS matched; top (r09) clean: DRC 862 rules with no marker, LVS matched | r19, r09 |
| Antenna | no net over the ratio | site 0; top r09 2 nets (742.6 and 252.0) | r19, r09 |
| Global-route overflow, top | none | r12: 0; r18: 102 after repair; r19: 328 at the end of the stage (trials on provisional site views: 111 and 275), beside the second macro column of strip B | r12, r18, r19 |
| Static IR drop, workload window | 1.0% site, 0.6% top | site VDD 0.411%, VSS 0.382% at 31.1 mW; top (r09 layout) VDD 0.619%, VDD_SITE and VSS pass; the r15 grid reads 0.455% on VDD in OpenROAD's analysis | r19, r09, r15 |
| Utilisation in partitions, final layout | 52% | site 52.70% (cells 590,270 um2 and macros, `make utilisation`'s script); top 46.48% | r19, r09 |
| Outline for 52% | 1.6:1, 40 um channels | site 954.24 x 1,823.64 um, die 4,056.96 x 2,535.60 um, both within the die-area goals | r07, r09 |
| Port registers from the mean clock arrival | 0.5 ns with macros | site 0.467 ns; top r09 0.532 ns (6 of 414 over) | r19, r09 |
| Clock-pin slew at typical | 150 ps | site 113 ps; top r09 395 ps; top r12 138 ps in the flow's report | r19, r09, r12 |
| Slew and capacitance | the cells' limits | site passes; top r09 26 slew and 37 capacitance pins; top before any ECO (flow's extraction): r18 49 and 14, r19 11 and 5 | r19, r09, r18 |
| Sustained vector rate (`bench_vector_rate_pct`) | 100% | 100%, RTL and synthesised netlists | bench, `+test=workload` |
| Refill, miss to buffered line, no contention | at most 8 cycles | 6 (`REFILL_MAX`) | bench |
| Planned cells (logic, no buffers) | 17,000 a site, 14,000 top | 18,624 site, 6,142 top | r01, synthesis |
| Mutants | 85% over all, control 70% | site 30 of 30, control 19 of 20 (18 of 20 without the site's own bench); top 27 of 30, control 18 of 20 | r14, `signoff run` |
| Coverage, lines and branches | 90% | site 99.26% and 99.21%; top 98.63% and 98.64% | r14 |
| Idle ratio | at most 15% | 10.68%, r09 netlists with sign-off's parasitics | r09, `make idle-ratio` |
| Scan | eight balanced chains a partition, 40 in all | shift simulation passes 40 of 40 chains on the r09 and r07 netlists | r09, `make scan-sim` |
| Four-state standby simulation | no unknown top output or register; full rate after power-up | passes on the r09 and r07 netlists | r09, `make standby-sim` |
| Flat timing across the hierarchy | no negative slack | r09: setup -1.337 ns, -1.187 ns recovery into site 0, shift hold -0.296 ns; not run since | r09, `make flat-timing` |
| Protocol models | no error or deadlock | bus 1.72 M states, refill 59 k states, both pass | `make model` |

The site's figures come from its sign-off run of r19 on the layout built by commit `d5c4f4c`; the top's from the
runs named, whose records in [runs/](runs/README.rst) give their commits.

## Closed and open

Closed:

- Site (r19): SIGNOFF PASS in func, standby and shift at all three corners, at the locked outline, with the ECO
  stage in the chain. The chain repeats: rebuilt from synthesis on a new machine at eight router threads, it gave
  r16's stage figures and r17's ECO result line for line ([runs/r17_site_eco.rst](runs/r17_site_eco.rst),
  [runs/r19_clean_rebuild.rst](runs/r19_clean_rebuild.rst)).
- The flow's routed timing, its global-route estimate and its ECO use sign-off's corners
  ([runs/r11_flow_correlation.rst](runs/r11_flow_correlation.rst)). The cells stay on the kit's Liberty, which
  reads about 0.15 ns more setup delay than the open flow's copy that sign-off uses.
- The ECO stage runs on the routed database and is in the chain ([runs/r13_eco_stage.rst](runs/r13_eco_stage.rst));
  it now buffers weak drivers of long wires and moves clock gates by slack (r17).
- The loop-stack corner is settled in the interface specification, and the model and bench agree with the RTL
  ([runs/r14_loop_stack_and_mutants.rst](runs/r14_loop_stack_and_mutants.rst)).
- `make handoff` builds and checks the views for the chip top, and doc/integration.rst describes them.

Open, with figures in [signoff/pending](signoff/pending) where `signoff` judges them:

- Top: every r09 row in signoff/pending until the top is rebuilt on the r19 site and signed off. In r18, routed on
  the r16 site, setup read -2.084 ns before the ECO, and 66 of the 80 worst paths passed through hold delay cells
  ([runs/r18_top_on_r16_site.rst](runs/r18_top_on_r16_site.rst)). Run r19 found the tree builder's delay-buffer
  balance of the gated branches behind the top's 4.4 ns mean clock arrival and a pattern memory clocked 1.44 ns
  after its read-data register. Without that balance, a trial's setup after repair at global route read -0.066 ns
  against -0.832 ns, for more hold cells at the site pins and more overflow; the top's tree now goes without it,
  and hold cells on long wires get a strong buffer. Routed on the r19 site, the top reads -1.627 ns (TNS -36.4)
  before any ECO, and 16 of its 20 worst paths leave a site, whose registers take the clock about 2.6 ns after
  its pin: the top's tree must now be balanced to the sites' own leaves, as the plan asks.
- Top global route still overflows beside the second macro column of strip B and across the bus channel below it,
  in every run since r18; the floorplan there is the next fix.
- Top IR: VDD 0.619% in the workload's window on r09; the r15 grid change is not yet through a sign-off run.
- Flat timing, scan, standby and idle-ratio checks have not run on the r19 site, since they need the top's final
  netlist with it.
- The release run: `make signoff` from a clean checkout has not been run end to end. Stage times measured on this
  machine in r19: site from synthesis to its views 2 h 26 min (detailed route 104 minutes on 8 threads, ECO 26
  minutes), site sign-off 35 minutes beside the top's flow; the top's global-route stage 76 minutes and its
  detailed route 54 minutes on 14 threads before the antenna rounds, of which the first took 34 minutes. That
  is more than the 5.5 hours aimed at once the top's ECO and sign-off are added.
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
