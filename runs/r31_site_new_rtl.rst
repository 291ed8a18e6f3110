======================================================
r31: the site of the new RTL, with two ECO rounds
======================================================

Four faults needed RTL changes, three in the top and one in the site, and the site's flat-timing miss needed a flow
change. r31 is the new RTL's first layout, of the site only: a first attempt on the old floorplan, two floorplan
trials and a second layout on the changed floorplan, each from synthesis in an empty build folder. The top was not
laid out.

What changed
============

RTL (commits ``922ce8e`` and ``aa58b00``):

- ``site_lookahead``: every demand refill is timed by the buffer it allocated, so refills that overlap are all
  timed, and the count saturates at 255. Before, one refill was timed at a time (a 6-cycle and an 8-cycle refill that
  overlapped read 6) and the 8-bit count wrapped (a 304-cycle refill read 48).
- ``top_regport``: the ``clk_vec`` reset reaches ``clk_reg`` at once through a reset synchroniser of its own, which
  holds the completion synchroniser. The read data is taken on one ``clk_reg`` edge and ``reg_ack`` rises on the next
  only if the completion is still seen. Before, a reset between the completion and ``reg_ack`` let the acknowledge
  rise with the cleared word, and the access was never carried out again.
- ``top_regs``: a site access completes three edges after its capture, and is refused if its site stops being ready
  in that time; a top read waits the same and takes its value again if ``POWER_LOSS`` rises. Before, a read racing a
  power loss returned the clamped 0 with a normal acknowledge.
- ``iso_enable``: each clamp-enable copy takes power control's power-loss state through a synchroniser and keeps a
  state of its own only while its pin input is low and four edges after. Before, a copy that saw the pin rise after
  the clear edge, or a low that power control never saw, stayed clamped while its site ran.

Flow (commit ``a84887d``): the ECO's capture-gate step also delays a clock gate whose own enable is the missing
endpoint, and the site runs a second ECO round from the first one's routed database (``9_eco2``), whose extraction
times the nets that the first round changed. The release script runs the own checks that read only the final layouts
beside the top's sign-off.

First layout, spine of 70 um
============================

The site flow of commit ``196d1f4`` (RTL and flow above, floorplan unchanged) ran from synthesis in an empty build
folder. Its global route ended with congestion after the repair's incremental route (GRT-0115): overflow at the
spine's west end and in gcells of capacity 0 over both macros' corners (x 151 to 180 um, y 900 to 1,036 um), and
the stage ended at WNS -1.42 ns, TNS -54.80 ns (the second layout's, below, ended at -0.08 ns). Three nets (``_11494_``,
``_05216_`` and ``net12373``) were sent down Metal4 across the upper macro's south-west corner, over its Metal4 supply
pins and under the Metal5 straps:

.. code-block:: text

   9_route_drc.rpt (after 64 iterations)   18 Short, 4 Metal Spacing, all within x 195 to 245 um, y 1,006 to 1,064 um
   srcs: net:_11494_ net:VSS / net:_05216_ net:VDD / net:VDD net:net12373 ...
   antenna rounds 1 and 2                  11 and 1 nets over the ratio; router faults 40, then 53

Its ECO started from setup -2.117 ns (TNS -94.02 ns) at the slow corner, and the run was stopped there.

Two trials from synthesis, each in a scratch clone, tested the cause. The congestion report's nets at the spine's
west end include the cache's read data and the site registers' ``refill_max`` bits, beside the macros' 378 Metal2
pins each.

.. code-block:: text

   trial                          global route                           end of stage
   spine 70 um (first layout)     congested (GRT-0115), report 108 items  WNS -1.42 ns, TNS -54.80 ns
   pin-side halo 15 um            congested (GRT-0115)                   stopped
   spine 84 um                    no congestion, no report               WNS -0.08 ns, TNS -0.08 ns

Two other trials, a global-route region adjustment and a routing obstruction on Metal4 over the macros, left the
global router's Metal4 resources (264,670) and the three nets' guides as they were; neither is in the flow. Commit
``e334f74`` sets the spine to 84 um, and ``check-floorplan`` holds every target on its placement.

Second layout, spine of 84 um
=============================

The site flow of commit ``e334f74`` ran from synthesis in an empty build folder (``make abstract``, then ``make
LEVEL=seq_site gds``), with 8 routing threads.

