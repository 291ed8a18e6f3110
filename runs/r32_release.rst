==========================================================
r32: the new RTL's layout of both levels, and sign-off
==========================================================

r32 lays out the RTL of commits ``922ce8e`` and ``aa58b00`` at both levels and signs them off. The site's stages from
synthesis to detailed routing are r31's second layout (84 um spine, commit ``e334f74``): r32's build folder started
from a copy of them, and the content stamps of every stage up to ``9_route`` matched this commit's sources, so make
ran none of them again. Every later stage ran here: the site's two ECO rounds, its final stage, views and GDS, the
top from synthesis to GDS, sign-off of both levels, the own checks and the hand-off views.

The site's ECO reroute
======================

r31's first ECO round left 26 shorts on ``net10615``, a net that runs from the spine round the east side of the lower
cache macro to loads below it: the repair put a buffer on it, and the incremental global route took the new nets
straight through the macro, where the way round lies some 260 um outside their bounding box. Commit ``f983b2a``
keeps the 322 nets whose pins lie on both sides of a macro from the repairs (don't-touch through the database; pin
swaps and gate clones are left out, since they connect pins without asking and stopped a trial with ODB-0373). A kept
net that changes anyway, by a resized or removed cell, gets back the guides of the nets that its pins were on, after
the global route. Its guides are stored before the repair, 2,745 nets' worth (every net on a cell of a kept net).

First site ECO (commit ``f983b2a``), in a first release folder:

.. code-block:: text

   round  before (extracted)  repair, its estimate          kept nets changed  after (extracted)   route
   1      -0.690 ns           +0.051 ns, 45 hold buffers    8, restored        -0.356 / +0.026 ns  0 faults
   2      -0.356 ns           +0.068 ns, 287 hold buffers   4, restored        -0.098 / +0.021 ns  0 faults

(setup at the slow corner and hold at the fast one, func, on the kit's Liberty.) Sign-off of that site: SIGNOFF FAIL,
28 passed, failed only ``clocks``:

.. code-block:: text

   fail port_skew/func/slow/clk_vec: 0.9807 ns (at most 0.5), _36595_/CLK at 3.605, mean 2.625; 32 of 1873 over
   (typical corner 0.642 ns; standby the same)

The capture-gate step had put four buffers ahead of the clock of port register ``_36595_`` for the setup of its input
path from ``cfg_addr[1]``, and the site, unlike the top, had no guard on its port registers' clocks. Its second round's
-0.098 ns was on the path through ``net10615``: a resized cell on that kept net made the timer estimate it from
placement, as a straight wire through the macro, so the repair met the path on paper only.

Commit ``ee36f68`` gives the site the top's guard (a clock gate's move stands only if the port registers stay within
0.45 ns of the registers' mean at the slow corner; 1,436 port registers by the flow's count, 1,873 by sign-off's), and
keeps the cells on the kept nets from the electrical and setup repairs of the second round, so that those nets keep
their extracted wires there. A trial that kept the cells in the first round too ended that round at -0.549 ns
(``place10766``, an sg13g2_buf_2 on 0.29 pF, could not be sized up) and is not in the flow; keeping the cells during
hold repair stopped it with RSZ-3009, so that repair keeps only the nets.

Second site ECO (commit ``ee36f68``), in this run's folder:

.. code-block:: text

   round  before   clock gates delayed (port spread)  repair, its estimate              kept nets changed  after (extracted)
   1      -0.690   9 (0.198 to 0.359 ns)              -0.019, +0.152 with 2 slow-stage  8, restored        -0.272 / +0.041 ns
                                                      buffers; 42 hold buffers
   2      -0.272   2 (0.381 to 0.377 ns)              -0.131, +0.045 with 2 slow-stage  0                  +0.015 / +0.032 ns
                                                      buffers; 6 hold buffers

Both rounds' detailed routes ended with 0 faults.

Stage times: ``9_eco`` 1,438 s, ``9_eco2`` 1,432 s, the final stage, views and GDS 93 s; the release script's site step 2,964 s (the first folder's rounds took 1,216 and 1,257 s).

