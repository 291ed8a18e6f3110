=======================================================
r28: release run of commit 359908a (release 1.0)
=======================================================

The release run of the project: a clean clone of commit ``359908a`` beside the project's lock, an empty build folder,
and ``make ci``, ``make signoff`` and ``make handoff HANDOFF_TOP_RUN=r28 HANDOFF_SITE_RUN=r28`` as the README gives
them. It started while r27 (commit ``13f96f8``) was in its top's global route, once a scratch trial had shown two
of r27's top misses and their causes; the two runs shared the machine until r27 ended at 02:14.

The changes since r27
=====================

Both are in the top's ECO, judged in scratch clones on r25's site views (byte for byte r27's and r28's) from the
trial's routed database of commit ``13f96f8``, which was r27's to the picosecond (``runs/r27_release.rst``).

Re-tap onto buffered nets only (``eco_retap_buffered_only``)
------------------------------------------------------------

r27's ECO re-tapped clock gate ``_08504__copy2`` onto the output net of pipeline gate copy
``u_gate_pipe/u_gate/u_cell_copy1``, an ``sg13g2_slgcp_1``, which then drove 0.106 pF at 0.667 ns of slew; every
register below it came late, and hold missed at ``_08511_/GATE`` (-0.111 ns at sign-off). At the top a gate is now
re-tapped only onto a net that a buffer drives. With only this change the ECO re-tapped ``_08507__copy1`` alone and
ended at func hold +0.171 ns (slow) and +0.042 ns (fast) on the flow's extraction, against -0.170 and -0.070.

Port registers balanced again on the extraction (``eco_clock_balance``)
-----------------------------------------------------------------------

