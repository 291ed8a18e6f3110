==========================================
r07: the site rebuilt from the flow
==========================================

This run built ``seq_site`` again from synthesis to GDS and timing views with the flow as committed, and ran the
whole ``signoff run signoff/seq_site.toml --record`` on it. It carries the flow changes made after r05: clock-gate
enable buffers, clock gates split by span, leaf clock buffers moved to their sinks, chains that end on a flop with a
reset, repair with electrical margins at global route, and antenna rounds after detailed routing.

Clock tree
==========

In r05, 84 clock pins were over the slew limit at the typical corner, up to 249 ps. The worst, ``_34097_/CLK``, hung
on ``clkbuf_3_5_0__15619_``, a ``sg13g2_buf_8`` 530 um from its eight sinks: the tree builder had put the cluster's
buffer on the upper data macro and the legaliser moved it to the free row below it, across the macro from the
registers. Of 1,475 clock buffers, 404 had a sink more than 120 um away.

- Each clock gate whose registers spread over more than 500 um gets a copy for each stretch, placed at the middle
  of its registers (9 copies).
- After the tree, a buffer that drives only sinks and stands more than 100 um from their centre moves there with
  its dummy loads, before legalisation (25 buffers).
- Each clock-gate enable gets a ``sg13g2_buf_8`` beside its driver (75 enables).

.. code-block:: text

   7_cts   wns -0.13  tns -0.38  worst hold +0.09 (both corners, estimated wires); 1,499 hold buffers

Global route
============

0.65 on Metal2, 0.5 on Metal3 and 0.15 above was tried again and iterated on overflow past 38 rounds, as in r05; it
was stopped and the site kept 0.4, 0.3, 0.1 and 0.1. Repair now aims 40% below the slew and capacitance limits.

.. code-block:: text

   8_groute  wns -0.72  tns -22.55  worst hold +0.04 (both corners, global-route wires)
             overflow 0; 357 edge diodes, 111 diodes from antenna repair, 296 hold buffers

Detailed route and antennas
===========================

Detailed routing reached 0 violations after 22 iterations. ``check_antennas`` then found 15 nets over the ratio;
three rounds of repair and routing took them to 0:

.. code-block:: text

   round  nets over  diodes  violations after routing
   1      15         32      346 -> 0
   2       1          1        2 -> 0
   3       1          1        0
   after   0

The stage took 102 minutes on eight threads (73 in r05, without the antenna rounds).

Sign-off run
============

``signoff run signoff/seq_site.toml -j 6 --record``, 41 minutes:

.. code-block:: text

   SIGNOFF OPEN seq_site (not signed off): 25 passed; open: slack, clocks, electrical
   figures: cell_area_um2=5.8676e+05 wire_length_um=2.0172e+06 power_mw=7.299
            setup_slack_ns=-0.85208 hold_slack_ns=-0.014674

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r07
   * - setup, slow
     - -2.26 ns, 114 endpoints, at a clock gate's enable
     - -0.852 ns, 76 endpoints, -22.63 ns in all
   * - hold
     - -0.039 ns, 9 endpoints (fast)
     - -0.015 ns, 2 endpoints (fast); -0.013 ns, 1 endpoint (slow)
   * - antenna
     - 22 nets, worst ratio 249.5
     - 0
   * - slew and capacitance
     - 15 slew and 30 capacitance pins (slow), 5 (fast)
     - 3 slew pins (slow), worst 2.55 ns against 2.507, on the scan-enable tree
   * - port-register skew, slow
     - 0.553 ns (40 of 1,844 over)
     - passes
   * - clock-pin slew, typical
     - 249 ps, 84 of 4,676 pins
     - 265 ps, 16 of 4,676 pins
   * - IR drop, VDD and VSS
     - 0.101%, 0.095%
     - 0.100%, 0.094%
   * - power, workload
     - 7.37 mW
     - 7.30 mW

DRC, LVS, equivalence, the gate-level bench, mutants, coverage, crossings, routing and the grid pass. The worst setup
path runs from ``_31877_`` through 11 gates and two hold delay cells (``hold16828``, 0.98 ns, and ``hold16829``,
0.91 ns) to ``_31857_``: hold repair put them on a net that it shares with a setup-critical branch. The launch
register's clock arrives at 2.46 ns and the capture's at 2.23 ns; the registers' clock arrivals spread from 0.9 to
2.7 ns with estimated wires, so hold repair has much to mend. Tightening that spread is the next step for both
misses.

Figures
=======

``scripts/utilisation.tcl`` on ``build/seq_site/10_final.odb``:

.. code-block:: text

   view       logic_um2 buffers_um2 diodes_um2  cells_um2 macros_um2    core_um2 util_pct
   seq_site      454583      129448       2732     586764     301300     1691899    52.49
   buffers by name: clock tree 51830, hold 29350, other repair 48268 um2

The IR maps ``doc/images/ir_seq_site_VDD.png`` and ``doc/images/ir_seq_site_VSS.png`` are drawn from this run's
``ir`` folder, and ``doc/images/seq_site_final.png`` from its GDS (``make image-final``).
