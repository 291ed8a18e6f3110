==================================================================
r20: the r19 top through its ECO, final stage and sign-off
==================================================================

Run r19 routed the top on the r19 site to 0 violations and was stopped in its first antenna rounds. This run took
that routed database (``9_route_before_antennas.odb``, commit ``3115476``'s flow) through the ECO stage, the final
stage, GDS and a whole ``signoff run``, in a second checkout at ``3115476`` with its own build folder, so that the
top's misses are known at sign-off before the next change to its tree (run r21) is routed.

How it deviated from a clean chain
==================================

The route stage's antenna rounds were skipped: the database before them was copied to ``9_route.odb``, and
``make LEVEL=donghae_seq gds`` started at the ECO stage, whose own antenna session then took the rounds (82, 6 and
2 nets). Every other stage ran as ``make`` runs it, on 14 router threads. The sign-off run was made with ``-j 2``
beside run r21's detailed route, and without ``--record``.

ECO stage
=========

.. code-block:: text

   before (flow's extraction)  setup -1.627 ns (TNS -36.4), hold -0.157 ns (fast); 11 slew, 5 capacitance pins
   clock gates                 2 launching gates moved to earlier nets, 9 capturing gates behind 1 to 5 buf_8:
                               setup -1.627 -> -1.245 ns at the stage's estimate
   repair_timing               -0.764 -> -0.321 ns (3 endpoints left); 3 weak drivers buffered, which the estimate
                               took to positive slack; 91 hold cells; 8 delay cells for shift and standby hold
   routing                     200 nets routed again, 0 violations; antenna rounds 82, 6, 2 nets
   after (flow's extraction)   setup -0.775 ns (TNS -26.9), hold -0.667 ns at the slow corner, -0.121 ns at the
                               fast one; 9 slew, 4 capacitance, 10 fanout pins
   stage time                  4,479 s

The stage's estimate took setup to positive slack, and the routed result read -0.775 ns: its clock-gate moves and
hold cells are judged on placement estimates for the nets that it changes, and the worst paths after it start in
``u_site3`` again. The hold miss at the slow corner appeared in the stage: its repair left no hold miss at its own
estimate, and which of its changes (gate moves, delayed gates, rerouted nets) made it was not traced.

Sign-off
========

``signoff run signoff/donghae_seq.toml -j 2`` on the final layout, 2 h 15 min (the DRC deck alone 8,094 s, beside
run r21's flow):

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 24 passed; failed: antenna, levels, record;
                open: ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

   PASS  lock, size, design, structure, placement, crossings, routing, grid, equiv, lvs, parasitics, corners, sdc,
         macros, bench, power, coverage, rtl, gatesim, mutants, drc, goals
   FAIL  antenna    no net over the ratio; the pending row for the antenna check fails, since nothing fails under it
   FAIL  levels     passes on the r19 site; the pending row for it fails the same way
   FAIL  record     the figures differ from runs/signoff.csv (r09's), since the run was made without --record
   OPEN  slack      setup -0.676 ns (func, slow), u_site3/cfg_rdata[2] to _09924_/D, 59 endpoints;
                    hold -0.616 ns (func and standby, slow), _09093_/Q to _09092_/SCD, 96 endpoints;
                    shift hold -0.651 ns (slow), _10175_/Q to _09431_/SCD; setup -0.604 ns in standby;
                    output hold at site0_code[27] -0.012 ns (typical); recovery and removal pass
   OPEN  electrical 9 slew pins at the slow corner (worst 5.313 ns at _09686_/D and the antenna diode ANTENNA_9/A
                    on its net); 4 capacitance pins (worst _08909_/Q 492.5 fF against 300)
   OPEN  clocks     port registers up to 1.804 ns from the mean arrival (slow; 347 of 415 over 0.5 ns);
                    clock-pin slew passes
   OPEN  ir         VDD passes; VDD_SITE 0.909% (10.9 mV at u_site1, 1,520.96, 956.55), VSS 0.757% (at u_site0)

   figures: synth_cells 6,658, cell_area_um2 332,820, wire_length_um 3,679,700, power_mw 171.4 (the four sites'
            own runs' power included)

Own checks on the same layout, with the run's parasitics (``make`` targets in the second checkout):

.. code-block:: text

   upf-check     pass (408 site outputs, 408 clamps)
   utilisation   top 47.56%, site 52.70%
   clock-report  top clk_vec 412 port registers, 1.458 to 4.151 ns at the slow corner, 2.295 ns off the mean
   flat-timing   FAIL: func slow setup -1.225 ns, hold -1.066 ns; shift hold -1.036 ns (slow), -0.546 ns (fast)
   scan-sim      pass, 40 chains (longest 585 flops, 713 cycles)
   standby-sim   pass
   idle-ratio    pass, 7.34% (standard cells 9.03 mW idle against 123.1 mW at full load)

Three things stand out against the r09 sign-off:

- The top's VDD grid of run r15 passes its IR limit in the workload's window, so the VDD row can go.
- The IR check now reads VDD_SITE and VSS at the sites' own centres (mid-height, 956.55 um), whereas r09's run had
  voltages only at the sites' supply pins. A site's current reaches the top only along its south edge, through
  the site's own TopMetal1 straps, whose drop the site's own run (fed at those south ends, 0.411%) already counts.
  The top's 0.6% share cannot hold that drop; feeding the sites from above as well (TopMetal2 straps across their
  northern half) is the layout's answer, which the plan's supply scheme (Power grid and IR) rules out as written.
- Hold at the slow corner, on scan links (SCD) in every mode, is the worst hold, as in the flow's own figure after
  the ECO.

What it decided
===============

The r19 tree cannot be closed by the ECO stage: its site paths and its slow-corner hold both follow from the sites'
leaves standing 1.8 ns after the top's registers. Run r21 balances the tree instead. The antenna check passes on
the ECO's rounds and the levels check on the r19 site, so those pending rows are removed.
