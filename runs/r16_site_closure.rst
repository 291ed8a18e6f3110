=========================================================
r16: the site's clock tree, repair and hold in every mode
=========================================================

This run rebuilt ``seq_site`` from the floorplan to GDS and timing views with the changes below, and ran
``signoff run signoff/seq_site.toml -j 6`` on it. It starts from r07's open items: setup -0.852 ns through two hold
delay cells, hold -0.015 ns at a data macro's ``B_ADDR``, 16 clock pins over 150 ps at the typical corner, three
slew misses on the scan-enable tree, and a flow whose routed figures disagreed with sign-off's.

Clock tree
==========

The tree follows r10's decision (trial T6): three clock bands (north of the data macros, beside and between them,
south of them), each behind a ``sg13g2_buf_16`` at the centre of its sinks, macro clusters of four within 120 um,
and the leaf move only for a buffer that stands on a macro. Trials of the tree and global-route stages in this run
showed four more faults, and each got a fix.

- The site's clock pin carried 258 fF in its abstract. The port now drives one ``sg13g2_buf_16`` beside the pin,
  and the tree is built below it. The buffer is made directly in the database: the tree builder skips a net that
  holds a buffer made by ``insert_buffer`` (CTS-0105), and on the first try it built no tree under the pin at all.
- Clock gates that placement had left beside their enable logic drove their own tree's root over up to 1,062 um
  (``_31503_``, 1.06 ns of slew at the gate's output), and the tree builder delayed every other branch to match.
  The registers' mean arrival was 3.22 ns at the slow corner. Each gate now moves to the centre of its registers
  before the tree is built (84 gates), which took the mean to 2.39 ns.
- At a buffer distance of 200 um the H-tree left the lower levels of compact gated groups unbuffered, so
  ``clkbuf_0__15664__copy1`` drove 32 leaf buffers, against the fanout limit of 8 that holds on clocks too. T6's
  database has the same nets, since the study did not look at fanout. The distance is back at r07's 100 um, with no
  clock net over 8.
- Gate copies whose registers lie on both sides of the upper macro had their lower levels pushed into the spine,
  up to 500 um from the registers on the far side. After global route 57 clock pins were over 150 ps at the
  typical corner, up to 444 ps at ``_34110_/CLK``. Registers more than 150 um from their clock driver now get a
  ``sg13g2_buf_8`` of their own at their centre (132 buffers).

.. code-block:: text

   Clock pin buffer: sg13g2_buf_16 at (281.76, 1801.84)
   Clock band north: 870 sinks / middle: 172 sinks / south: 343 sinks
   Clock gates moved to their registers: 84
   Buffers for far clock sinks: 132

Repair
======

Repair uses no ``sg13g2_buf_1`` at either level. The buffers that synthesis placed stay and may be sized up, and none
of them is left in this run's final netlist. The maximum fanout stays at the kit's 8. At global route the case analysis on
``scan_en`` and ``test_mode`` is lifted for ``repair_design``, as it is at placement, so that the scan-enable tree
is repaired against routed wires. r07's three slew misses were all on that tree, on ``sg13g2_buf_1`` cells.

Hold in every mode
==================

After the functional repair at the tree and at global route, the flow reads the shift and standby constraints in
turn and repairs hold in each. It then reads the functional constraints again and repairs setup, then hold. The
timer's constraints are cleared between modes, because an input delay with a reference pin can be neither replaced
nor unset. Hold repair keeps the stage's setup margin. In shift, whose ``clk_vec`` period is 40 ns, the margin
grows by the difference in period, so a delay cell goes in only where the functional setup slack can take it. The
functional mode already times the ``SCD`` pins (their check has no condition on the scan enable), so the other modes
found almost nothing:

.. code-block:: text

   7_cts     Mode shift before hold repair, setup margin kept 31.626 ns: worst slack min 0.10
   8_groute  Mode shift before hold repair, setup margin kept 31.476 ns: worst slack min 0.10
             Mode standby before hold repair, setup margin kept 0.050 ns: worst slack min 0.10

Hold at the data macros is repaired first, where the requirement is. Each macro input under the margin gets a delay
cell beside the macro pin if its setup slack can take it (209 cells at the tree, 57 at global route).

Parasitics and corners
======================

The estimates and the final extraction now follow sign-off's corners. The global-route estimate takes the
extraction's layer resistance and a capacitance fitted on the r07 and r09 extractions, scaled by 1.12 at slow and
0.88 at fast. The final stage writes and reads one SPEF a corner, the constraints are read once the wires are
annotated, and each timing view reads its own corner's SPEF.

The standard cells keep the kit's Liberty. With the copy that sign-off reads (revision 0.1.3), global placement
left 74 nets between the spine and the north band that the global router could only take across the upper data
macro, where no upright layer has room:

.. code-block:: text

   Metal2  180576  84216  46.64%  0 /  1 / 1426
   Metal4  264670  60941  23.03%  0 /  1 / 899
   [ERROR GRT-0116] Global routing finished with congestion.

Holding back less of Metal2 and Metal4 (0.3 and 0.0) still left 2,232. With the kit's Liberty the overflow was 0
after 10 rounds, and the layer adjustments stay at r07's. The cost is a flow that reads setup 0.13 to 0.16 ns
worse than sign-off on the worst paths. The site now passes ``-allow_congestion`` to the global router, so that
overflow is reported instead of stopping the stage.

Stages
======

.. code-block:: text

   7_cts     wns -0.17  tns -0.57  worst hold +0.09; 998 hold buffers, 209 macro hold cells
   8_groute  before repair wns -2.72, 49 slew and 92 capacitance misses (177 buffers)
             after repair  wns -0.03  tns -0.03  worst hold +0.10; 29 hold buffers, 57 macro hold cells
             overflow 0; 357 edge diodes, 5 diodes from antenna repair
   9_route   0 violations after 21 iterations; antenna rounds 13 -> 2 -> 0 nets
   10_final  wns -0.40  tns -9.97  worst hold +0.06 (per-corner SPEFs)

The final stage's -0.40 ns against sign-off's -0.302 ns is the Liberty difference above.

Sign-off
========

``signoff run signoff/seq_site.toml -j 6``, 36 minutes:

.. code-block:: text

   SIGNOFF FAIL seq_site (not signed off): 26 passed; failed: clocks, electrical, record; open: slack
   fail setup/func/slow_1p08V_125C: -0.30245 ns (at least 0), cfg_addr[1] to _36002_/D; 20 of 9644 endpoints
        miss, by 1.931 ns in all
   fail pending/*: nothing fails under the pending row seq_site:clocks: remove the row
   fail pending/*: nothing fails under the pending row seq_site:electrical: remove the row
   fail power_mw: 30.998, recorded as 7.299 / setup_slack_ns: -0.30245, recorded as -0.85208
   fail wire_length_um: 1.9617e+06, recorded as 2.0172e+06

Clocks and electrical pass every item of their own. They fail only on their rows in ``signoff/pending``, which now
list misses that are gone. The record check compares against r07's recorded figures, and the power figure now
covers the workload window only.

.. list-table::
   :header-rows: 1

   * - Check
     - r07
     - r16
   * - setup, slow
     - -0.852 ns, 76 endpoints, -22.63 ns in all
     - -0.302 ns, 20 endpoints, -1.93 ns in all
   * - hold, every mode
     - -0.015 ns (fast), -0.013 ns (slow)
     - +0.089 ns (fast), +0.162 ns (slow)
   * - clock-pin slew, typical
     - 265 ps, 16 of 4,676 pins
     - 113 ps, none over
   * - port-register skew, slow
     - 0.398 ns
     - 0.213 ns
   * - clock latency and skew
     - 2.491 ns, 0.713 ns
     - 2.567 ns, 0.600 ns
   * - slew, capacitance, fanout
     - 3 slew pins (slow) on the scan-enable tree
     - none; macro inputs at most 0.469 ns (limit 0.595) slow, 0.277 ns (limit 0.38) fast
   * - ``clk_vec`` pin capacitance in the views
     - 258.4 fF
     - 21.1 fF slow, 21.9 typical, 23.1 fast
   * - hold delay cells
     - 1,784
     - 1,293 (266 of them at macro pins)
   * - ``sg13g2_buf_1`` cells
     - 3,108
     - 0
   * - cell area, utilisation
     - 586,764 um2, 52.49%
     - 589,466 um2, 52.65%
   * - IR drop, VDD and VSS
     - 0.100%, 0.094% (whole bench run)
     - 0.410%, 0.380% (workload window, 31.0 mW)
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The setup misses left are input paths from ``cfg_addr`` into configuration registers in the middle band behind
``_31503_``, plus one clock-gate enable. The capture register ``_36002_`` takes its clock at 2.24 ns, 0.46 ns before
the register that the port delays count from (2.70 ns), and its ``D`` is driven by ``_21560_`` (``sg13g2_nand4_1``)
with 0.70 ns of slew into 37 fF, which costs 0.53 ns of setup time. The worst flop-to-flop path is ``_31877_`` to
the enable of the clock gate ``_31490_``, at -0.184 ns. The next fixes are a stronger last stage on those ``D``
pins and a later clock for the middle band's configuration registers.

Wall times
==========

On four threads, eight for detailed routing, with other jobs on the machine:

.. code-block:: text

   2_floorplan 2 s   3_scan 1 s   4_pdn 19 s   5_gplace 290 s   6_dplace 42 s
   7_cts 433 s   8_groute 549 s   9_route 6605 s   10_final 67 s   gds 10 s
   7_abstract_slow 22 s   7_abstract_typ 16 s   7_abstract_fast 16 s   sign-off 2164 s

The trials before the final chain took 273 to 592 s at the tree and 815 to 994 s at global route. The global
route with sign-off's Liberty copy stopped with GRT-0116 after about 16 minutes.

Not done or not checked
=======================

- Setup at the slow corner is still -0.302 ns (above), so the site is not signed off.
- The top was not rebuilt. It shares the repair without ``sg13g2_buf_1``, hold in every mode, the macro-pin hold
  cells, the lifted case analysis at global route and the new parasitics, and none of these has run there.
- The typical corner's clock-pin slew was measured by sign-off only. The flow's own check of it was at global
  route, before the far-sink buffers.
- The macro-pin hold step was later limited to the level's own macros. For the site this changes nothing, since
  its only blocks are the data macros, but it was not run in that form.
- ``signoff/pending`` still holds rows for clocks and electrical, and the recorded figures are r07's.
