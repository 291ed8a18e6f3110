==============================================
r13: the ECO stage on the routed site and top
==============================================

The ECO stage (``flow/eco.tcl``, ``make eco``, ``9_eco.odb``) repairs what the routed database still misses, with
extracted wires, and routes again only what it changed. It never completed in r05 and stood outside the chain. Here
it ran in full on copies of the r07 site (``seq_site``) and the r09 top (``donghae_seq``), as ``make LEVEL=...
eco`` with four router threads. The Makefile now puts it between the route and final stages.

Why it stopped in r05
=====================

Three faults stopped the stage, one after another:

- ``extract_parasitics`` ran in the repair session and its result was never read back as SPEF, so the timer had no
  wire parasitics at all. ``repair_timing`` then switched a routed design to detailed-routing parasitics, which
  estimate a changed net from global routes. Hold repair saw -0.96 ns at ``A_DIN`` that sign-off does not see,
  resized 34 cells and inserted almost no buffers (RSZ-0064).
- ``global_route -start_incremental`` rebuilt its routes from the guides on the database. With those routes the
  resizer stops at the first moved pin (``GRT-0703 No segment was found in the routing that connects to the pin
  position``, or ``RSZ-0074 Failed to build tree from global routes``), and without them it crashes in the global
  router's net callback (``grt::GlobalRouter::addDirtyNet``, signal 11). In r05 it also stopped on congestion
  (GRT-0232) after 120 nets could not be restored (GRT-0304).
- The extraction's segments stayed on the database, and the detailed router stopped on them with DRT-1010
  (non-orthogonal wires on ``code[0]`` and others).

What the stage does now
=======================

Extraction and the timing of each mode run in OpenROAD sessions of their own (``flow/eco_extract.tcl``,
``flow/eco_timing.tcl``), so the database that is routed again has never been extracted. One extraction gives one
SPEF for each corner, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
scales it, and each session reads the constraints after the SPEF because the port delays count from a register
that is picked when the SDC is read. The standard cells are timed with the Liberty that sign-off reads. With that
setup, the stage's timing of the untouched databases equals sign-off's figures (table below).

The repair session reads the SPEF files and keeps them for every net that it does not change. Changed nets are
estimated from placement with the routing layers' own RC, because ``repair_timing`` on a routed design otherwise
switches to detailed-routing parasitics (the cause above). The steps are:

1. ``repair_design`` at a 10% margin for slew and capacitance, with the antenna diodes taken off their nets. The
   timer counts a diode as a load, which sign-off sets aside, and in a first attempt the resizer buffered six
   site nets that read as fanout misses only because of their diodes, which moved the worst setup from -0.98 to
   -1.31 ns.
2. ``repair_timing -setup`` and ``repair_timing -hold`` at margins of 0.05 ns.
3. Hold in the shift and standby modes. Their sessions list every endpoint under the margin. A pin that still
   misses, once the hold gained at it in the functional repair is counted, gets a delay cell ahead of it
   (``insert_buffer -load_pins`` with ``-buffer_name`` and ``-net_name``), enlarged until its hold slack has grown
   by the miss.
4. ``detailed_placement`` with every unchanged cell locked, so that only new and resized cells move.
5. The wires and guides of every net whose pins changed or moved are destroyed, and ``global_route`` routes those
   nets alone (on a routed database it takes only the nets without wires), then ``detailed_route``.
6. Antenna rounds (``check_antennas``, ``repair_antennas``, ``detailed_route``, at most three) in a session of
   their own, as in the route stage. In the repair session, at the top, whose global route leaves congestion, the
   router stopped after ``repair_antennas`` with ``DRT-0352 Input route guides are congested``.
7. Extraction and timing of the result in every mode, as before the repair.

Results
=======

Both databases were taken through the whole stage. The figures are the stage's own, from the extraction before and
after it. Before the repair their worst slacks and electrical counts equal sign-off's figures for r07 and r09 to the
picosecond, so the after columns should be close to what sign-off will read. Sign-off itself was not run on the
results.

.. list-table::
   :header-rows: 1

   * - Figure
     - site before
     - site after
     - top before
     - top after
   * - setup, func, slow (ns)
     - -0.852
     - -0.463
     - -1.242
     - -0.889
   * - setup TNS, func, slow (ns)
     - -22.60
     - -4.41
     - -29.69
     - -10.48
   * - hold, func, slow / fast (ns)
     - -0.013 / -0.015
     - +0.050 / +0.052
     - +0.089 / +0.009
     - +0.089 / +0.050
   * - hold, shift, slow / fast (ns)
     - -0.013 / -0.015
     - +0.050 / +0.052
     - -0.199 / -0.169
     - +0.089 / +0.011
   * - slew pins
     - 3
     - 0
     - 26
     - 23
   * - capacitance pins
     - 0
     - 0
     - 37
     - 35
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - nets over the antenna ratio
     - 0
     - 0
     - 0
     - 0

