=====================================================================
r23: both levels rebuilt on a new machine, the south VSS stubs built
=====================================================================

The machine was replaced again, and with it every build result, so this run rebuilt both levels from the committed
files into an empty build folder, with the flow of commit ``a8bdfaa``: ``make LEVEL=seq_site abstract`` and
``make LEVEL=seq_site gds`` from synthesis, then ``make LEVEL=donghae_seq gds`` from synthesis on the new site
views. Since r22 the flow's only change is the width of the three south ``VSS`` stubs of the top's grid, 30 um
in place of 40 (commit ``e859f74``), for r22's ``Slt.c.TM1`` finding. No other change was tried in the run.

The site's chain repeats
========================

The site's stage logs repeat r19's line for line where they were compared: the ECO stage moved and delayed the same
clock gates (``_31509_`` to ``delaynet_14_clk_vec``; ``_31503_`` behind 5 buffers, ``_31449__copy1`` 3, ``_31449_``
2, ``_31447__copy1`` 2) with the same setup figures, and the antenna rounds found 13, 2 and 0 nets.
``signoff run signoff/seq_site.toml -j 8 --record`` beside the top's flow, 1,670 s:

.. code-block:: text

   SIGNOFF PASS seq_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.083371  hold_slack_ns=0.061433  cell_area_um2=5.9027e+05  power_mw=31.102

Every figure it wrote to ``runs/signoff.csv`` equals r19's, so the file's site rows did not change.

The top
=======

The tree stage and global route repeat r22's figures (site lead +0.028 ns slow and -0.192 ns fast, 523 and 117 hold
cells at the tree with shift hold left at -0.055 ns, overflow 75 at the first global route, 383 buffers in 267 nets,
213 hold cells, 104 long-wire hold cells buffered, -0.14 ns at the end of the stage), so the grid change did not
reach the placement or the global routes.

.. code-block:: text

                                          r22                    r23
   detailed route                         0 after 14 iterations  0 after 14 iterations
   antenna rounds                         48, 7, 1               50, 6, 0
   ECO before: func setup, slow           -0.705 ns              -0.749 ns (TNS -9.56 ns)
   ECO before: shift hold, fast           -0.199 ns              -0.203 ns
   ECO clock gates                                               1 re-tapped, 2 delayed (1 and 2 buffers)
   ECO setup repair, on its estimate      +0.067 ns              +0.096 ns (6 resized, 1 inserted)
   ECO hold cells, func / other modes     64 / 29                64 / 30
   ECO nets rerouted, antenna rounds      118; 13, 2, 0          122; 13, 0
   ECO after: func setup, slow            -0.309 ns              -0.219 ns (TNS -0.50 ns)
   ECO after: shift hold, fast            -0.032 ns              +0.023 ns
   ECO after: slew / capacitance pins     5 / 1                  5 / 1

Sign-off
========

``signoff run signoff/donghae_seq.toml -j 12 --record``, 2,198 s (the DRC deck 2,194 s of it, the other checks
alongside):

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 26 passed; failed: drc; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, faults, record

                                          r22                    r23
   DRC                                    3 of Slt.c.TM1         clean (the deck, gds/wires and gds/cells pass)
   setup, func / standby, slow            -0.287 / -0.033 ns     -0.194 / -0.139 ns
   hold, worst                            +0.041 ns              +0.069 ns
   IR: VDD / VDD_SITE / VSS               0.352 / 0.132 / 0.457% 0.353 / 0.132 / 0.468%  (limit 0.6%)
   electrical                             1 capacitance pin and 5 slew pins, one net (the same net)
   port registers off the mean, slow      1.372 ns               1.360 ns (19 of 415 over 0.5 ns)
   cell area                              296,230 um2            296,243 um2

- DRC: the deck finds nothing. The check failed only on its pending row, which named r22's three stubs; the row is
  removed.
- Slack: func misses at ``_10204_/D`` from ``u_site3/busy`` (-0.194 ns, 2 endpoints, 0.333 ns in all), r22's
  path; standby at ``_10082_/D`` from ``_10416_`` (-0.139 ns), the queue's path below.
- Electrical: the same net as r22, ``u_arbiter/write_line[4]``, routed on the same detour by the first detailed
  route: 517 fF against 300 at ``_09103_/Q`` at the slow corner, five slew pins at 3.496 ns against 2.507.
- Clocks: the port registers' spread is r22's, 1.360 ns at the slow corner, 0.865 typical, 0.587 fast and 1.367 ns
  in shift against 1.2.
- LVS, antenna, routing, grid, equivalence, crossings, levels, IR and the function checks pass.

What the ECO's estimate missed
==============================

