====
Runs
====

One row per run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty. Up to r04 it is from placement with ideal clocks and estimated wires, and hold is the worst
hold slack before any hold repair. From r05 on, a routed row gives the sign-off run's figures with extracted
parasitics (hold at the worse of the two corners), and other rows the flow's own report at the stage named. Overflow
is the global router's total after its iterations, and DRC the detailed router's count (the sign-off deck's where
given). Area is the standard-cell area, macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - seq_site
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``r01_first_synthesis.rst``
   * - r02
     - seq_site
     - detailed placement
     - -1.86
     - -1,098
     - -0.13
     -
     -
     - 489,039
     - ``r02_first_placement.rst``
   * - r02
     - donghae_seq
     - detailed placement
     - -0.48
     - -0.48
     - -0.55
     -
     -
     -
     - ``r02_first_placement.rst``
   * - r03
     - seq_site
     - detailed placement
     - +0.18
     - 0
     - -0.15
     -
     -
     - 485,040
     - ``r03_placed_timing.rst``
   * - r03
     - donghae_seq
     - detailed placement
     - +0.21
     - 0
     - -0.55
     -
     -
     -
     - ``r03_placed_timing.rst``
   * - r04
     - donghae_seq
     - detailed placement
     - -0.34
     - -23.54
     - -0.61
     -
     -
     - 212,428
     - ``r04_top_after_merge_fix.rst``
   * - r05
     - seq_site
     - detailed route, GDS, sign-off
     - -2.26
     - -31.16
     - -0.039
     - 0
     - 0 (deck clean)
     - 587,466
     - ``r05_site_first_route.rst``
   * - r06
     - donghae_seq
     - clock tree
     - -0.48
     - -6.88
     - -0.85
     -
     -
     -
     - ``r06_top_first_pass.rst``
   * - r06
     - donghae_seq
     - global route
     - -0.16
     - -1.70
     - -0.46
     - 4,297
     -
     -
     - ``r06_top_first_pass.rst``
   * - r07
     - seq_site
     - global route
     - -0.72
     - -22.55
     - +0.04
     - 0
     -
     -
     - ``r07_site_rebuild.rst``
   * - r07
     - seq_site
     - detailed route, GDS, sign-off
     - -0.852
     - -22.63
     - -0.015
     - 0
     - 0 (deck clean)
     - 586,764
     - ``r07_site_rebuild.rst``
   * - r08
     - donghae_seq
     - global route, r05 site views
     - -0.03
     -
     - -0.05
     - 3,744
     -
     -
     - ``r08_top_routed.rst``
   * - r08
     - donghae_seq
     - global route, r07 site views
     - -0.10
     - -0.72
     - -0.14
     - 2,947
     -
     -
     - ``r08_top_routed.rst``
   * - r08
     - donghae_seq
     - detailed route (five iterations), GDS, sign-off
     - -1.97
     - -115.9
     - -3.67 (shift)
     - 2,947
     - 1,321 (router)
     - 288,591
     - ``r08_top_routed.rst``
   * - r09
     - donghae_seq
     - clock tree, test clock mux joined after the tree
     - -0.03
     - -0.03
     - +0.05
     -
     -
     -
     - ``r09_top_from_flow.rst``
   * - r09
     - donghae_seq
     - global route, twelve congestion iterations
     - -0.09
     - -0.09
     - +0.02
     - 342
     -
     -
     - ``r09_top_from_flow.rst``
   * - r09
     - donghae_seq
     - detailed route, GDS, sign-off
     - -1.242
     - -26.67
     - -0.199 (shift)
     - 342
     - 0 (deck clean)
     - 297,857
     - ``r09_top_from_flow.rst``
   * - r10
     - seq_site
     - clock tree only, six trials from the r07 placement
     - -0.07
     - -0.12
     - +0.10
     -
     -
     -
     - ``r10_site_clock_study.rst``
   * - r11
     - both
     - routed r07 and r09 timed again in the flow's session against sign-off
     - -0.852 / -1.242
     -
     - -0.015 / +0.009
     -
     -
     -
     - ``r11_flow_correlation.rst``
   * - r12
     - donghae_seq
     - floorplan to final on the r07 site: 140 um bus channel, reset and test-net trees, site clock-pin buffers
     - -0.72
     - -23.02
     - -0.12
     - 0
     - 0
     -
     - ``r12_top_closure.rst``
   * - r13
     - both
     - ECO stage on copies of the routed r07 site and r09 top
     - -0.463 / -0.889
     - -4.41 / -10.48
     - +0.050 / +0.011 (shift)
     -
     - 0 / 0
     -
     - ``r13_eco_stage.rst``
   * - r14
     - both
     - loop-stack corner in the specification, model and bench; surviving mutants
     -
     -
     -
     -
     -
     -
     - ``r14_loop_stack_and_mutants.rst``
   * - r15
     - donghae_seq
     - VDD grid rebuilt on a copy of r09, OpenROAD's IR analysis against sign-off's
     -
     -
     -
     -
     -
     -
     - ``r15_top_vdd_grid.rst``
   * - r16
     - seq_site
     - floorplan to GDS and sign-off on the correlated flow, clock bands and pin buffer, hold in every mode
     - -0.302
     - -1.93
     - +0.10 (global route, every mode); sign-off passes
     - 0
     - 0
     -
     - ``r16_site_closure.rst``
   * - r17
     - seq_site
     - ECO stage on r16's routed database, five attempts (flow's extraction); sign-off met setup (report lost)
     - -0.056
     - -0.11
     - +0.027 (fast)
     -
     - 0
     -
     - ``r17_site_eco.rst``
   * - r18
     - donghae_seq
     - routed on the r16 site's views, before its ECO (flow's extraction; not signed off)
     - -2.084
     - -85.8
     -
     - 102
     - 0
     -
     - ``r18_top_on_r16_site.rst``
   * - r19
     - seq_site
     - rebuilt from synthesis on a new machine, ECO, sign-off: SIGNOFF PASS
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r19_clean_rebuild.rst``
   * - r19
     - donghae_seq
     - tree without the builder's balance, on the r19 site: routed before its antenna rounds (flow's extraction;
       not signed off)
     - -1.627
     - -36.4
     - -0.157 (fast)
     - 328
     - 0
     -
     - ``r19_clean_rebuild.rst``
   * - r20
     - donghae_seq
     - the r19 tree through its ECO, final stage and sign-off: SIGNOFF FAIL (open: slack, clocks, electrical, ir)
     - -0.676
     - -14.43
     - -0.651 (slow)
     - 328
     - 0
     - 332,815
     - ``r20_top_eco_r19.rst``
   * - r21
     - donghae_seq
     - tree balanced to the sites' leaves (site clock lead), floorplan to GDS and sign-off: SIGNOFF FAIL on three
       pending rows left stale (antenna, slack, levels); open: clocks, electrical, ir
     - +0.109
     - 0
     - +0.064 (fast)
     - 153
     - 0
     - 302,397
     - ``r21_site_clock_lead.rst``
   * - r22
     - donghae_seq
     - the sites' supply feeds and broadcast register buffers, grid stage to GDS and sign-off: SIGNOFF FAIL (failed:
       drc on three south VSS stubs, slack; ir on its stale pending row; open: clocks, electrical); IR passes
     - -0.287
     - -0.32
     - +0.041 (fast)
     - 161
     - 3
     - 296,230
     - ``r22_supply_feeds.rst``
   * - r23
     - seq_site
     - rebuilt from synthesis on a new machine (flow of ``a8bdfaa``), sign-off: SIGNOFF PASS, every figure r19's
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r23_clean_rebuild.rst``
   * - r23
     - donghae_seq
     - rebuilt from synthesis on the r23 site with 30 um south VSS stubs, sign-off: SIGNOFF FAIL (failed: drc on its
       stale pending row, the deck clean; open: slack, clocks, electrical)
     - -0.194
     - -0.33
     - +0.069 (fast)
     - 75
     - 0
     - 296,243
     - ``r23_clean_rebuild.rst``
   * - r24
     - seq_site
     - release steps from a clean clone outside the project's folder (flow of ``03c6ca5``, lock not compared):
       SIGNOFF PASS, every figure r19's
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r24_eco_limits.rst``
   * - r24
     - donghae_seq
     - the ECO on its own wire model and margins, with extracted-limit buffers: SIGNOFF FAIL (failed: slack on its
       stale pending row, setup and hold met; open: clocks 1.403 ns, electrical on one net's slew and one fanout of
       the ECO's re-tap)
     - +0.206
     - 0
     - +0.045 (fast)
     - 84
     - 0
     - 297,355
     - ``r24_eco_limits.rst``
   * - r25
     - seq_site
     - release run from a clean clone of ``54f3d63``: SIGNOFF PASS, lock compared, every figure r19's
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r25_release.rst``
   * - r25
     - donghae_seq
     - release run with the port registers' clock balance: stopped in global route (EST-0104 in the setup repair);
       port registers 0.336 ns off the mean at the tree stage
     -
     -
     -
     - 75
     -
     -
     - ``r25_release.rst``
   * - r26
     - donghae_seq
     - the port registers' clock balance routed, from r25's scratch clone (flow files of ``7651a35``); flow's own
       figures after the ECO, no sign-off run: port registers 1.022 ns off the mean (slow), 0.383 ns (fast)
     - -0.440
     - -1.13
     - -0.127 (slow)
     - 75
     - 0
     -
     - ``r26_clock_balance_route.rst``
   * - r27
     - seq_site
     - release run from a clean clone of ``13f96f8``: SIGNOFF PASS, lock compared, every figure r19's
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r27_release.rst``
   * - r27
     - donghae_seq
     - release run: the top repeats (trees in name order) and its global route passes (EST-0104 traced to a buffer
       removed through odb); SIGNOFF FAIL on slack and clocks, electrical passes; port registers 0.793 ns off the
       mean; make handoff passed
     - -0.116
     - -0.116
     - -0.111 (slow)
     - 79
     - 0
     - 298,663
     - ``r27_release.rst``
   * - r28
     - seq_site
     - release 1.0, from a clean clone of ``359908a``: SIGNOFF PASS, lock compared, every figure r19's
     - +0.083
     - 0
     - +0.061
     - 0
     - 0
     - 590,270
     - ``r28_release.rst``
   * - r28
     - donghae_seq
     - release 1.0: the ECO re-taps gates only onto buffered nets and balances the port registers on the extraction;
       SIGNOFF FAIL on slack (one setup endpoint, one shift hold link) and clocks (0.606 ns, late side); make
       handoff passed
     - -0.110
     - -0.110
     - -0.010 (fast)
     - 79
     - 0
     - 299,156
     - ``r28_release.rst``
   * - r29
     - donghae_seq
     - release 1.1: the ECO balances the port registers against all the registers' mean, reads the extraction
       again after its edits, and repairs hold in shift and standby; SIGNOFF PASS at both levels
     - +0.280
     - 0.000
     - +0.064 (fast)
     - 79
     - 0
     - 299,113
     - ``r29_release.rst``
   * - r30
     - donghae_seq
     - release 1.1 repeated on a replaced machine, with the hand-off; both levels SIGNOFF PASS with r29's figures
     - +0.280
     - 0.000
     - +0.064 (fast)
     - 79
     - 0
     - 299,113
     - ``r30_release_repeat.rst``
   * - r30 D
     - seq_site
     - ECO trial on r30's route, not in the flow: a clock gate whose own enable misses takes buffers ahead of its
       clock pin; the kit's Liberty reads -0.004 ns (flow -0.056); sign-off's slack and clocks only
     - +0.091
     - 0.000
     - +0.063 (fast)
     -
     -
     -
     - ``r30_release_repeat.rst``
   * - r31 first
     - seq_site
     - new RTL on the 70 um spine, global route: congested at the spine's west end; the detailed router left 22
       faults over a macro corner; stopped in its ECO (setup -2.117 ns there)
     - -1.42
     - -54.80
     -
     - congested
     - 22
     -
     - ``r31_site_new_rtl.rst``
   * - r31
     - seq_site
     - new RTL on the 84 um spine, routed, before its ECO (flow's extraction, kit's Liberty); the ECO's reroute left
       26 shorts on one net sent through a macro; not signed off
     - -0.690
     - -7.13
     - +0.053 (fast)
     - 0
     - 0 (26 after the ECO)
     -
     - ``r31_site_new_rtl.rst``
   * - r32 first
     - seq_site
     - r31's route, ECO of commit ``f983b2a`` (kept nets across the macros): 0 faults after both rounds; sign-off
       failed only the port registers' clocks (0.981 ns, ``_36595_``)
     - see record
     -
     -
     - 0
     - 0
     -
     - ``r32_release.rst``
   * - r32
     - seq_site
     - r31's route, ECO of commit ``ee36f68``; sign-off, SIGNOFF PASS (29 passed)
     - +0.117
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 599,071
     - ``r32_release.rst``
   * - r33 trial
     - donghae_seq
     - r32's routed top, ECO of commit ``409c49e`` (test clock mux moved, mode hold from the ECO's views): 5 mode
       hold cells against 157, 0 faults; extracted after it (flow, kit's Liberty) against +0.127 in its own view
     - -0.911
     - -15.31
     - +0.010 (fast)
     -
     - 0
     -
     - ``r33_release.rst``
   * - r33
     - donghae_seq
     - r32's routed top, two ECO rounds of commit ``6dfcd1c``; sign-off SIGNOFF FAIL (29 passed, ``clocks``: port
       register ``_08695_`` 0.622 ns from the mean); flat timing -0.140 ns on the kit's Liberty
     - +0.047
     - 0
     - +0.024 (fast)
     - 95
     - 0
     - 316,772
     - ``r33_release.rst``
   * - r34
     - seq_site
     - RTL of commit ``c1ed16c`` from synthesis, two ECO rounds of commit ``3c2195a``; sign-off SIGNOFF PASS (29
       passed)
     - +0.071
     - 0
     - +0.070 (fast)
     -
     - 0
     - 600,441
     - ``r34_release.rst``
   * - r34
     - donghae_seq
     - global route on r34's site (commit ``3c2195a``); detailed route 0 faults and the first ECO round followed,
       and the run stopped in the second round when its machine was shut down
     - +0.05
     -
     - +0.10
     - 59
     -
     -
     - ``r34_release.rst``
   * - r35
     - seq_site
     - r34's sources (commit ``04e9110``) from an empty build; sign-off SIGNOFF PASS (29 passed), r34's figures
     - +0.071
     - 0
     - +0.070 (fast)
     -
     - 0
     - 600,441
     - ``r35_release.rst``
   * - r35
     - donghae_seq
     - r34's sources from an empty build, two ECO rounds; sign-off SIGNOFF PASS (30 passed, commit ``6723c92``);
       flat timing -0.092 ns on the kit's Liberty
     - +0.022
     - 0
     - +0.070 (fast)
     - 59
     - 0
     - 314,577
     - ``r35_release.rst``
   * - r36
     - seq_site
     - diodes at ports and SRAM pins (commit ``81da799``), two ECO rounds; sign-off SIGNOFF FAIL on slack alone;
       GDS antenna check passes (one net at 200.4)
     - -0.055
     - -0.137
     - -0.001 (fast)
     - 0
     - 0
     - 602,740
     - ``r36_diodes.rst``
   * - r36
     - donghae_seq
     - diodes at site and memory pins; the flow's report at the end of global route; stopped after the detailed
       route
     - -2.55
     - -15.80
     - +0.02 (fast)
     - 156
     -
     -
     - ``r36_diodes.rst``
   * - r37
     - seq_site
     - r36's site with the third ECO round (commit ``96bab9b``); sign-off SIGNOFF FAIL on electrical alone (two
       memory outputs over 64 fF); GDS antenna check passes
     - +0.081
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 602,920
     - ``r36_diodes.rst``
   * - r38
     - seq_site
     - the site with the electrical repair after the setup repair (commit ``2bdb7e2``), in ``make signoff`` at
       ``91029fd``; sign-off SIGNOFF PASS, 30 passed
     - +0.081
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 602,943
     - ``r38_release.rst``
