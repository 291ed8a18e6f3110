=====================================================================
r33: the new RTL's top, with the ECO's test-clock move and two rounds
=====================================================================

r33 is the release run of commit ``6dfcd1c`` (``make signoff`` from a clone of the project). Its build folder started
from a copy of r32's second folder: the content stamps of every site stage, and of the top's stages up to
``9_route``, matched this commit's sources, so make ran none of them again (the site's GDS was streamed again, since
its script's date was newer). Every later top stage ran here: both ECO rounds, the final stage and the GDS, then
sign-off of both levels and the own checks. The top's layout up to detailed routing is therefore r32's second top
layout, on the signed-off site.

Why r32's top ECO did not converge
==================================

Trials on r32's routed top, in scratch folders, with the ECO scripts run as make runs them:

- The tree stage had put the register port's test clock mux (``u_clk_reg_mux/u_cell``, input ``A1``) on
  ``clknet_4_13_0_top_clk_vec``, whose driver stands 310 um south of the mux on the other side of
  ``u_patmem/u_bank1_col1``. The route went round the macro over 1,862 um (Metal2 175, Metal3 459, Metal4 505, Metal5
  723 um); the mux's input arrived 0.470 ns after the driver at 0.899 ns of slew and the mux took 0.482 ns (0.27 ns on
  r32's first layout), so the registers behind it came about 0.7 ns late in shift. Shift hold before the ECO read
  -0.907 ns (slow), 120 endpoints under the margin against 24 on the first layout, led by ``scan_in[3]`` to
  ``_10241_/SCD`` and the register port's input registers (``reg_we`` to ``_10175_/D``, -0.552 ns, fast).
- The ECO's shift repair took their total from -35.0 to -19.5 ns with 135 hold buffers, and its mode hold step then took its misses from the
  timing before the ECO and added 157 delay cells; the reroute stood at 1,153 faults.

Commit ``409c49e`` places the mux's test input again on the extracted wires, with the distance taken round macros and
sites, and makes the mode hold step read the misses left after the shift and standby repairs. On r32's routed top:

.. code-block:: text

   test input            clknet_4_13_0 (3.568 ns extracted) -> clknet_4_6_0 (558 um round the blocks; target 3.024 ns)
   shift hold, before the mode repairs   -0.955 -> -0.202 ns       shift hold buffers   135 -> 38
   mode hold delay cells                  157 -> 5                  detailed route      0 faults after 15 rounds (3,681 s)
   after, extracted (func, slow / fast)   setup -0.911 ns, hold +0.010 ns, where the ECO's own view read +0.127 ns

The setup miss was new: the worst path, ``_10340_`` to ``_10156_/D`` in the pipeline queue, had read -0.66 ns before
the ECO. The setup repair had sized up cells in the dense rows beside the pattern macros, and the ECO's legalisation
then moved them up to 240.7 um (``_09996_``; ``_06872_`` 61 um and ``_06873_`` 63 um on that path), while the ECO's
view kept their nets on the old extracted wires (it counted only pin names as a change). Timing the final database
with the 9_route extraction and the 326 changed nets estimated read -0.288 ns on the path; the extraction after the
route read -0.911 ns, with ``_02805_`` routed over 358 um for a 236 um bounding box (0.101 pF, 0.028 pF in the
estimate). A second round on that result stopped at once with STA-2200: the hold list before it held an output port,
``site2_code[15]``, which the mode hold step reads as an instance pin.

Commit ``6dfcd1c``: the top's ECO legalises its setup repair's cells at once, estimates every net whose cells moved or
changed, repairs setup again and legalises again (two rounds, then a third legalisation), leaves ports out of the mode
hold step's lists (the repair session's hold repairs time them), and the top runs a second ECO round as the site
does.

The top's ECO rounds
====================

Setup at the slow corner and hold at the fast one, func, on the kit's Liberty; "view" is the ECO's own estimate at the
end of its repairs, "extracted" the timing after its route.

.. code-block:: text

   round  test clock mux         setup after legalisation 1 / 2   view      extracted setup / hold   route
   1      clknet_4_13_0 -> 4_6_0  -0.350 / +0.119 ns               +0.119    -0.528 / -0.021 ns       0 faults, 22 rounds
   2      clknet_4_6_0 -> 4_7_0   +0.075 / +0.110 ns               +0.110    -0.140 / +0.014 ns       0 faults, 30 rounds

Round 1 also re-tapped two clock gates and delayed one, balanced the port registers from 0.964 to 0.295 ns off the
registers' mean (slow, the flow's 412 port registers) with 29 buffers, put 10 limit buffers and 14 slow-stage
buffers in, and 37 (shift) and 3 (standby) hold buffers and 5 mode hold cells; the legalisations moved cells up to
240.7 and 204.4 um. Round 2 put 18 hold buffers in and no mode hold cell. Its worst path is the same pipeline-queue
path, ``_10340_`` to ``_10156_/D``, which carries five hold delay cells (3.6 ns) in round 1's extraction.