The ECO repairs on extracted parasitics for every net that it does not change, and on a placement estimate, with
its wire capacitance scaled by 1.17, for the nets that it changes. On ``_10416_`` to ``_10082_`` (standby's worst
path, and the flow's worst after the ECO) the timing was read twice on the ECO's final database, once with every
net on that estimate and once on the extraction after the reroute (a scratch script, not kept in the project):

.. code-block:: text

   driver                 estimate            extraction
                          cap pF  delay ns    cap pF  delay ns
   place7656 (buf_2)      0.190   0.563       0.246   0.601     inserted or moved by the ECO
   _08091_ (nand4_1)      0.029   0.647       0.040   0.815
   _08474_ (nand2_2)      0.055   0.311       0.225   0.884     same wire before the ECO (0.22 pF)
   place7586 (buf_8)      0.144   0.299       0.187   0.585

``_08474_``'s net is a wire of about 0.17 pF from a two-input NAND of size 2 to an ``sg13g2_buf_8``, unchanged by the
ECO, so the repair session saw its extracted 0.884 ns; the path's new and moved buffers came out 30 to 40% heavier
than the estimate. The repair met the path on its estimate with 0.096 ns, which the reroute took back. The ECO's
slow-stage step, which buffers the slowest stage of a missing path, acts only on paths that still miss after
``repair_timing``, so it did not reach ``_08474_``. Neither was changed in this run.

Own checks
==========

On the r23 netlists with the sign-off runs' parasitics: ``upf-check`` and ``utilisation`` pass, ``scan-sim``
(40 chains) and ``standby-sim`` pass. ``clock-report``:

.. code-block:: text

   level        corner clock    registers  earliest    latest      skew  off_mean      slew
   seq_site     slow  clk_vec       1423     2.453     3.072     0.619     0.503     0.177
   seq_site     fast  clk_vec       1423     1.129     1.372     0.243     0.177     0.074
   donghae_seq  slow  clk_vec        412     2.620     4.221     1.602     1.324     0.240
   donghae_seq  slow  clk_reg         79     0.608     1.546     0.938     0.654     0.127
   donghae_seq  fast  clk_vec        412     1.234     1.922     0.688     0.558     0.144
   donghae_seq  fast  clk_reg         79     0.252     0.674     0.422     0.277     0.040

The site's own report reads 0.503 ns off the mean over all 1,423 registers; sign-off's port-register figure for the
site is 0.467 ns (limit 0.5), over its port registers only.

``flat-timing`` fails (kit's Liberty, sign-off's parasitics):

.. code-block:: text

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -0.247     0.098    -0.247     0.272     -0.978      0.000
   standby  slow     -0.219     0.108      none      none     -0.283      0.000
   shift    slow     21.578     0.098    25.193     0.274      0.000      0.000
   func     fast      2.999     0.021     3.220     0.021      0.000      0.000
   standby  fast      3.044     0.061      none      none      0.000      0.000
   shift    fast     22.918    -0.010    27.884     0.018      0.000     -0.016

``idle-ratio`` passes at 7.42% (standard cells 9.05 mW idle against 122.0 mW under full load; r22 7.41%), and
``ir-maps`` redrew the top's pictures from r23's sign-off run.

``make handoff HANDOFF_TOP_RUN=r23 HANDOFF_SITE_RUN=r23`` on r23's final databases, 182 s: HANDOFF PASS, 48 files
in the manifest, each damaged copy failed its check, and the rail summary passes:

.. code-block:: text

   PASS  VDD        5.75 mV, 0.48% of 1.2 V at 1.25 x full-load power, limit 2.0%
   PASS  VDD_SITE  10.90 mV, 0.91% of 1.2 V at 1.25 x full-load power, limit 2.0%
   PASS  VSS       16.17 mV, 1.35% of 1.2 V at 1.25 x full-load power, limit 2.0%

Wall times
==========

From an empty build folder on this machine, with the thread counts pinned in the Makefile (four for the stages,
eight for the site's router, 14 for the top's), each stage's time from its ``logs/times.txt``:

.. code-block:: text

   seq_site     1_synth 28 s   2_floorplan 2 s   3_scan 1 s   4_pdn 11 s   5_gplace 89 s   6_dplace 16 s
                7_cts 219 s   8_groute 286 s   9_route 4,430 s   9_eco 1,120 s   10_final 36 s
                7_abstract_slow 18 s   7_abstract_typ 16 s   7_abstract_fast 16 s   gds 11 s
                synthesis to views 6,288 s (1 h 45 min); sign-off 1,670 s beside the top's flow
   donghae_seq  1_synth 10 s (beside the site's flow)   2_floorplan 1 s   3_scan 1 s   4_pdn 28 s   5_gplace 62 s
                6_dplace 7 s   7_cts 99 s   8_groute 1,577 s   9_route 1,823 s (14 threads)   9_eco 648 s
                10_final 23 s   gds 10 s; floorplan to GDS 4,279 s (1 h 11 min); sign-off 2,198 s on 12 jobs

On these stage times, site, then top, then the top's sign-off take 3 h 32 min, and the own checks about 15 minutes
more (flat timing 447 s, idle ratio 919 s, the rest under four minutes each). The stages were run one make target at a time, not by ``make signoff`` end to end, so
the waits between them are not counted. The same stages took 2 h 26 min (site) and 2 h 17 min (top) in r19 and r22
on the machine before this one.

Not done or not checked
=======================

- ``make signoff`` was not run end to end; the wall times above are the stages' own.
- The ECO's wire model and its slow-stage step were not changed, and no second top was built.
- Which of the ECO's nets cost the func path ``u_site3/busy`` to ``_10204_`` its slack was not traced.
