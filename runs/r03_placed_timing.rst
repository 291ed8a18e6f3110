======================================
r03: placed timing at both levels
======================================

This run took the site to 950 um, moved two long cones in the RTL, and added setup repair to the placement stages.

Cause and fix
=============

In the cache, a fill chose its victim and wrote its tag in the same cycle as the issue lookup, so the lookup's hit
fed the victim choice and the tag flops. The fill now writes its tag and the set's victim pointer from its own
registered way in its first cycle. Nothing reads that tag earlier, because the filling way is marked invalid until
the fill ends, so no stated latency moves. In the sequencer, every decision that depends on the hit (push, pop, drop
and the next issue address) is now computed for both a hit and a miss, and the hit selects last.

The flow now runs ``repair_design`` after global placement and ``repair_timing -setup`` with a 0.2 ns margin after
detailed placement, followed by a second detailed placement. Hold is left for the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
     - Failing after
   * - seq_site
     - -1.86
     - +0.18
     - 0
     - 0
   * - donghae_seq
     - -0.48
     - +0.21
     - 0
     - 0

Before repair, the new RTL left the site at -0.68 ns with 145 failing endpoints, against -1.00 ns and 912 for the
old RTL at the same width, and repair then needed 63 resized gates and 8 buffers.

Request to SRAM address (R9)
============================

The worst request-to-address path runs from ``g_queue[3].u_queue/candidate_valid`` through the arbiter to
``u_patmem/u_bank0_col3/u_macro/A_ADDR[0]``. It has 10 logic gates and 7 buffers and arrives at 7.53 ns, with a slack
of +1.28 ns with the macro clock on time, or +0.78 ns with the 0.5 ns early macro clock that the plan allows. The wire
to the far column takes 1.86 ns over four buffers, close to the review's estimate of 1.8 ns, and the path closes
because the macro's address setup time is -0.50 ns at the slow corner. Site 3's queue registers were placed near the
die centre rather than beside site 3's pins, which the bus-channel placement should correct.

Left open
=========

The site's register read path, from ``cfg_addr`` through the read multiplexer to the ``cfg_rdata`` flops, depends on
where the placer puts those flops. In two of three trial placements they sat in the south band beside their
multiplexer; in one they sat at the north edge beside their pins and the path missed by 1.86 ns, which repair cannot
recover because the input budget already takes 4.0 ns. A placement region for those flops, a shallower read
multiplexer, or a registered ``cfg`` input at the site's north edge would remove the dependence. The run has no
clock tree, so hold (-0.15 ns in the site, -0.55 ns in the top, ideal clocks) is not yet meaningful.
