=====================================================
r35: both levels of r34's sources from an empty build
=====================================================

r35 is ``make signoff`` (``scripts/release_run.sh``) in a clean clone of commit ``04e9110``, with an empty build
folder. Its flow, constraints and RTL are those of r34 (commit ``3c2195a`` for the site's flow,
``c7bbfb2`` for the top's ECO, ``c1ed16c`` for the RTL); later commits up to ``04e9110`` change records and documents
only. r34 had stopped in the top's second ECO round when its machine was shut down (``r34_release.rst``).

Repeatability
=============

At the pinned thread counts (12 in the site's detailed route, 14 in the top's) r35 reproduced r34 stage by stage
where both ran:

.. code-block:: text

   figure                                  r34                      r35
   site, setup at the end of global route  -0.21 ns                 -0.21 ns
   site, ECO round 1                       2 re-tapped, 11          2 re-tapped, 11 delayed, 6 hold
                                           delayed, 6 hold buffers  buffers, 105 nets rerouted
   site, ECO round 2                       RSZ-3006 retry, 3 hold   RSZ-3006 retry, 3 hold buffers
   site sign-off                           setup +0.070574 ns,      setup +0.070574 ns, hold +0.069665 ns
                                           hold +0.069665 ns
   top, global route                       59 tracks over, setup    59 tracks over, setup +0.05 ns, hold
                                           +0.05 ns, hold +0.10 ns  +0.10 ns
   top, detailed route antenna rounds      55, 7, 0 nets            55, 7, 0 nets

Site
====

.. code-block:: text

   stage                 wall time
   synthesis to groute   625 s (global route 296 s)
   detailed route        1,847 s, 0 faults, antenna rounds 21 then 0 nets
   ECO round 1           672 s
   ECO round 2           474 s
   final, views, GDS     71 s
   site flow step        3,692 s

``signoff run signoff/seq_site.toml -j 8 --record``, beside the top's flow: **SIGNOFF PASS**, 29 passed (frozen,
rebuilt, levels, faults and record not applicable), about 1,000 s. Its figures are r34's to the last digit given:
setup +0.070574 ns (slow), hold +0.069665 ns (fast), port registers 0.4527 ns from the mean, clock-pin slew 119.6 ps,
IR drop 0.419% (5.02 mV) at 31.32 mW, utilisation 53.30% (cells 600,441 um2), 18,983 logic cells, mutants 100% and
95% (survivor 107), coverage 99.64% and 99.62%, DRC clean, LVS matched, antenna 0.

Top
===

