=======================================================
r29: release run of commit d6db4a9
=======================================================

The release run of the project: a clean clone of commit ``d6db4a9`` beside the project's lock, an empty build folder,
``make signoff`` and ``make handoff HANDOFF_TOP_RUN=r29 HANDOFF_SITE_RUN=r29`` as the README gives them, and ``make
ci`` in a second clean clone of the same commit, beside it. The changes since r28 are all in the top's ECO
(``flow/donghae_seq_eco.tcl``), and were judged in trials on r28's own databases.

The trials
==========

Each trial is a scratch clone of the project with r28's build folders copied in up to the routed database
(``9_route.odb`` and its SPEF files), so that ``make`` reran the top's ECO, final stage and GDS only. The stages
before the ECO repeat: with commit ``68ccaaa``'s files the site's and the top's detailed placements came out byte for
byte r28's. Each trial's layout was judged by ``signoff run signoff/donghae_seq.toml --only slack,clocks,electrical``
with its own ``--out``. A trial is not a sign-off; the figures below are its checks' items.

The causes, read on r28's databases
-----------------------------------

- The mean. Sign-off holds each port register within 0.5 ns of the mean clock arrival of all the top's registers,
  as the SDC helper measures it (``mean_clock_arrival``: every register but the macros and the clock gates, midway
  between the early and the late arrival). On r28's final layout that mean was 3.976 ns (1,816 registers), and the
  port registers' own mean 4.249 ns (412 registers, 3.843 to 4.582 ns). The tree stage and r28's ECO had balanced the
  port registers against their own mean: 0.297 ns off it in the ECO's view, 0.606 ns off sign-off's.
- The ECO's view. A session that replicated the ECO on r28's route showed the loader gate's branch 0.105 ns early
  after ``delay_capture_gates`` (``clkbuf_0_loader_clk_copy1/X`` at 3.194 ns against 3.299 ns extracted): its undone
  trials leave their nets on the resizer's placement estimates. The electrical repair's round trip of the antenna
  diodes does the same to every net with a diode, among them ``u_site3/busy`` (0.67 pF), so the setup repair read
  the path to ``_10204_/D`` as met. And a net that gains a pin by a re-tap keeps its SPEF network, in which the new
  pin has no wire (the re-tap of ``_08507__copy1`` changed no arrival at all in the session).
  ``est::estimate_parasitic_net`` leaves a net that a SPEF annotates as it is, which was checked in the same way.
- The setup path. ``u_site3/busy`` reaches ``_10204_``, the enable register of site 3's clock gate, over a clamp
  1,968 um from the site pin. The register takes the clock ahead of the site lead (0.96 ns), as the gate does. The
  path held -0.110 ns at sign-off; nothing in the ECO's view showed it once the diodes were back.

The trials, in order
--------------------

.. code-block:: text

   trial  change                                                 setup      hold (worst)       port registers
   r28    (release 1.0)                                          -0.110     -0.010 shift fast  0.606 (late)
   A      balance against the registers' mean; late gates        -0.114     -0.050 fast, all   0.482
          re-tapped on the ECO's view as it was                             three modes
   B, C   SPEF read again, changed nets estimated through the    stopped: no arrival at site_lead_0/X (the
          resizer; B climbed 30 buffers, C 3                     timer was not updated before the step's read)
   D      B with the update; setup repaired again on that view    +0.180    +0.010             0.605 (late)
   E      every gate on a late register's path, judged by the   stopped in its route; the ECO's own view after
          latest register                                        the balance read 0.525 ns
   F      E with the gate's own net estimated on both sides      +0.252     -0.094 shift fast  0.423
   G      F with hold repaired in shift and standby in the       +0.252     +0.066 fast        0.424
          ECO's session
   H      G with the functional setup repair once more after     (below)
          the modes (commit d6db4a9)

Figures are sign-off's items in ns: setup in func at the slow corner (``u_site3/busy`` to ``_10204_/D`` in every
trial that missed it), the worst hold item, and the port registers' offset from the mean in func at the slow corner.
Electrical passed in every trial that reached sign-off.

- A put three gates on ``clknet_0_loader_clk_copy1`` on a view that saw none of their load; routed,
  ``clkbuf_1_1_0_loader_clk_copy1`` came 0.18 ns later (3.572 to 3.755 ns), and the hold misses were the capture
  registers behind it (``_09341_/Q`` to ``_09518_/SCD``, -0.050 ns at the fast corner).
