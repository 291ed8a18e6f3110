==========================================
r06: the top's first pass on the routed site
==========================================

This run took ``donghae_seq`` from synthesis to detailed routing on the views of the routed site from r05. It carries
the RTL change for the south clamps, fixes the root clock gates in the floorplan, and met four flow faults on the
way.

South clamp enable
==================

In r04 the top missed -0.34 ns because ``iso_en`` crossed the die from power control in the north strip to the
south clamps of every site's vector outputs. Each site's south clamps now take a local copy of the enable
(``iso_enable``), which registers the same next value as power control's isolation flop and has its own power-loss
flop on the same pin condition. Synthesis keeps the copies apart (without that, generic optimisation merged the
four into one). The placer first put the copies in the bus channel, next to their input, and repair then dropped a
buffer of the enable tree onto a site, which the detailed placer could not move to a row (DPL-0036). The floorplan now
fixes each copy, with the gate that forms the enable, in the south strip below the middle of its site.

.. code-block:: text

   r04  donghae_seq  6_dplace  wns -0.34  (iso register -> 2.4 mm -> u_clamp_site3 -> site3_code[29])
   r06  donghae_seq  6_dplace  wns +0.22  worst hold -1.39 (ideal clocks, before any hold repair)

The root gate of each site and its enable register (with the inverter between them where the enable resets to 1)
are fixed in the bus channel beside the site's clock pin.

Flow faults
===========

- **Buffers between a site and its clamps.** Placement repair buffered two site outputs before their clamps, so
  always-on cells took inputs that float in standby (found by the UPF check). A don't-touch on those nets then
  stopped setup repair after the tree with ODB-0373. The flow now takes such buffers out after every repair, by
  moving their loads back to the site's net.
- **remove_buffers.** The first version of that step passed the buffers' names to ``remove_buffers``, which matched
  none of them and removed all 4,975 buffers of the design instead (RSZ-0026). It now edits the netlist itself.
- **Routability loop.** With the sites' abstracts blocking Metal1 to TopMetal1 over most of the core, global
  placement's routability mode ran 4,430 iterations at an overflow of 0.70 without settling. The top now places for
  timing only; the same netlist placed in under three minutes.
- **Global route.** The bus channel keeps tiles over capacity by one or two tracks (4,304 in all, at most 13 on any
  layer), and each extra iteration of the global router took about a minute; 45 iterations had not cleared them, and
  lowering the capacity reduction to 0.2, 0.1 and 0.05 did not clear them either. With ten iterations allowed, the
  repair reached -0.17 ns setup and -0.48 ns hold (one scan-data pin) at global route, and antenna repair (319
  violations, then 90, and 161 diodes) then went on rerouting into the same overflow for over 25 minutes. The top now
  stops the first route after three iterations, each incremental route after two, and lets antenna repair accept
  the overflow; the detailed router takes the rest. With that setting the stage ended in 21 minutes:

  .. code-block:: text

     8_groute  wns -0.16  tns -1.70  worst hold -0.46 (both corners, global-route wires)
               overflow left to the detailed router: 4,297 (at most 14 on any layer); 0 antenna violations

Clock tree
==========

.. code-block:: text

   7_cts   wns -0.48  tns -6.88  worst hold -0.85 (both corners, estimated wires)
   RSZ-0064 Unable to repair all hold checks within margin; 2 hold buffers inserted for 1,696 endpoints

The worst hold path runs between two registers of the request pipeline on different clock gates. The capture
branch crosses the spine through two repair buffers on the clock net (``wire10206``, ``wire10209``, 0.75 ns each)
and arrives at 4.14 ns at the fast corner, against 2.28 ns for the launch. The gate behind it clocks 266 registers
spread along the spine. Hold repair cannot add 0.85 ns on paths whose setup is held by other launches into the
same register, so it inserted two buffers. The tree of that gate has to be built with the spine in mind (a trunk
along the spine, or the gate split by column) before hold can close.

Simulations on the routed site
==============================

With the final site netlist (``build/seq_site/10_final.v``) and the top's netlist written from its global-route
database:

.. code-block:: text

   scripts/scan_shift.sh   chains: 40 passed, 0 failed   (713 cycles at 40 ns, 238 s)
   scripts/standby_sim.sh  BENCH FAIL: scan_out unknown: ...xxxx00xx (cycle 8, 68.592 ns), 20 errors, STANDBY SIM FAIL

The standby bench checks every top output from reset on. Now that the top's chains are stitched, ``scan_out[7:0]``
carry the last register of each top chain, and those registers have no reset, so the ports are unknown until a
value is shifted or captured into them. The site chains already had this, and the bench checks them only while the
clamps hold them. Ending each top chain on a register with a reset would make the ports known after reset; the
bench's rule was not changed.

Not reached in this run
=======================

The top's detailed route started from this global route and had reached half of its first iteration (5,903
violations) when the pass ended. GDS, the top's sign-off run, flat timing, the idle ratio and the standby and
scan-shift simulations on the final top netlist are still to run.