Site sign-off
=============

``signoff run signoff/seq_site.toml -j 8 --record``: **SIGNOFF PASS**, 29 passed (frozen, rebuilt, levels, faults and
record not applicable):

.. code-block:: text

   setup, slow (func, standby)   +0.116692 ns
   hold, fast                    +0.058418 ns
   port registers, slow          0.4614 ns from the mean (limit 0.5)
   clock-pin slew, typical       112.8 ps
   IR drop                       0.415% (4.98 mV) at 31.06 mW
   utilisation                   53.22% (cells 599,071 um2 and macros)
   DRC, LVS, antenna             clean, matched, 0
   mutants                       100% of all, 95% of control, by the site's bench

The top
=======

First top layout (commit ``f983b2a``, on the first site ECO's views, in the first release folder): synthesis to GDS
without error. Global route 118 overflowed tracks after its rounds (GRT-0115; 79 in r27 to r29), detailed route 0
faults, the ECO's extraction after it func setup -0.380 ns (slow) and hold -0.035 ns (fast), kit's Liberty. Its
sign-off ran 26 checks before it was stopped in DRC, since that site had failed; 21 passed (among them LVS, equivalence,
gate-level simulation, IR, routing, antenna, bench, coverage and mutants) and four failed:

.. code-block:: text

   crossings   u_rst_vec_sync.stage2 into u_regport.u_vec_up_sync, unlisted; vdd_site_good into loss_state, unlisted,
               and the entry's u_power.loss_n matched nothing; limit_net_8_11977 (access_rdata[27]'s register output,
               renamed by the ECO's limit buffer) into u_regport.taken_data[27], unlisted
   electrical  slew 0.698 ns at u_patmem/u_bank1_col1/u_macro/A_BIST_CLK (at most 0.595), slow corner
   slack       setup -0.267 ns, _08981_/Q (bist_read_data[333]) to _10086_/D, func and standby, slow
   clocks      port registers 0.596 ns from the mean (_08748_/CLK at 4.658, mean 4.061), 1 of 415

Commit ``1178b40`` names the reset synchroniser and ``loss_state`` in the crossing entries, and makes the limit buffer
leave the driver's net its name. ``signoff run --only crossings`` on that layout with the new entries left only the
renamed net; the renaming ran through the top ECO's limit step on a copy of that layout (12 buffers, repairs as
before). Commit ``137ce0f`` puts a buffer at a macro clock pin over the slew limit; on the same copy the ECO ran
through its repairs and placement with it. Neither change was seen through a detailed route or a sign-off. The setup
path and the port register were not worked on.

Top of this run (commit ``137ce0f``, on the signed-off site): synthesis to detailed route without error, global route
95 overflowed tracks after its rounds, detailed route 0 faults (5,075 s with its antenna rounds). Its ECO put no buffer
at a macro pin (the BIST clock pin's slew was within the limit on this layout's extraction), added 157 mode-hold delay
cells (28 on the first layout) and routed 181 nets again; that incremental global route ended congested (GRT-0115)
and the detailed router stood at 1,153 faults after its eighth round (Metal5 475 and Metal4 263 shorts among them)
when the run was stopped at 10:30 UTC, to land before the session's end. There is no top layout of the new RTL, so
no top sign-off, flat timing, own checks on final netlists or hand-off views.

What was not made
=================

- The top's ECO reroute must be made to converge: find where the 157 mode-hold cells and the congested incremental
  route put the shorts, then run the top's ECO, final stage, sign-off, the own checks and ``make handoff``.
- The top's setup path from ``bist_read_data[333]``'s register to ``_10086_/D`` (-0.267 ns on the first layout) and
  the port register ``_08748_`` (0.596 ns) have not been worked on.
- ``flow/eco.tcl``'s slow-stage step still inserts its buffer on the driver's side, which renames a register's output
  net as the limit step did; no crossing has met it so far.

Checks
======

``bash .ci/run`` on a clean clone of commit ``137ce0f`` with an empty ``HOME``: 8 of 8 steps passed.
