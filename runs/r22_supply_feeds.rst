======================================================================
r22: the sites' supply feeds, broadcast register buffers, clock groups
======================================================================

Run r21 left three sign-off checks open at the top: ``ir`` (VDD_SITE 0.909% and VSS 0.756% at the sites' centres,
against 0.6%), ``electrical`` (the launch register of ``bus_data[84]`` driving the broadcast net itself, 754.8 fF
against 600) and ``clocks`` (port registers up to 1.397 ns from their mean arrival, against 0.5). This run changed
the top's grid and its placement hook for the first two and took the top from the grid stage to GDS and sign-off
on the r19 site (commit ``9ff34f9``). A third attempt at the port registers' clock skew was built and run to
the end of global route in a second checkout alongside; it was not routed further (below, Trial).

Supply feeds
============

Cause
-----

In r21's sign-off ``ir`` run the drop on ``VDD_SITE`` was almost the same at all four sites (average 9.81 mV,
worst 10.91 mV), so it arose before the current reached a site. The branch currents that the check writes
(``ir/VDD_SITE.current.csv``), with the layers' sheet resistances that it uses, put 70% of the resistive loss in
the six tap stubs and 30% in the bus; the sites' own straps above the bus carried almost none. Each tap, a 10 um
TopMetal1 stub from the die edge, ends 1.7 um below the site's edge, so it overlapped the 15 um ``VDD_SITE`` bus
strap by only 3.8 um and joined it through one row of five TopVia2 cuts (``via6_7_10000_3800_1_5``), each tap
carrying up to 18.8 mA. On ``VSS`` the loss lay in the three south channel straps (40%, 10 um of TopMetal1 from the
bus to the pin), the channels' long straps to the north grid (39%) and the bus (18%).

Change (``flow/pdn_donghae_seq.tcl``)
-------------------------------------

- The bus pair is 29 um of each net (15 um before), with 5 um between them: ``VDD_SITE`` now reaches 14 um further
  south, over the south strip's cells, and overlaps each tap by 17.8 um; ``VSS`` reaches 14 um further north over
  the sites, which have no TopMetal2. A ``VSS`` strap of its own beside the pair was dropped by pdngen without a
  message (four variants tried on the grid stage alone), so the pair stays one stripe.
- The six ``VDD_SITE`` taps are 30 um wide (10 um before).
- A 15 um ``VSS`` strap on TopMetal2 over the sites' north ends, 16 um inside them, joins the sites' ``VSS`` straps
  there to the channels' ``VSS`` straps and so to the north grid and its three pins.
- Each south ``VSS`` pin is a 40 um stub in the south strip beside its channel strap (the pin was the 10 um strap).
- pdngen's own ``VDD`` and ``VSS`` straps in the south strip narrow from 5 um to 2.5 um in the room left below the
  wider bus.

Before committing the change, OpenROAD's ``analyze_power_grid`` was run by hand on the grid stage's database, with
the per-layer resistances, instance powers and pin sources of r21's sign-off ``ir`` run (the sources taken from the
layout's own pins). It is an estimate for choosing the change, not a check: the sign-off run on the final layout
below decides.