- D: once the view was read again, the second setup repair mended the path to ``_10204_/D`` by resizing two cells;
  the register step (up to four buffers ahead of a lone register's clock pin) found nothing left to do. Its late step
  took the nearest gate only and judged each move by the worse side, where the early side (3.212 ns against a mean
  of 3.983 ns) hid every late move.
- F moved the loader gate copy ``u_gate_loader/u_gate/u_cell_copy1`` from ``clknet_4_8_0_top_clk_vec`` to
  ``clknet_3_4_1_top_clk_vec`` (0.615 to 0.375 ns from the latest port register to the mean in the ECO's view; 0.384
  ns after the early groups' buffers). The move and the re-tap of ``_08507__copy1`` took the scan link
  ``_09169_/Q`` to ``_10087_/SCD`` from +0.233 ns of shift hold before the ECO to -0.094 ns: its capture register
  takes ``clk_reg`` in func, where the link is not timed, and ``clk_vec`` through the test clock mux in shift.
- G repaired hold in shift (from -0.347 to -0.208 ns in the ECO's view; the rest went to the ECO's mode delay cells)
  and standby (-0.034 to +0.051 ns), and func setup fell to -0.033 ns in the view; the flow's extraction after the
  reroute read +0.103 ns, and sign-off passed every item of slack, clocks and electrical.
- H adds the functional setup repair right after the modes (+0.102 ns in the ECO's view). Its sign-off items:
  slack 57 of 57 (setup +0.280 ns at ``u_site2/cfg_rdata[18]`` to ``_09940_/D``, hold +0.064 ns), clocks 21 of 21
  (0.425 ns, ``_08688_/CLK`` at 4.334 ns against a mean of 3.909 ns), electrical 28 of 28. H is commit
  ``d6db4a9``.

Two trials (A and D's first runs) shared the cores with each other, and F, G and H with each other and, for G and H,
with this release run's site flow; the ECO stage took 2,723 s (G) and 3,302 s (H) so, against 1,339 s for r28's.
Killing trial E's make by a pattern also ended the makes of D and F; their ECO sessions ran on to the end, and
their final stages were run by hand with ``make``.

The run
=======

``make ci`` in the second clone passed (476 s). ``make signoff`` (``scripts/release_run.sh``):

- The site repeated r19's figures: SIGNOFF PASS, 29 passed with the lock compared, setup +0.083371 ns, hold
  +0.061433 ns. ``signoff run signoff/seq_site.toml --release`` on the same layout, with its own ``--out``: SIGNOFF
  PASS, 30 passed.
- The top went from synthesis to GDS without error, on r28's route (first global route 79 overflowed tracks,
  antenna rounds 42, 3 and 0 nets, 0 violations). Its ECO repeated trial H line for line: one gate re-tapped by
  setup, the loader gate copy moved one buffer up, 7 balance buffers, a second setup repair of 2 resized cells,
  shift and standby hold repaired in the session, func setup +0.102 ns after it, antenna rounds 9 and 0 nets. The
  flow's extraction after the ECO: func setup +0.122 ns, hold +0.186 ns (slow) and +0.032 ns (fast); shift hold
  -0.002 ns (fast) on the kit's Liberty.
- ``signoff run signoff/donghae_seq.toml -j 12 --record``: **SIGNOFF PASS**, 30 passed (frozen, rebuilt, faults and
  record not applicable), nothing pending:

.. code-block:: text

   setup, func, slow          +0.280283 ns   u_site2/cfg_rdata[18] to _09940_/D
   hold, worst (fast)         +0.063524 ns   _09190_/Q to u_patmem/u_bank0_col1/u_macro/A_DIN[17]
   port registers, slow       0.42488 ns     _08688_/CLK at 4.334, mean 3.909; 0 of 415 over (func, standby)
   port registers, shift      0.4741 ns      (limit 1.2)
   clock-pin slew, typical    118.034 ps     (limit 150)
   IR                         VDD 0.361%, VDD_SITE 0.132%, VSS 0.482%
   DRC, LVS, antenna          0, matched, 0 nets
   mutants                    27 of 30, control 18 of 20

Against r28:

.. code-block:: text

                                         r28 (359908a)              r29 (d6db4a9)
   setup, func, slow                     -0.110 ns (1 endpoint)     +0.280 ns
   hold, worst                           -0.010 ns (shift, fast)    +0.064 ns (fast)
   port registers from the mean, slow    0.606 ns (late side)       0.425 ns
   flow's setup after the ECO, slow      -0.132 ns                  +0.122 ns

Own checks and wall times
-------------------------

On r29's final netlists and layouts, with sign-off's parasitics: ``scan-sim`` passed (40 chains, the longest 585
flops, 713 cycles), ``standby-sim`` passed, and ``flat-timing`` failed on one figure, func setup -0.056 ns at the
slow corner inside ``u_site1`` (``_31877_/Q`` to ``_31490_/GATE``, TNS -0.448 ns), the site's worst path, which
sign-off meets by +0.083 ns on its copy of the Liberty; the other modes and corners met, and the partition ports met
(setup +0.214 ns, hold +0.028 ns). ``clock-report`` gave the top's 412 port registers on ``clk_vec`` between 3.606
and 4.254 ns at the slow corner.

Wall times of ``make signoff`` (``build/release/times.txt``):

.. code-block:: text

   site_flow             3,652 s
   top_flow              4,158 s    signoff_seq_site beside it, 4,158 s
   signoff_donghae_seq   1,233 s
   scan_sim                147 s    standby_sim 58 s, flat_timing 307 s, clock_report 40 s
   idle_ratio              623 s    upf_check 1 s, utilisation 2 s, ir_maps 2 s

The machine was replaced while ``make handoff`` ran, and the build folder went with it: the hand-off's result and
the logs of ``idle-ratio``, ``upf-check``, ``utilisation`` and ``ir-maps`` were not read. r30 repeats the release
run of the same commit on the new machine, with the hand-off (``runs/r30_release_repeat.rst``).

