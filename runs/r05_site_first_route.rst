==========================================
r05: the site's first pass to GDS
==========================================

This run took ``seq_site`` from placement through the clock tree, global and detailed routing to a GDS and its
timing views. Scan chains were stitched at global placement (eight chains of 584 and 585 flops). It decided the
global-route capacity settings, and it showed that the ECO stage does not work yet.

Clock tree
==========

The tree has 71 delay buffers for balancing and 657 hold buffers came with the repair. With estimated wires the
registers' clock arrivals lie between 2.0 and 2.75 ns at the slow corner (mean about 2.3 ns). The inferred clock
gates sit near the root at about 1.0 ns, so every gate's enable path loses most of that difference, and the worst
setup endpoints after the tree are gate enables.

.. code-block:: text

   7_cts   wns -0.07  tns -0.19  worst hold +0.10 (both corners, estimated wires)

Global route
============

The first attempt used 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which had halved detailed routing elsewhere on
this kit. Here global routing ran 127 extra iterations without clearing its overflow and was stopped. A separate
global route of the same database with 0.4, 0.3, 0.1 and 0.1 had no overflow and took 37 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          180576         83948           46.49%             0 /  0 /  0
   Metal3          298765        105813           35.42%             0 /  0 /  0
   Metal4          264670         61980           23.42%             0 /  0 /  0
   Metal5          398541         22824            5.73%             0 /  0 /  0

Those settings are now the site's. Before repair, global-route wires put the site at -2.52 ns, on chains of
``sg13g2_buf_1`` left by placement repair (1.4 ns slews); repair brought it to -0.60 ns at a clock gate's enable,
with 549 more hold buffers. Antenna repair added 63 jumpers and 120 diodes to the 357 edge diodes, and left none.

Detailed route
==============

Detailed routing took 73 minutes on eight threads and ended clean after 22 iterations. The first iterations were
dominated by Metal2 shorts and spacing:

.. code-block:: text

   iteration   0      1     2    3    4    5   ...  21
   violations  18401  9244  8539 698  221  131 ...  0

   Viol/Layer      Metal2 Metal3 Metal4 Metal5      (iteration 1)
   Metal Spacing     2603     79     72      2
   Short             5507    822    118     41

The cause is the north band of the site (the top 100 um): 87% of it is cells, against 36 to 55% elsewhere. It holds
584 of the capture flops, 582 hold buffers and 443 tie cells (flops without a reset get a tie-high on their reset
pin). A trial that raised the bus inputs' minimum delay to 1.0 ns, to move hold delay into the top, inserted 657 hold
buffers at the tree against 650, so the hold buffers are not on the bus inputs; that change was dropped.

Timing after routing
====================

The flow's own extraction and the repair estimates disagree by up to 0.9 ns on hold at the data macros' write pins
(``A_DIN``). With extracted wires the slow corner shows a hold miss of -0.96 ns at ``u_data_hi`` ``A_DIN[3]``: the
macro's hold time is 0.99 ns there and its clock arrives 0.6 ns after the launching register's, while the placement
estimate puts 0.16 pF on a net that extraction finds short. The sign-off run's figures, not these, are the ones
recorded in the README.

Sign-off run
============

The whole ``signoff run signoff/seq_site.toml`` on this database passed DRC, LVS, IR, equivalence, the gate-level
bench, power, routing, placement, the grid and the macros. Its misses are in ``signoff/pending``:

.. code-block:: text

   setup/func/slow_1p08V_125C: -2.2646 ns, _36181_/Q to _31447_/GATE; 114 of 9626 endpoints miss, by 31.16 ns in all
   hold/func/fast_1p32V_m40C: -0.038974 ns, _35474_/Q to u_cache/u_data_hi/u_macro/A_DIN[28]; 9 of 9626 endpoints
   port_skew/func/slow_1p08V_125C/clk_vec: 0.55255 ns (at most 0.5), 40 of 1844 port registers over
   nets: 22 nets break an antenna rule: _00007_ on Metal3 at _31936_/D (ratio 249.51, at most 200.00)
   figures: cell_area_um2=5.8747e+05 wire_length_um=2.0207e+06 power_mw=7.3688

The IR run (``signoff run --only ir`` on the same database) dropped 1.215 mV on VDD and 1.14 mV on VSS, fed at the 12
south ends of the TopMetal1 straps; ``scripts/ir_map.py`` drew ``doc/images/ir_seq_site_VDD.png`` and
``doc/images/ir_seq_site_VSS.png`` from it.

ECO
===

``flow/eco.tcl`` repairs against extracted parasitics and reroutes what it touched. It did not complete:

- In detailed-routing parasitics mode ``repair_timing -hold`` resized 34 cells and inserted almost no buffers, and
  the hold WNS stayed at -0.955 ns (RSZ-0064).
- ``global_route -start_incremental`` could not restore 120 nets from their guides (GRT-0304) and stopped on
  congestion (GRT-0232) until it was allowed to continue.
- The detailed router then stopped with DRT-1010 (non-orthogonal wires on ``code[0]`` and others), which are left
  by the extraction on the database.

The stage is kept out of the chain, and the final database comes from the detailed route. The fix is to extract in a
session of its own, write the hold endpoints and their needed delay, and insert delay cells on a fresh copy of the
routed database.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and macros over the core (OpenROAD)
     - Note
   * - detailed placement
     - 47%
     - 792,682 um2
   * - clock tree
     - 52%
     - 873,399 um2
   * - global route
     - 53%
     - 888,767 um2