Standby repeats the functional figures at both levels (its setup TNS at the top went from -22.32 to -8.19 ns). The
fanout counts of the flow's report (6 at the site, 9 and then 11 at the top) include antenna diodes and are left as
they are.

What the repair changed:

.. code-block:: text

   site  repair_design 1 resized; setup 27 resized, 13 pin swaps, 3 buffers removed; hold 9 buffers
         98 nets routed again; antenna round 1: 4 nets, 8 diodes; round 2: 0 nets
   top   repair_design 2 resized, 3 buffers; setup 33 resized, 13 pin swaps, 13 buffers, 6 removed; hold 3 buffers
         shift hold 27 delay cells (20 endpoints under 0 ns, 28 under the margin); 148 nets routed again
         antenna round 1: 9 nets, 52 diodes; round 2: 0 nets

The detailed router ended each run clean, the site after 12 iterations and the top after 22, its last ones on a
single Metal2 short:

.. code-block:: text

   site  iteration   0     1     2     3   4   6 ... 10  11
         violations  1967  1231  1220  4   2   1     1   0
   top   iteration   0     1     2     3   4   7 ... 20  21
         violations  3007  1019  885   35  14  1     1   0

Wall time of each step, with four router threads and two elsewhere, on a machine shared with two other flows:

.. list-table::
   :header-rows: 1

   * - Step
     - site (min)
     - top (min)
   * - extraction and timing of three modes, before
     - 2.9
     - 1.5
   * - repair, mode hold cells, placement, global route
     - 1.9
     - 1.0
   * - detailed route
     - 30.9
     - 49.3
   * - antenna rounds (one repair, one detailed route)
     - 32.2
     - 25.5
   * - extraction and timing of three modes, after
     - 3.1
     - 1.4
   * - stage
     - 71.4
     - 78.8

The final stage (fill, database, DEF, netlist, per-corner SPEF) ran on the site's ``9_eco.odb`` in 61 s, and its
own report reads the same figures: ``wns max -0.46``, ``worst slack min 0.05``.

The first runs of the stage read the kit's standard-cell Liberty and the SDC ahead of the SPEF, and they timed the
site at -0.981 ns setup and -0.062 ns hold before the repair, against sign-off's -0.852 and -0.013. Setup repair
then worked on 226 endpoints and hold repair inserted 27 buffers, against 95 endpoints and 9 buffers once the stage
read the standard cells' Liberty that sign-off reads and the SDC after the SPEF.

What failed or went unchecked
=============================

- Setup is still missed at both levels. Repair works on estimates for the nets that it changes, and those read
  better than the extraction of the new routes: the site's repair ended at +0.054 ns and the extraction reads
  -0.463 ns (clock-gate enables, ``_31489_/GATE`` and three more gates, and ``_34778_/D``); the top's ended at -0.601
  and reads -0.889 ns (``_10082_/D``, behind three ``sg13g2_buf_1`` that each drive about 0.13 pF). A second round on
  ``9_eco.odb``, or a larger setup margin, was not tried.
- Slew and capacitance at the top are nearly unchanged. At its 10% margin ``repair_design`` found only 10 slew and 53
  capacitance misses and changed 2 cells and 3 buffers. The worst pins (``u_clk_reg_mux/u_cell/S`` 2.72 ns,
  ``_08507__copy2/SCE`` 2.70 ns, against 2.507; ``place8112/X`` 1.32 pF against 1.2) kept their drivers. Why the
  resizer leaves them was not found.
- One of the top's shift-hold cells made a new functional miss. ``_10127_/SCD`` needed 0.054 ns, but the
  functional mode times no hold there, so it got the largest cell (``sg13g2_dlygate4sd3_1``, 0.95 ns at the slow
  corner), and the path from ``scan_in[2]`` now misses its 8.574 ns maximum delay by 0.08 ns. The repair's estimate
  gave it +0.55 ns. A cell chosen from the miss itself, or the shift mode timed in the repair session, would avoid
  it; neither was tried in a full run. ``_10160_/SCD`` got the same cell and keeps +0.24 ns.
- The site ran with the antenna rounds inside the repair session, the top with them in a session of their own, as
  the script now stands. The site was not run again with the final script.
- Sign-off was not run on either result, and neither was the stricter antenna deck nor DRC and LVS of a GDS. The
  final stage ran on the site only.
- In a first top run, ``repair_antennas`` in the repair session was followed by ``DRT-0352 Input route guides are
  congested`` and the stage stopped without a database. That is why the antenna rounds have their own session.
