=========================================================
r34: both levels of the lookahead mend, laid out afresh
=========================================================

r34 lays out the RTL of commit ``c1ed16c``, whose site lookahead restarts its walk pointer after the start line at
every start, at both levels from synthesis, in a clone of commit ``1fff89d`` (the site's detailed route on 12
threads). The top's ECO takes sign-off's port registers from commit ``c7bbfb2`` on. This record gives what had run
when the run was stopped; the stages that finished are reused by content stamp when ``make signoff`` runs again.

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
lookahead's ``!demand`` stuck at 1 in ``send_walk``, which the change of draw brought in.

Site
====

.. code-block:: text

   stage                     r34          r32's layout (for comparison)
   synthesis to global route 9 min        8 min
   global route, setup       -0.21 ns     -0.08 ns
   detailed route            1,815 s      3,693 s (8 threads)
   ECO round 1, before       -0.688 ns    -0.690 ns

What was not made
=================

Filled in when the run stops.
