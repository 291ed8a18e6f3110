====
Runs
====

One row per run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV,
0.26 ns setup uncertainty, ideal clocks and estimated wires, since no run has reached the clock tree yet. Hold is
the worst hold slack before any hold repair. Overflow and DRC are empty until a run reaches global and detailed
routing. Area is the standard-cell area after placement, macros left out.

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