- Global route: no congestion; end of stage WNS -0.08 ns, TNS -0.08 ns (slow corner, kit's Liberty).
- Detailed route: 0 faults after 20 iterations; antenna rounds 28, 2 and 1 nets, then 0 (3,693 s for the stage).
- ECO, first round, on the extraction of the routed database: setup -0.690 ns (TNS -7.13 ns), hold +0.053 ns before.
  The capture-gate step delayed nine clock gates (``_32098_`` took five buffers, -0.692 to -0.445 ns), the setup
  repair ended at +0.051 ns in its view and the hold repair took 56 buffers; 181 nets were routed again.
- That reroute did not close. The incremental global route ended with congestion (GRT-0115), and the detailed router
  left 26 shorts after 64 iterations, all on one net, ``net10615``, against ``VDD`` and ``VSS``. The net runs from
  ``place10615`` in the spine (460, 987 um) to loads below the lower macro (547 to 554, 677 to 680 um), and the
  incremental global route gave it a Metal2 guide straight up through that macro (x 569 to 576 um, y 677 to 965 um),
  where the detailed router then crossed the macro's Metal4 pins and Metal5 straps. The ECO's first antenna round
  routed it again and ended at 40 faults.

The ECO's antenna rounds then routed again: 37 to 40 faults in the first, and 226 in the second when the run was
stopped, about 04:40 UTC. The second ECO round, the final stage, the abstract and the site's sign-off were not
reached.

Two ECO trials on this route, each on a copy of its ``9_route.odb`` in a scratch clone, looked for a fix:

- E, the ECO's incremental global route with ``-congestion_iterations 100``: it still ended congested, with
  ``net10615`` through the lower macro (now at x 324 to 331 um, capacity 0, overflow 1 in each gcell). Stopped
  before its detailed route.
- E2, the nets with pins on both sides of a macro (322 of them, clock nets left out) marked don't-touch through the
  database for the ECO's repairs: the resizer's setup repair stopped with ODB-0373 (it connected a pin to such a net).
- F, the ECO's reroute with no layer adjustment (the stage's hold back 0.4 of Metal2 and 0.3 of Metal3): still
  congested, 31 of its 32 congestion items on ``net10615``, again through the macro. All of that net's pins lie within
  the macro's x range (460 to 554 um against 132 to 818 um), so a way round the macro runs far outside the net's
  bounding box, where the incremental route did not go in any of the trials.

None of them is in the flow. The next change must keep the ECO's reroute of a net that passes a macro off the macro, for
example by routing such nets again with the congestion that the first route left, or by leaving them out of the
repairs through the resizer's own don't-touch list.

What was not made
=================

The top was not laid out on this site, so the top's sign-off, flat timing across the hierarchy, the other own checks
on the final netlists and the hand-off views of the new RTL do not exist yet; release 1.1's (commit ``d6db4a9``) stand
for the old RTL. The site was not signed off: its ECO left routing faults. The next change is in the ECO's reroute,
which must keep a changed net's guide off the macros (or route it again without congestion) before the release run of
both levels.

Function checks
===============

On commit ``e334f74``, ``bash .ci/run`` in a clean clone with an empty ``HOME`` passed 8 of 8 steps in 424 s: the
function checks (lock, design, bench with 12 runs, coverage, mutants), the site to detailed placement with its scan
chains, the early sign-off at both levels, the floorplan check with its failing case, and the unit benches. Earlier
runs of sign-off's checks on these sources:

.. code-block:: text

   donghae_seq bench      16 of 16 items, 12 runs
   donghae_seq coverage   lines 98.7% (969 of 982), branches 98.3% (455 of 463)
   donghae_seq mutants    27 of 30 (before late_returns' new phase 26 of 30; mutant 25 caught by it),
                          control 18 of 20; survivors 18, 22, 23 (all), 90, 92 (control)
   make unit-sim          clamp_enable, site requests and refill_max pass (16 s)

Each new test failed on the RTL before its fix (run by hand with the old files):

.. code-block:: text

   resets         reg_ack rose while rst_vec_n is low for the access to register 0x004; LOAD_LINE 0 after the write
   power_glitch   site 1 ROUND_TRIP read with the supply lost 112.5 ns in: 0x00000000 and SITE_REFUSED 0 (7 of 75)
   clamp_enable   copy 0 iso_en 1, power control's 0, 10 edges after the last pin change
   refill_max     REFILL_MAX 6, the longest demand refill at the ports took 7 cycles; 48 for a 304-cycle refill

The ``clamp_enable`` failure was seen on a copy of the bench wired to the old copy's ports (the old ``iso_enable``
took the CLEAR strobe and had no ``loss_state`` input), kept outside the repository.

Wall times
==========

.. code-block:: text

   first layout (spine 70)   synthesis to global route 8 min; detailed route 64 iterations; stopped in its ECO
   second layout (spine 84)  synthesis to global route 8 min; detailed route with antenna rounds 3,693 s; first ECO
                             round from 03:49 UTC, stopped in its antenna rounds about 04:40 UTC