.. code-block:: text

                            r21 grid stage    r22 grid stage
   VDD_SITE, worst drop     10.9 mV           1.58 mV
   VSS, worst drop           8.91 mV          4.44 mV (sites' cells not yet placed)

Broadcast registers
===================

``broadcast_registers_buffered`` (``flow/donghae_seq_hooks.tcl``, after placement's repair): any register or gate
that drives input pins of two or more sites gets an ``sg13g2_buf_8`` beside it, which takes over the site pins;
its other loads stay on it. ``broadcast_drivers_up`` then takes buffers that drive sites up to ``sg13g2_buf_8`` as
before. At placement 170 nets had such a driver, and 125 buffers were taken up.

Tree stage and global route
===========================

.. code-block:: text

                                          r21                    r22
   site lead, slow                        +0.048 ns, 0 buffers   +0.028 ns, 0 buffers
   site lead, fast                        -0.181 ns              -0.192 ns
   hold cells at the tree, func / shift   502 / 129              523 / 117
   shift hold left at the tree            -0.309 ns              -0.055 ns (_10095_/D)
   func after the modes                   +0.223 / +0.10 ns      +0.23 / +0.10 ns
   first global route, overflow           74                     75
   before repair: WNS / TNS               -0.89 / -11.27 ns      -1.06 / -8.28 ns
   repair_design buffers                  625 in 377 nets        383 in 267 nets
   hold cells at global route, func       194                    213
   shift hold left                        -0.136 ns              -0.179 ns (_10156_/SCD)
   long-wire hold cells buffered          111                    104
   end of stage: WNS / hold               0.00 / +0.07 ns        -0.14 / +0.07 ns (one endpoint)
   overflow after the last route          153                    161
   stage time                             2,598 s                2,519 s

Detailed route
==============

The router reached 0 violations after 14 iterations (15,005 at the first); the antenna rounds found 48, 7 and 1
nets, each followed by routing again to 0 violations, and the last check found none. Stage time 3,494 s on 14
threads (r21: 5,159 s, 16 iterations, antenna rounds 43, 9 and 1).

ECO stage
=========

.. code-block:: text

                                          r21                    r22
   before: func setup, slow               -0.848 ns              -0.705 ns (TNS -8.77 ns)
   before: shift hold, fast                                      -0.199 ns
   setup repair                                                  -0.706 to +0.067 ns, 6 cells resized
   hold cells, func / other modes                                64 / 29
   nets rerouted                          86                     118
   antenna rounds                         4, 0                   13, 2, 0
   after: func setup, slow                +0.059 ns              -0.309 ns (TNS -0.54 ns)
   after: standby setup, slow                                    -0.109 ns
   after: shift hold, fast                                       -0.032 ns
   after: slew / capacitance pins         0 / 1                  5 / 1 (one net, below)
   stage time                             3,588 s                1,885 s

The setup repair met its margin, and the hold cells and rerouting that followed took it back to -0.309 ns at
``u_site3/busy`` into ``_10204_``, the enable register of site 3's root gate on the root gates' early branch (r21's
worst path too, then +0.109 ns at sign-off). The slew and capacitance pins are all on one net,
``u_arbiter/write_line[4]``: its driver ``_09103_`` and its four loads lie within 250 um, and the router took it
on a detour to x = 1,921 um and back (0.53 pF against 0.30, 3.3 ns of slew against 2.51 at the slow corner).

Sign-off
========

``signoff run signoff/donghae_seq.toml -j 12 --record`` on r22's layout (the flow of commit ``9ff34f9``; the
final stage's ``10_final.commit`` reads ``9ff34f9-dirty`` because the plan and integration notes were being edited
in the checkout, no flow file), 50 minutes, the DRC deck 2,940 s:

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 25 passed; failed: ir, drc, slack; open: clocks, electrical;
   not applicable: frozen, rebuilt, faults, record

                                          r21                    r22
   setup, func / standby, slow            +0.109 / +0.248 ns     -0.287 / -0.033 ns
   hold, worst                            +0.064 ns (fast)       +0.041 ns (shift, fast)
   IR: VDD / VDD_SITE / VSS               0.406 / 0.909 / 0.756% 0.352 / 0.132 / 0.457%  (limit 0.6%)
   electrical                             1 capacitance pin      1 capacitance pin and 5 slew pins, one net
   port registers off the mean, slow      1.397 ns               1.372 ns (19 of 415 over 0.5 ns)
   DRC                                    passes                 3 of Slt.c.TM1
   LVS, antenna, routing, grid, equiv     pass                   pass
   cell area                              302,397 um2            296,230 um2

- IR passes on every rail; the check failed only because nothing failed any more under its pending row.
- DRC: ``Slt.c.TM1``, 'Max. TopMetal1 width without requiring a slit = 30.00', at (1046.84, 21.99),
  (2036.60, 21.99) and (3026.36, 21.99): the three 40 um south VSS stubs. The ``VDD_SITE`` taps, 30 um, pass. The
  flow's stubs are 30 um since commit ``e859f74``; that grid has not been built.
- Electrical: the capacitance pin is ``_09103_/Q`` on ``u_arbiter/write_line[4]`` (525 fF against 300 at the slow
  corner), the net that the router took on a detour; the launch register of ``bus_data[84]``, r21's pin, now drives
  one ``sg13g2_buf_8``.
- Slack: the two func endpoints are ``_10204_/D`` (from ``u_site3/busy``, -0.287 ns) and one more; standby misses
  at ``_10082_/D`` by 0.033 ns.

Own checks on r22's final netlists with its sign-off parasitics (``make`` targets in r22's checkout): upf-check,
utilisation (top 46.43%), scan-sim (40 chains), standby-sim and clock-report (top clk_vec port registers 2.623 to
4.273 ns at the slow corner, 1.357 ns off the mean) pass, and the idle ratio is 7.41%. Flat timing fails:

