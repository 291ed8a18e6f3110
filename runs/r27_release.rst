=====================================================
r27: release run of commit 13f96f8 (the top repeats)
=====================================================

The release steps from a clean clone of commit ``13f96f8`` beside the project's lock, in an empty build folder:
``make ci``, ``make signoff`` and ``make handoff HANDOFF_TOP_RUN=r27 HANDOFF_SITE_RUN=r27``. Since r25 the flow has
three changes, all at the top, and ``signoff/pending`` was emptied, so that the items that the changes address would
not fail for a stale row.

The changes
===========

The top's global route stopped in r25 (EST-0104)
------------------------------------------------

The message comes from the resizer's incremental-parasitics guard as ``repair_timing`` begins. The stage was run
again on r25's own tree database (``7_cts.odb``, flow files of ``54f3d63``) in a scratch clone: it stopped at the
same line with the same 31 endpoints, so the stop repeats on its input. Of the three global routes at hand, r25's
was the only one whose ``strip_block_output_buffers``, just ahead of the setup repair, took a buffer out (1, against 0
in r24 and in r26's clone). That step destroyed the buffer and its output net through odb, and the net stayed on the
resizer's list of nets whose parasitics were stale. A short test on r26's global-route database shows it: a buffer
put by ``insert_buffer`` on a site output net, taken out by the step, then a setup repair with a margin that gives it
endpoints to repair.

.. code-block:: text

   removal through odb (up to 3985cec)     Buffers ... taken out: 1   [ERROR EST-0104] inconsistent parasitics state
   removal through remove_buffers (f147cdd) Buffers ... taken out: 1   repair ran (Iter table), "TEST DONE"

The step now removes each such buffer with ``remove_buffers``, one named cell at a time, and stops with an error if
the cell is still there after it (``flow/setup.tcl``).

The top did not repeat between runs
-----------------------------------

r24, r25 and r26's clone placed the same netlist differently (``5_gplace.odb`` differs from the global placement on;
synthesis, floorplan, scan and grid were byte for byte equal). Their placement logs differ only in the order of the
distribution trees (reset, ``scan_en``, ``test_mode``): ``distribution_nets`` sorted the nets' handles, whose text is
their address in memory, so each run built the trees, and placed their buffers, in another order. The nets are now
sorted by name (``flow/donghae_seq_hooks.tcl``). With that, a scratch trial of ``13f96f8`` on r25's site views (the
same bytes as this run's) and this run gave the same first global route (79 overflowed tracks), and their ECOs made
the same clock-gate moves, limit buffers and final figures to the picosecond, the trial's router on 6 threads and
this run's on 14.

Clock gates' moves keep the port registers' balance
---------------------------------------------------

In r26 the ECO's clock-gate moves came after the tree stage's balance and widened the port registers' spread. A move
is now kept only if the port registers stay within 0.45 ns of their mean arrival at the slow corner, or no further
from it than before the move (``eco_clock_spread`` in ``flow/donghae_seq_eco.tcl``; the site's ECO has no such proc
and is unchanged).

The run
=======

``make ci`` passed (376 s). The site repeated r19's figures a fifth time: ``signoff run signoff/seq_site.toml``
gave SIGNOFF PASS, 29 passed with the lock compared, setup +0.083371 ns, hold +0.061433 ns.

The top went from synthesis to GDS without error. Its first global route overflowed 79 tracks (the detailed router
cleared them: 0 violations), the route's antenna rounds found 42, 3 and 0 nets, and the ECO (flow figures, slow
corner, func):

.. code-block:: text

   ECO                                     before                   after
   clock gates re-tapped / delayed         2 / 1 (setup -1.886 ns)  -
   extracted-limit buffers                 6 (5 capacitance, 23 slew pins)
   func setup / hold, slow                                          -0.138 / -0.170 ns
   func hold, fast                                                  -0.070 ns
   slew / capacitance pins                                          0 / 0

``signoff run signoff/donghae_seq.toml -j 12 --record``: SIGNOFF FAIL, 28 passed, failed ``slack`` and ``clocks``.

.. code-block:: text

   fail setup/func/slow: -0.11567 ns, u_site3/busy to _10204_/D; 1 of 6415 endpoints
   fail hold/func/slow: -0.11086 ns, _10391_/Q to _08511_/GATE; 11 of 6346 endpoints (typ -0.067, fast -0.031;
        standby and shift the same)
   fail port_skew/func/slow/clk_vec: 0.79303 ns (at most 0.5), _10418_/CLK at 3.203, mean 3.996; 9 of 415 over
   fail port_skew/standby/slow/clk_vec: 0.5968 ns, _09560_/CLK at 4.593, mean 3.996; 7 of 407 over

``electrical`` passed (28 of 28): the net ``_00523_`` and the clock buffer at fanout 9 of r24 are gone. DRC, LVS,
antenna, routing, grid, IR, equivalence, crossings, levels and the function checks passed.

The causes, read on the flow's database:

- Hold at ``_08511_/GATE``: the ECO re-tapped clock gate ``_08504__copy2`` onto ``g_queue[0].u_queue/clk_copy1``,
  the output net of pipeline gate copy ``u_gate_pipe/u_gate/u_cell_copy1``, an ``sg13g2_slgcp_1`` whose only load had
  been the root buffer beside it. The gate then drove 0.106 pF at 0.667 ns of slew (0.687 ns of delay against 0.223
  ns at the uncopied gate), which made every register below it late. Fixed in commit ``359908a`` (re-tap onto a net
  that a buffer drives only).
- Port skew: the tree stage balanced the port registers to 0.336 ns on the placement estimate; the extraction read
  1.047 ns. ``_10418_`` and ``_10007_`` take the clock over two wires of about 1,850 and 1,450 um
  (``clkbuf_4_0_0_top_clk_vec`` to ``wire9239`` to ``clock_leaf_41``), which the estimate put at 0.876 and 0.589 ns
  and the extraction at 0.431 and 0.275 ns. Commit ``359908a`` balances them again in the ECO, on the extraction.
- Setup at ``_10204_/D``: ``u_site3/busy`` drives 0.67 pF (3.72 ns in the site's view at the slow corner) because
  its clamp ``u_clamp_site3/g_bit[44].u_and`` stands at x = 1,258 um, 1,968 um west of the pin, beside its loads;
  36 of site 3's 53 north clamps stand 1.2 to 1.9 mm from their pins. Not fixed in this run or in r28.

Own checks: the 40-chain shift simulation and the four-state standby simulation pass, idle ratio 7.84%, UPF check,
utilisation (site 52.70%, top 46.50%) and IR (site VDD 0.411%, VSS 0.382%; top VDD 0.360%, ``VDD_SITE`` 0.132%, VSS
0.482%) pass. Flat timing fails on the same misses as sign-off (func setup -0.173 ns, hold -0.170 ns at the slow
corner on the kit's Liberty). ``make clock-report`` reads the port registers at 1.047 ns (slow) and 0.386 ns (fast)
off the mean.

Wall times: ``make ci`` 376 s; ``make signoff`` 9,170 s (site flow 3,241 s; top flow 3,568 s with the site's sign-off
beside it; top sign-off 1,311 s; own checks 1,050 s, flat timing 281 s and idle ratio 551 s of it); ``make handoff``
HANDOFF PASS in 123 s (48 files in the manifest).
