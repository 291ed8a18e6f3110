=============================================================
r25: release run, with the port registers' clock balance
=============================================================

The release run of the project: a clean clone of commit ``54f3d63`` beside the project's lock, an empty build folder,
and ``make ci``, ``make signoff`` and ``make handoff HANDOFF_TOP_RUN=r25 HANDOFF_SITE_RUN=r25`` as the README gives
them. Since r24 the flow has two changes, both at the top.

The changes
===========

Port registers' clock balance (``flow/donghae_seq_hooks.tcl``, after the tree)
-------------------------------------------------------------------------------

Sign-off's ``clocks`` check holds every register on a port path within 0.5 ns of those registers' mean clock
arrival (1.2 ns in shift). The top's registers on no clock gate take ``clk_vec`` about 1.4 ns before those behind
the root and pipeline gates (1.403 ns off the mean at sign-off in r24). Once the tree and the site lead stand, each
group of port registers that is more than 0.3 ns before the mean at the slow corner, grouped by the net that clocks
them, gets a chain of ``sg13g2_buf_8`` ahead of its clock pins at the group's centre, one buffer for each buffer
delay of the gap, in rounds with placement between them until no group is that early. The port registers are found
as sign-off's are: flops whose D an input port reaches, or whose Q reaches an output port, in the functional mode.
Only they move; the trial of r21 that delayed whole leaves of the free branch moved internal registers too and
tripled the tree stage's hold cells.

This is the fourth attempt at the item, after r21's leaves to the mean and r22's clock groups. It was judged at the
tree stage and at global route in a scratch clone on r24's placement before it went into the flow:

.. code-block:: text

   tree stage, placement estimate                  r24 (no balance)     with the balance
   port registers, slow: earliest / latest         2.369 / 4.350 ns     3.732 / 4.350 ns
                         off the mean              1.606 ns (21 over)   0.336 ns (0 over)
   port registers, fast: off the mean              0.857 ns (4 over)    0.300 ns
   port registers in shift, slow / fast            1.586 / 0.840 ns     0.808 / 0.395 ns
   buffers added                                   -                    108 in three rounds (15 groups)
   hold cells at the tree, func / shift            523 / 117            529 / 115
   worst setup / hold at the tree                  +0.24 / +0.10 ns     +0.24 / +0.10 ns
   first global route, overflow                    84                   75

Extracted-limit buffers ahead of ``repair_design`` (``flow/eco.tcl``, ``flow/donghae_seq_eco.tcl``)
---------------------------------------------------------------------------------------------------

In r24 the step ran after ``repair_design``, which had estimated the nets again, and saw none of the extraction's
16 slew and 3 capacitance pins. It now runs ahead of it (``runs/r24_eco_limits.rst``).

The run
=======

``make ci`` passed (7 steps, 401 s). In ``make signoff`` the site repeated r24: its ECO moved and delayed the same
clock gates with the same figures, and ``signoff run signoff/seq_site.toml -j 8 --record`` gave SIGNOFF PASS, 29
checks passed (``lock`` among them), setup +0.083371 ns and hold +0.061433 ns, r19's figures again. Its views are
byte for byte r24's.

The top stopped in its global-route stage, 807 s in, at the setup repair after the first global route:

.. code-block:: text

   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 31 out of 31 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 164 EST-0104

Every step after it that reads the top failed for want of its database (``make signoff``: 2 passed, 10 failed;
``make handoff``: 19 steps failed). The tree stage had given the port registers the figures of the scratch clone
above (0.336 ns off the mean, 108 buffers), but the stages did not repeat: the scratch clone's global route of the
same netlist, site views and flow files inserted 390 buffers in 273 nets in its electrical repair and went on to
the end of the stage, where r25's inserted 370 in 260 and stopped. The top's global-route stage has not repeated
between runs before either: r23, r24 and r25 began it with 75, 84 and 75 overflowed tracks on the same flow, and
the tree stage's databases of the scratch clone and r25 differ. The cause of EST-0104 was not traced.

A process of an earlier start of this run, stopped after its ``make ci`` because its clone could not compare the
lock, was not wholly ended: it took the site from detailed routing to GDS in the same build folder until 21:03,
while this run's site was routing. Its seven lines stand in ``build/seq_site/logs/times.txt`` between this run's
(``9_route 2292 s`` to ``gds 4 s``). This run's stages read only files that they had written themselves (by the
files' times), wrote the site's final files again after it, and gave the site's ECO and sign-off figures of r24.

Wall times: ``make ci`` 401 s; ``make signoff`` 4,242 s (site flow 3,123 s, its sign-off 905 s beside the top's
flow, top flow 807 s to the stop); ``make handoff`` 29 s.

The release was not made: no run of the top came out of this one. Run r26 took the scratch clone's global route
through detailed routing and the ECO (``runs/r26_clock_balance_route.rst``).