.. code-block:: text

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -0.341     0.098    -0.341     0.272     -1.018      0.000
   standby  slow     -0.109     0.141      none      none     -0.230      0.000
   shift    slow     21.841     0.098    25.185     0.281      0.000      0.000
   func     fast      2.994     0.017     3.223     0.017      0.000      0.000
   standby  fast      3.036     0.055      none      none      0.000      0.000
   shift    fast     22.961    -0.057    27.884     0.018      0.000     -0.212

``make handoff HANDOFF_TOP_RUN=r22 HANDOFF_SITE_RUN=r19`` on r22's final databases: HANDOFF PASS, 48 files in the
manifest, every step passed, the rail summary among them (r21 failed it on ``VDD_SITE``):

.. code-block:: text

   PASS  VDD        5.75 mV, 0.48% of 1.2 V at 1.25 x full-load power, limit 2.0%: top VDD worst 4.227 mV x1.09
   PASS  VDD_SITE  10.90 mV, 0.91% of 1.2 V at 1.25 x full-load power, limit 2.0%: top VDD_SITE at u_site1
                   1.581 mV x1.32 + site VDD 4.937 mV x1.34
   PASS  VSS       15.85 mV, 1.32% of 1.2 V at 1.25 x full-load power, limit 2.0%: top VSS at u_site0 4.897 mV
                   x1.32 + site VSS 4.578 mV x1.35

The provenance names the top's commit as the final stage recorded it, ``9ff34f9-dirty``.

Second ECO round (not finished)
===============================

Since the ECO's setup repair had reached +0.067 ns before its hold cells and rerouting took it back, a second round
of the same ECO stage on the first round's database was set up for the top (a Makefile stage in a folder of its own,
so that the site's stamps stay unchanged) and run in a scratch checkout. It began at -0.309 ns (the first round's
end, reproduced), repaired setup to +0.050 ns, inserted 43 hold cells and 27 mode delay cells and rerouted 75 nets;
its detailed route then went from 986 violations to 96 and stood in its 8th guides-tiles iteration, at 50% and 96
violations, for more than 25 minutes on one thread. It was stopped, since sign-off of its result could no longer
finish in the time left; the stage is not in the project.