Stage times: ``9_eco`` 3,288 s, ``9_eco2`` 2,848 s, final 24 s, GDS 8 s; the release script's top flow step 6,168 s.

Sign-off
========

Site: ``signoff run signoff/seq_site.toml -j 8 --record``, **SIGNOFF PASS**, 29 passed, every figure equal to r32's
(setup +0.116692 ns, hold +0.058418 ns, 31.062 mW).

Top: ``signoff run signoff/donghae_seq.toml -j 12 --record`` (1,447 s): **SIGNOFF FAIL**, 29 passed, failed only
``clocks``:

.. code-block:: text

   fail port_skew/func/slow/clk_vec     0.62157 ns (at most 0.5), _08695_/CLK at 4.824, mean 4.203; 2 of 414 over
   fail port_skew/standby/slow/clk_vec  the same, 2 of 406
   pass port_skew typical 0.456 ns, fast 0.350 ns; shift (slow) 0.854 ns (at most 1.2); clock-pin slew 99.4 ps

   slack        setup +0.04722 ns (_10340_/Q to _10156_/D, func and standby, slow); hold +0.050 ns (fast);
                output hold +0.024 ns (u_site2/code[15] to site2_code[15]); 57 of 57 items
   IR           VDD 0.403%, VDD_SITE 0.132%, VSS 0.456% (at most 0.6) at 172.6 mW
   crossings    10 of 10 (the entries of commit 1178b40)
   electrical   28 of 28 (no macro clock pin over the slew limit on this layout)
   DRC, LVS, antenna, routing, equivalence, gate-level simulation, bench, coverage, mutants: pass

``_08695_`` is the register of ``bist_read_data[47]``, whose D comes from a pattern macro. Sign-off counts 414 port
registers in func; the ECO's balance and the own clock report count 412 (registers whose D an input reaches, or that
start a path to an output), so the ECO never saw ``_08695_`` and reported the port registers 0.263 ns off the mean
after round 2. The clock report below, on the same 412, reads 0.252 ns. The two sets were not reconciled in this run.

Own checks
==========

.. code-block:: text

   scan-sim      SCAN SHIFT PASS, 171 s           standby-sim  STANDBY SIM PASS, 69 s
   upf-check     UPF CHECK PASS                   utilisation  top 47.06% of the core (cells 316,772 um2)
   clock-report  top clk_vec 0.252 ns off the mean (slow), 0.186 ns (fast); clk_reg 0.704 ns (slow)
   flat-timing   FAIL: func setup -0.140 ns (slow, the same queue path); func hold -0.039 ns (fast, _09823_/D);
                 shift hold -0.094 ns (fast, reg_addr[1] to _10177_/D, a register behind the test clock mux);
                 partition ports meet (setup +0.259 ns, hold +0.094 ns)
   idle-ratio    IDLE_RATIO PASS, 8.89% (standard cells 11.04 mW idle, 124.1 mW under full load), 648 s
   ir-maps       pictures of the top's rails from sign-off's IR run (doc/images/ir_donghae_seq_*.png)

The release script: 10 steps passed, 2 failed (``signoff_donghae_seq`` and ``flat_timing``), 8,629 s.

Hand-off
========

``make handoff HANDOFF_TOP_RUN=r33 HANDOFF_SITE_RUN=r32``: HANDOFF PASS, 48 files, every damaged-input check failing
as it must. Rails at 1.25 times full-load power (top 52.49 mW, sites 39.44 to 42.03 mW): VDD 0.55%, VDD_SITE 0.91%,
VSS 1.36% (limit 2%). The views come from a top that sign-off has not passed (``clocks``), and the manifest says which
run made them; they are not a release.

What was not made
=================

- ``_08695_`` and the other port register over the limit were not moved: the ECO's port-register set has to be
  brought to sign-off's (414 in func, 406 in standby, 486 in shift against the flow's 412), then the top's ECO run again
  (about 1 h 40 min for its two rounds here) and signed off.
- The pipeline-queue path ``_10340_`` to ``_10156_/D`` meets sign-off by +0.047 ns and misses flat timing by
  -0.140 ns on the kit's Liberty; its five hold delay cells were not examined.
- Flat timing's hold misses (-0.039 ns func, -0.094 ns shift, fast) were not worked on; the ECO's own hold figures
  were +0.014 ns after its second round on the flow's extraction.
- The ECO's count of rerouted nets ("ECO: N nets rerouted") counts only nets that still had wires; the nets that
  its estimate step rebuilds lose their wires and are routed with the new ones, so the figure is low.
- The mux's test input moved in both rounds (to ``clknet_4_6_0`` and then ``clknet_4_7_0``), since the first move's
  extracted arrival (2.888 ns) differed from its estimate (2.863 ns) and the second candidate was predicted nearer.
