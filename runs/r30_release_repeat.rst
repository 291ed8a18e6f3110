=======================================================
r30: release run of commit d6db4a9, repeated
=======================================================

r29's machine was replaced before its hand-off had ended, and its build folder went with it (``runs/r29_release.rst``).
r30 repeats the release run of the same commit on the new machine: a clean clone of commit ``d6db4a9`` beside the
project's lock, an empty build folder, ``make signoff``, then ``make handoff HANDOFF_TOP_RUN=r30
HANDOFF_SITE_RUN=r30``, as the README gives them. Besides it, four trials on the flat-timing miss inside the site ran
in scratch clones from r30's routed site (below); none of them is in the project's flow.

The run
=======

The run started at 10:35 UTC.

- The site repeated r29: ``signoff run signoff/seq_site.toml -j 8 --record``, beside the top's flow, gave SIGNOFF
  PASS, 29 passed with the lock compared, setup +0.083371 ns, hold +0.061433 ns. Its ECO read +0.056 ns in its view
  and -0.056 ns after the reroute, as in r29.
- The top's first global route overflowed 79 tracks, as in r27 to r29; antenna rounds 42, 3 and 0 nets, then 9 and
  0 after the ECO. It repeated r29 line for line through its ECO (the re-tap and the loader gate copy's move, shift hold -0.347
  to -0.208 ns and standby -0.034 to +0.051 ns in the session, func setup +0.102 ns after the last repair).
  ``signoff run signoff/donghae_seq.toml -j 12 --record``: **SIGNOFF PASS**, 30 passed (frozen, rebuilt, faults
  and record not applicable), nothing pending, setup +0.28028 ns, hold +0.063524 ns, cell area 2.9911e+05 um2
  (299,113 um2 by ``make utilisation``). The figures that ``--record`` wrote to ``runs/signoff.csv`` are r29's, digit for digit.

Own checks on r30's final netlists and layouts, with sign-off's parasitics:

.. code-block:: text

   scan-sim      PASS  40 chains, the longest 585 flops, 713 cycles
   standby-sim   PASS  no register unwritten at the end
   flat-timing   FAIL  func slow setup -0.056 ns (TNS -0.448 ns), u_site1/_31877_/Q to u_site1/_31490_/GATE
   clock-report        top clk_vec, 412 port registers, 3.606 to 4.254 ns (slow), 1.690 to 1.907 ns (fast)
   idle-ratio    PASS  7.90% (standard cells 9.70 mW idle, 122.8 mW under full load)
   upf-check     PASS
   utilisation   PASS  site 52.70%, top 46.51% (cells 299,113 um2)
   ir-maps       PASS  site VDD 0.411%, VSS 0.382%; top VDD 0.361%, VDD_SITE 0.132%, VSS 0.482%