The tree stage balances the port registers on the placement estimate, which prices a long clock wire at the layers'
mean RC: 0.336 ns off the mean there, 1.047 ns on the extraction (r27's clock report), where ``_10418_`` and
``_10007_`` get the clock over about 1,850 and 1,450 um of wire at 0.431 and 0.275 ns against the estimate's 0.876
and 0.589 ns. After the clock gates' moves, the ECO now puts a chain of ``sg13g2_buf_8`` ahead of each group of port
registers more than 0.3 ns before the mean on the extracted wires, as the tree stage does on its estimate. In the
trial with both changes:

.. code-block:: text

   port registers, slow, before / after the ECO's balance   0.914 / 0.297 ns (19 buffers, 2 rounds)
   port registers, slow, after the reroute (flow SPEF)      0.406 ns
   func setup / hold, slow                                  -0.132 / +0.228 ns (flow's extraction)
   func hold, fast                                          +0.034 ns
   shift hold, fast                                         -0.053 ns (_08670_/SCD, not a miss before the ECO)
   standby setup, slow                                      -0.003 ns

The setup miss is r27's, from ``u_site3/busy`` to ``_10204_/D``, whose cause (the clamp 1,968 um from its pin) this
run does not touch.

The run
=======

``make ci`` passed (380 s). The site repeated r19's figures: ``signoff run signoff/seq_site.toml`` gave SIGNOFF
PASS, 29 passed with the lock compared, setup +0.083371 ns, hold +0.061433 ns.

The top went from synthesis to GDS without error, on the route of r27 (79 overflowed tracks at the first global
route, antenna rounds 42, 3 and 0 nets, 0 violations). Its ECO repeated the trial above line for line: one gate
re-tapped, one delayed, 19 balance buffers (port registers 0.914 to 0.297 ns on the flow's extraction, slow), 6
extracted-limit buffers, antenna rounds 9, 1 and 0 nets after its reroute, and the flow's figures of the trial
(func setup -0.132 ns, hold +0.228 ns slow and +0.034 ns fast; shift hold -0.053 ns fast; standby setup -0.003 ns).

``signoff run signoff/donghae_seq.toml -j 12 --record``: SIGNOFF FAIL, 28 passed, failed ``slack`` and ``clocks``.

.. code-block:: text

   fail setup/func/slow: -0.10975 ns, u_site3/busy to _10204_/D; 1 of 6415 endpoints miss
   fail hold/shift/fast: -0.010078 ns, _10148_/Q to _08670_/SCD; 1 of 6408 endpoints miss
   fail port_skew/func/slow/clk_vec: 0.60642 ns (at most 0.5), _09560_/CLK at 4.584, mean 3.977; 7 of 415 over
   fail port_skew/standby/slow/clk_vec: 0.60642 ns, the same register; 7 of 407 over

The slack check's other 55 items passed, among them every hold item of func and standby (r27 missed hold in all
three modes at every corner, -0.111 ns at the slow corner). Electrical, DRC, LVS, antenna, routing, grid, IR,
equivalence, crossings, levels and the function checks passed.

Against r27:

.. code-block:: text

                                         r27 (13f96f8)              r28 (359908a)
   setup, func, slow                     -0.116 ns (1 endpoint)     -0.110 ns (1 endpoint)
   hold, worst                           -0.111 ns (11 endpoints,   -0.010 ns (1 scan link,
                                          every mode)                shift, fast)
   port registers from the mean, slow    0.793 ns (early side)      0.606 ns (late side)
   clock report, flow's SPEF, slow/fast  1.047 / 0.386 ns           0.406 / 0.196 ns

The clocks item moved from the early side to the late one. The ECO's balance counts from the mean of the flow's
arrivals, 4.133 ns after its balance and 4.249 ns on the rerouted extraction, while sign-off's mean is 3.977 ns:
sign-off counts 415 registers where the flow finds 412, and reads the arrivals on its own extraction. Against
sign-off's mean, ``_09560_`` (4.584 ns) is 0.606 ns late; against the flow's, 0.335 ns. Which three registers the
flow leaves out was not traced.

The setup miss is r27's (the clamp of ``u_site3/busy`` 1,968 um from the site pin). The shift hold miss at
``_08670_/SCD`` did not miss the ECO's 0.05 ns margin before the ECO; the ECO reads the other modes' misses before
its edits and its reroute, and times them again only in its report.

Own checks: the 40-chain shift simulation and the four-state standby simulation pass; idle ratio 8.00%; the UPF check,
utilisation (site 52.70%, top 46.52%) and IR (site VDD 0.411%, VSS 0.382%; top VDD 0.362%, ``VDD_SITE`` 0.132%, VSS 0.482%) pass. Flat timing fails on the kit's Liberty: func setup -0.167 ns and
standby setup -0.003 ns at the slow corner, shift hold -0.053 ns at the fast corner; the func setup miss is at a partition
port (``u_site3/busy``), and the ports' hold meets (+0.032 ns at the worst). ``make handoff HANDOFF_TOP_RUN=r28 HANDOFF_SITE_RUN=r28``: HANDOFF PASS (48 files in the manifest); the rails at 1.25 times full-load power: VDD 0.49%, ``VDD_SITE`` 0.91%,
VSS 1.35%.

Wall times: ``make ci`` 380 s; ``make signoff`` 9,949 s (site flow 3,015 s; top flow 4,105 s with the site's
sign-off beside it, slowed by r27's top and a scratch trial sharing the cores until 02:14; top sign-off 1,449 s;
own checks 1,381 s, idle ratio 694 s and flat timing 382 s of it); ``make handoff`` 142 s.

Not in this run
===============

Fixing each north clamp in the bus channel above its site pin (three rows clear of the root gates' row, fixed for
global placement and freed for legalisation) was tried from the floorplan in a scratch clone of ``359908a`` on r27's
site views. Its first global route overflowed 33 tracks (79 without), but the end of global route read -1.95 ns of
setup (TNS -13.45 ns, worst path ``_08902_`` to ``_10082_`` through weak drivers at up to 2.24 ns of slew) against
-0.97 ns, and its first detailed route ended at 8 violations after more than an hour at 6 threads (r28's: 0 in
1,161 s at 14), with 70 nets over the antenna ratio in its first round. It did not reach the ECO before the session
ended, and the change is not in the flow. That trial also met EST-0104 in the placement stage's setup repair: the
site clock lead's odb edits had left two clock nets stale after the estimate, which only shows when the repair has
an endpoint to work on (r27 and r28 had none there). The stage now estimates the parasitics again after its hook
(``flow/detail_place.tcl``, after this run).
