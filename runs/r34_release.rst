=========================================================
r34: both levels of the lookahead mend, laid out afresh
=========================================================

r34 lays out the RTL of commit ``c1ed16c``, whose site lookahead restarts its walk pointer after the start line at
every start, at both levels from synthesis, in a clone of commit ``1fff89d`` (the site's detailed route on 12
threads). The top's ECO takes sign-off's port registers from commit ``c7bbfb2`` on. The run stopped in the top's
second ECO round, when the machine was shut down; its build folder was lost with the machine. This record gives what
had run by then. r35 (``r35_release.rst``) lays out the same sources again from an empty build.

The mend and its test
=====================

Before ``c1ed16c`` the walk pointer, while the site was not running, held the line after the previous run's last
issue line. A start moves the issue line and raises ``running`` on one edge, and a stale pointer that lay after the
new start line and inside the new window was kept, so the lines between were never probed. The lookahead now
registers ``running`` and restarts the pointer in the first running cycle, in which the walk makes no probe.

``make unit-sim`` runs ``walk_start`` on the site alone: a run halted in line 872, the lines from 870 invalidated,
and a match program started at line 870 whose answer comes after four passes.

.. code-block:: text

   RTL              requests after the start (d: demand)          stall cycles after the exit   STALL_COUNT
   before c1ed16c   870d 874 871d 875 876 872d 873d 877 ...       7                             22
   c1ed16c          870d 871 872 873 874 875 876 877 ...          0                             0

The site's function checks on the new RTL (``signoff run signoff/seq_site.toml --only
design,bench,coverage,mutants``): bench 15 of 15, coverage 99.3% of lines and 98.5% of branches by the top bench
alone, mutants 100% of all and 85% of control by the top bench alone (90% with the unit bench). Two control mutants
survived: 107, the site cache's ``fill_first`` mutant argued equivalent in r14 (then numbered 106), and 99, the
lookahead's ``!demand`` stuck at 1 in ``send_walk``, which the change of draw brought in. Since the walk makes no
probe in the first running cycle, no test met a demand with a walk probe of another line. Commit ``a0c6f2a`` adds
``demand_during_walk`` to the unit bench and to the site's extra bench in sign-off: the top-side model holds the
credits back so that the walk waits on a missing line, a line one to four lines behind it is invalidated while it
plays, and the credits come back during the miss. On the RTL the walk's line is the next request after the demand;
on mutant 99, made by hand, the walk passed over it and lines 9, 13 and 17 came on demand (16 misses). Sign-off's
mutant run on the site's benches then caught 99, leaving 107.

Site
====

.. code-block:: text

   stage                          r34                                    r32's layout
   synthesis to global route      9 min, setup -0.21 ns at its end       8 min, -0.08 ns
   detailed route                 1,815 s (12 threads), 0 faults         3,693 s (8 threads), 0 faults
   ECO round 1                    -0.688 -> +0.040 ns on its view; 2     -0.690 -> -0.019 / +0.152 ns; 9
                                  gates re-tapped, 11 delayed, 6 hold    gates delayed, 42 hold buffers
                                  buffers; 738 s, 0 faults
   ECO round 2                    -0.210 (extracted) -> +0.051 ns on     -0.272 -> +0.045 ns; 6 hold buffers
                                  its view; 3 hold buffers; 474 s, 0
                                  faults

(setup at the slow corner, func, on the kit's Liberty.)

``signoff run signoff/seq_site.toml -j 8 --record`` (1,173 s): **SIGNOFF PASS**, 29 passed (frozen, rebuilt,
levels, faults and record not applicable).

.. code-block:: text

   figure                         r34                       r32
   setup, slow (func, standby)    +0.070574 ns              +0.116692 ns
   hold, fast                     +0.069665 ns              +0.058418 ns
   port registers, slow           0.4527 ns from the mean   0.4614 ns (limit 0.5)
   clock-pin slew, typical        119.6 ps                  112.8 ps
   IR drop                        0.419% (5.02 mV)          0.415% (4.98 mV)
   power                          31.32 mW                  31.06 mW
   utilisation                    53.30%                    53.22%
   cell area                      600,441 um2               599,071 um2
   logic cells                    18,983                    18,906
   mutants, all and control       100% and 95%              100% and 95%
   coverage, lines and branches   99.64% and 99.62%         99.63% and 99.62%
   DRC, LVS, antenna              clean, matched, 0         clean, matched, 0

The first pass of the site's second ECO round stopped in ``repair_design`` with RSZ-3006: the resizer would buffer
ahead of the loads of ``net10286``, and one of them, ``wire16491``, sits on a net across a macro, whose cells the
second round keeps from the repairs. Commit ``3c2195a`` runs the electrical repair again with the cells free and
the nets kept when that happens. A scratch run of the second round on the first round's database showed the retry
(1 buffer on 2 nets, then setup repair from -0.210 to +0.051 ns on the ECO's view) and was stopped there. The
change to ``flow/eco.tcl`` made the first round run again (719 s against 738), and its database came out byte for
byte the same as the first pass's.

Top
===

The top was synthesised and laid out on r34's site views from commit ``3c2195a`` on.

.. code-block:: text

   stage                          r34                                    r32's second top layout (reused by r33)
   synthesis to the tree          2 min                                  3 min
   global route                   1,556 s; 59 tracks over after its      1,814 s; 95 tracks
                                  rounds; setup +0.05 ns, hold +0.10 ns  setup -0.06 ns, hold +0.07 ns
   detailed route                 3,881 s (14 threads), 0 faults;        5,075 s, 0 faults
                                  antenna rounds 55, 7, then 0 nets
   ECO round 1                    2,339 s; port registers 0.691 ns from
                                  the mean (8 over) -> 0.302 ns slow,
                                  0.174 ns fast (415 registers); 3
                                  gates moved, 10 limit buffers, 1 macro
                                  clock buffer; setup +0.094 ns on its
                                  view after legalisation
   ECO round 2                    before its edits: port registers
                                  0.407 ns slow, 0.331 ns fast; 199
                                  func hold misses; shift hold -0.191
                                  -> -0.015 ns with 105 hold buffers;
                                  func setup +0.169 ns on its view

What was not made
=================

The top's second ECO round was in its detailed route when the machine stopped. The top's final stage, GDS, sign-off,
the own checks on its final netlist and layout, and the hand-off views of r34 were not made. The site's sign-off and
the top's stages above are the last figures of r34; its databases are gone.