``flat-timing``, all modes and corners (setup, hold; the partition ports' setup and hold):

.. code-block:: text

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -0.056     0.098     0.214     0.286     -0.448      0.000
   standby  slow      0.122     0.186      none      none      0.000      0.000
   shift    slow     21.709     0.098    25.498     0.291      0.000      0.000
   func     fast      2.790     0.027     3.228     0.028      0.000      0.000
   standby  fast      2.793     0.032      none      none      0.000      0.000
   shift    fast     22.904     0.004    28.074     0.030      0.000      0.000

``make handoff HANDOFF_TOP_RUN=r30 HANDOFF_SITE_RUN=r30`` after it: HANDOFF PASS in 256 s, 48 files in the
manifest, rails at 1.25 times full-load power VDD 0.49%, VDD_SITE 0.91% and VSS 1.35% (limit 2%). The release bars
(``signoff run --release``) were not run again in r30; r29's passed at both levels on the same figures.

Wall times (``build/release/times.txt`` and the stages' ``logs/times.txt``):

.. code-block:: text

   site_flow             5,437 s    detailed route 3,583 s, ECO 1,042 s
   top_flow              8,343 s    global route 2,475 s, detailed route 2,116 s, ECO 3,431 s
   signoff_seq_site                 beside top_flow
   signoff_donghae_seq   2,169 s    drc 2,163 s of it
   own checks            3,083 s    scan 339, standby 120, flat timing 781, clocks 83, idle ratio 1,749, rest 11
   make signoff         19,032 s    (5 h 17 min), exit 2 for the flat-timing step

Nothing else ran beside the site's flow, and it took 1.5 times r29's 3,652 s on the same thread counts, its detailed
route most of it (3,583 s; r24's was 2,101 s). From 12:04 to 14:30 UTC the trials
below shared the cores with the top's flow and its sign-off (each ECO on two threads and its reroute on eight, and two sign-off
runs of slack and clocks), so the top's times are not this machine's alone. ``make signoff`` ran 5 h 17 min, within the 5.5 hours aimed
at, with 11 steps passed and one failed (flat timing).

The site's flat-timing miss: four trials
========================================

The flat-timing check times the cells on the kit's Liberty (revision 0.1.4) with sign-off's parasitics; it has
failed since r21 on the site's worst path, ``_31877_/Q`` to the enable of the clock gate ``_31490_``, which sign-off
meets on its copy of the Liberty (revision 0.1.3) by +0.083 ns. The site's own flow reads the path as the check does.

The cause, read in r30's site ECO log and reports: the ECO's setup repair ended at +0.056 ns in its own view, and its
extraction after the reroute read -0.056 ns on the path (func, slow, TNS -0.112 ns). The ECO's view of every net whose
cells it changed is a placement estimate, and the repair counts on those estimates; the path also starts 0.79 ns after
the clock reaches the gate (launch at 2.74 ns, gate at 1.95 ns at the slow corner), which the tree builder leaves and
the ECO's clock-gate steps did not treat, since they look for gates above the end of a path and this end is a gate.

Each trial is a scratch clone of commit ``d6db4a9`` with r30's site build folder copied in up to ``9_route.odb``, so
that ``make LEVEL=seq_site eco final`` reran the ECO and the final stage. Figures are the ECO's extraction after the
reroute (kit's Liberty, func, slow corner):

.. code-block:: text

   trial  change                                                   ECO's view   after reroute   TNS
   r30    the flow as committed                                    +0.056       -0.056          -0.112
   A      site setup margin 0.15 ns (0.05)                         +0.118       -0.054          -0.100
   B      a second ECO round, on r30's routed ECO database          +0.053       -0.027          -0.035
   C      in the session, the extraction read again after the      +0.054       -0.147          -0.262
          setup repair, and the repair run again (three rounds)
   D      a clock gate whose own enable misses setup may take       +0.056       -0.004          -0.004
          up to five buffers ahead of its clock pin

- A: a larger margin gave the repair more work on the same estimates (44 cells resized, 8 buffers), and the path did
  not move.
- B: the second round started from the extraction (-0.056 ns in its view, as the check reads) and resized three
  cells, added one buffer and swapped four pins; the path gained 0.03 ns of the 0.109 ns that the view promised.
  ``signoff run signoff/seq_site.toml --only slack,clocks`` on B's layout: both passed (setup +0.090 ns, hold +0.070
  ns; clocks 15 of 15).
- C: read again after the first repair, the path stood at -0.086 ns, not +0.056 ns; two more rounds took it to
  +0.054 ns in the view, and the reroute to -0.147 ns: the net of ``rebuffer16365/X`` grew from 0.10 to 0.15 pF.
  Reading the extraction again within the session does not replace a routed round.
- D: ``_31490_`` took three buffers ahead of its clock pin (worst setup in the ECO's view -0.329 to -0.317 ns, TNS
  -5.82 to -5.55 ns before the repair), and three more gates took one to four; the path to ``_31490_`` met after
  the reroute, and the worst path is ``_34782_/Q`` to ``_31837_/D`` at -0.004 ns. ``signoff run signoff/seq_site.toml
  --only slack,clocks`` on D's layout: both passed (setup +0.091 ns, hold +0.063 ns; clocks 15 of 15).

D and B act on different causes, the gate's early clock and the estimate, and the next change to the site's flow is
D with a second ECO round on the routed database. Any change to the site's layout changes its views, so the top has
to be rebuilt and signed off on them: that is a release run of its own, and it was not started in this run's time.