Trial: clock groups (third attempt at the port registers' skew)
===============================================================

In a scratch checkout (the supply and broadcast changes above plus the steps below, not committed to the project), the
top's registers on no clock gate (60) moved before the tree behind buffers of their own on ``clk_vec``, beside
``site_lead_0``: ``free_lead_0`` for the 52 north of the sites' middle and ``south_lead_0`` for the eight in the
south strip. After the tree, each group of port registers (those that an input reaches or that reach an output, in
the functional mode) that takes the clock through one clock gate or one of those buffers got a chain of
``sg13g2_buf_16`` until its mean arrival at the slow corner met the mean of all port registers, in up to four rounds
with placement in between; the site lead was balanced in rounds before and after. Three versions ran at the tree
stage, each on the same placement:

- Free registers behind one buffer on ``top_clk_vec``, beside the gates: the tree of ``top_clk_vec``, now with 14
  sinks, brought the gated registers 0.95 ns earlier (2.873 ns at the slow corner), and the free ones came out
  0.674 ns after them, which a chain cannot take back.
- Groups chained ahead of their gate's clock pin: the pipeline gate's copies also clock the queue gates, so every
  chain ahead of them moved the 128-register groups too, and the mean chased itself from 4.130 to 6.390 ns in six
  rounds, 1.9 ns after the sites. A gate that clocks other gates now takes its chains ahead of its own registers'
  leaves.
- That version, with ``south_lead_0`` beside ``site_lead_0`` (at its registers' centre in the south strip it drew
  ``clk_vec``'s own tree down a channel and put one site's pin 0.5 ns late):

.. code-block:: text

   estimate with placement parasitics (scripts/clock_report.tcl, read_spef replaced by the placement estimate)
                                          r21's tree             trial
   port registers, slow: earliest/latest  2.362 / 4.316 ns       3.917 / 4.569 ns
                         off the mean     1.564 ns               0.459 ns
   port registers, fast: off the mean     0.837 ns               0.394 ns
   site lead, slow / fast                 +0.048 / -0.181 ns     -0.087 / -0.142 ns
   group chain buffers                    -                      123 in four rounds, not converged
   site lead chain                        0 buffers              11 buffers
   hold cells at the tree, func / shift   502 / 129              271 / 189
   shift hold left at the tree            -0.309 ns              -1.27 ns (_10156_/SCD, slow)
   first global route, overflow           74                     12
   end of global route: WNS / hold        0.00 / +0.07 ns        -0.05 / +0.04 ns
   shift hold left at global route        -0.136 ns              -1.35 ns
   overflow after the last route          153                    155

The shift hold misses are on ``scan_in`` and ``reg_addr`` paths into the register port's registers, which take
``clk_vec`` through the test clock mux in shift mode: the tree stage joins the mux's test input to the ``clk_vec``
tree net whose arrival best matches, before the level's hook runs (``flow/clock_tree.tcl``), and it chose a net of
``free_lead_0``'s branch (``clknet_3_5_0_free_lead_clk_vec``, 1.932 ns), behind which the group balance then added
22 buffers. Those registers' clock then reached 5.56 ns (late, slow) against the port budget's 3.81 ns, and hold
repair had no setup room in shift to add 1.3 ns. The group balance also adds one buffer at a time to groups within
half a buffer of a mean that each such buffer raises, so it crept by 0.05 to 0.09 ns a round and did not converge.

That version was stopped at the end of global route, since only one top could be routed and signed off in the time left
and r22's checkout carried the changes whose outcome was known. A fourth version then
ran to the end of global route on two cores beside r22's routing: the hook joins the test clock mux again once the
chains stand, by the tree stage's own rule, and a group gets a chain only when it is a whole buffer (0.1 ns) early.

.. code-block:: text

                                          third version          fourth version
   test clock mux's test input            free_lead_0's branch   clknet_1_0_0_top_clk_vec, 2.743 ns (target 2.979)
   port registers, slow: off the mean     0.459 ns               0.536 ns (3.916 to 4.569 ns, mean 4.033)
   port registers, fast: off the mean     0.394 ns               0.392 ns
   site lead, slow / fast                 -0.087 / -0.142 ns     -0.073 / -0.136 ns
   hold cells at the tree, func / shift   271 / 189              344 / 25
   shift hold left at the tree            -1.27 ns               -0.09 ns
   first global route, overflow           12                     4
   shift hold left at global route        -1.35 ns               -0.149 ns (_10156_/SCD)
   end of global route: WNS / hold        -0.05 / +0.04 ns       0.00 / +0.09 ns
   overflow after the last route          155                    41
   stage time, global route               -                      2,088 s (on two cores)

The slow corner's late end is one register, ``_10183_`` (``site_start[2]``), 0.536 ns after the mean on the estimate:
in ``free_lead_0``'s tree it hangs on a leaf buffer that the hook added beside it (``clock_leaf_32``) behind a
long-wire buffer of the tree (``wire9232``) that also drives a leaf 1.3 mm away; the other five port registers of
that branch lie within 0.05 ns of each other, 3.89 to 3.94 ns. The next step there is the branch's tree itself
(clusters that span the bus channel). This version was not routed: routing, the ECO and sign-off of the top take
about three hours, more than was left. Its flow is not in the project; what landed is r22's.

Wall times
==========

.. code-block:: text

   donghae_seq  2_floorplan 1 s   3_scan 1 s   4_pdn 37 s   5_gplace 109 s   6_dplace 9 s   7_cts 138 s
                8_groute 2,519 s   9_route 3,494 s (14 threads)   9_eco 1,885 s   10_final 40 s   gds 16 s
                floorplan to GDS 2 h 17 min; sign-off 50 minutes on 12 jobs (DRC 2,940 s)