.. code-block:: text

   stage                 wall time and result
   synthesis to the tree 135 s
   global route          1,486 s; 59 tracks over after its rounds; setup +0.05 ns, hold +0.10 ns
   detailed route        3,837 s (14 threads), 0 faults; antenna rounds 55, 7, then 0 nets
   ECO round 1           2,147 s; port registers 0.456 ns from the mean before (415 registers); 1 gate re-tapped
                         for setup, 3 gates moved for the port registers (one move, u_gate_loader copy1, took setup
                         -0.683 -> -0.817 ns and hold to -0.351 ns on the ECO's view, repaired later in the round);
                         8 limit buffers beside drivers over their capacitance limit on the extracted wires; setup
                         +0.094 ns, then +0.136 ns on its view after legalisation; shift hold -0.447 ns left on its
                         view; antenna rounds 14, 1, then 0 nets
   ECO round 2           4,435 s; before its edits 199 func, 191 shift and 199 standby hold pins under the margin;
                         0 gates moved, 4 buffers for two early port registers; shift hold -0.191 -> -0.015 ns with
                         105 hold buffers, standby -0.001 -> +0.051 ns with 3; func setup +0.169 ns, hold +0.051 ns on
                         its view; detailed route 0 faults after 21 rounds (45 min, the last rounds on one region);
                         antenna rounds 5, then 0 nets
   final and GDS         24 s
   top flow step         12,064 s

The top's first sign-off, ``signoff run signoff/donghae_seq.toml -j 12 --record`` in the release run at commit
``04e9110`` (about 1,300 s), was **SIGNOFF FAIL** on ``clocks`` alone, and only because nothing failed under the
pending row for the port registers any more: the port registers stood 0.432 ns from the mean at the slow corner, 0 of
414 over. Commit ``6723c92`` removes the row, and sign-off ran again on the same build at that commit
(``signoff run signoff/donghae_seq.toml -j 8 --record``, its own output folder).

.. code-block:: text

   figure                                r35 top                                     r33 top
   setup, slow (func)                    +0.022403 ns (_09996_/Q to _10028_/D)        +0.047 ns
   setup, slow (standby)                 +0.28675 ns                                  
   hold, fast                            +0.069617 ns (shift, _10081_/Q to _10315_/D) +0.050 ns
   output hold, fast                     +0.12534 ns (u_site3/code[37])               +0.024 ns
   port registers, clk_vec, slow         0.4316 ns (_08748_/CLK 4.527, mean 4.095)    0.622 ns
   port registers, typ / fast / shift    0.396 / 0.347 / 0.730 ns
   port registers, clk_reg, slow         0.675 ns (limit 1.2)
   clock-pin slew, typical               94.0 ps                                      99.4 ps
   IR drop, VDD / VDD_SITE / VSS         0.385% / 0.133% / 0.470% at 172.83 mW        0.403 / 0.132 / 0.456%
   cell area                             314,577 um2                                  316,772 um2
   logic cells                           6,355
   mutants, all and control              90% and 90% (survivors 18, 22, 23, 90, 92)
   coverage, lines and branches          98.68% and 98.28%
   DRC, LVS, antenna, routing            clean, matched, 0, 0

The second run gave **SIGNOFF PASS**, 30 passed, with the same figures; its check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  crossings    10 of 10 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 32 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  grid         9 of 9 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  electrical   28 of 28 items passed, 81 s
   PASS  corners      15 of 15 items passed, 82 s
   PASS  slack        57 of 57 items passed, 83 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  clocks       21 of 21 items passed, 126 s
   PASS  constrained  26 of 26 items passed, 127 s
   PASS  exceptions   3 of 3 items passed, 127 s
   PASS  sdc          33 of 33 items passed, 152 s
   PASS  macros       11 of 11 items passed, 207 s
   PASS  power        4 of 4 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  ir           3 of 3 items passed, 330 s
   PASS  routing      6 of 6 items passed, 351 s
   PASS  lvs          11 of 11 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS donghae_seq: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
==========

.. code-block:: text

   scan-sim      SCAN SHIFT PASS, 40 chains, longest 589 flops, 717 cycles, 122 s
   standby-sim   STANDBY SIM PASS, 56 s
   upf-check     UPF CHECK PASS
   utilisation   top 46.99% of the core (cells 314,577 um2); die 4,039.20 x 2,524.62 um
   clock-report  top clk_vec 0.455 ns off the mean (slow), 0.368 ns (fast); clk_reg 0.743 ns (slow); site 0.516 ns
                 (slow), where sign-off reads 0.453 ns for the same 1,874 registers
   flat-timing   FAIL: func setup -0.092 ns (slow, _09996_/Q to _10028_/D, TNS -0.164 ns); hold -0.020 ns
                 (func) and -0.023 ns (shift) at the fast corner, scan_in[4] to _08748_/SCD; partition ports meet
                 (setup +0.155 ns, hold +0.059 ns)
   idle-ratio    IDLE_RATIO PASS, 8.53% (standard cells 10.62 mW idle, 124.5 mW under full load)
   ir-maps       pictures of both levels' rails from sign-off's IR runs (doc/images/ir_*.png)

The release script: 10 steps passed, 2 failed (``signoff_donghae_seq``, on the pending row alone, and
``flat_timing``); site flow 3,692 s, top flow 12,064 s, top sign-off 1,315 s, flat timing 314 s, idle ratio 652 s.

Hand-off
========

``make handoff HANDOFF_TOP_RUN=r35 HANDOFF_SITE_RUN=r35`` on the final databases, with the second sign-off run's
reports and parasitics and the idle-ratio dump (4 threads): HANDOFF PASS, 48 files, every damaged-input check failing
as it must. Rails at 1.25 times full-load power (top 51.69 mW, sites 39.74 to 42.31 mW): ``VDD`` 0.52%,
``VDD_SITE`` 0.92%, ``VSS`` 1.36% (limit 2%).

What was not made
=================

- Flat timing's misses were not worked on: func setup -0.092 ns on ``_09996_/Q`` to ``_10028_/D``, the path where
  sign-off reads +0.022 ns on its copy of the Liberty, and the fast hold misses on ``scan_in[4]`` to
  ``_08748_/SCD`` (-0.020 ns func, -0.023 ns shift).
- The second ECO round's detailed route spent its last rounds on one region (one worker for minutes a round); which
  region was not looked at.
