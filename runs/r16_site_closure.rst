=====================================================
r16: the site rebuilt on the correlated flow
=====================================================

``seq_site`` was built again from the floorplan to GDS with the flow of commit ``0b7bb40`` and signed off
(``signoff run signoff/seq_site.toml --record``). Against r07 the flow changed in four ways, each at the cause
that r07's sign-off run and the r10 and r11 studies found.

- Parasitics and constraints as sign-off reads them (run r11): layer RC of the global-route estimate from the
  extraction rules, scaled 1.12 and 0.88 at the slow and fast corners; the final stage extracts once and writes a
  SPEF for each corner; the SDC is read after the parasitics. The cells stay on the kit's Liberty. With the open
  flow's copy that sign-off reads, the timing-driven placement left 74 nets between the spine and the north band
  that the global router could only take across the upper data macro (2,232 tracks of overflow), so the flow keeps
  the kit's, which reads about 0.15 ns more setup delay than sign-off on the worst paths.
- Clock tree from r10: three bands (north of the data macros, between them, south of them), each behind its own
  buffer, macro clusters of at most 4 within 120 um, and one ``sg13g2_buf_16`` beside the ``clk_vec`` pin, so that
  the pin carries one buffer's input. At a buffer spacing of 200 um the tree left one root buffer driving 32 leaf
  buffers, past the fanout limit of 8, so the spacing stays at 100 um.
- Repair does not use ``sg13g2_buf_1`` at either level (the scan-enable tree of r07 and the top's worst paths of
  r09 were chains of it). ``max_fanout`` stays 8: it is the kit's Liberty limit and sign-off's rule on IHP, clocks
  included.
- Hold is repaired in shift and standby after func, at the tree and at global route, each mode from its own SDC,
  with the setup margin kept, and func setup is checked and repaired again afterwards. The data macros' address
  and data inputs get their hold repaired ahead of the rest.

Build
=====

.. code-block:: text

   7_cts       Clock pin buffer: sg13g2_buf_16 at (281.76, 1801.84)
               Clock band north: 870 sinks / middle: 172 sinks / south: 343 sinks
               [INFO RSZ-0032] Inserted 998 hold buffers.        (tree stage, placement estimate)
   8_groute    wns -2.72 ns before repair; after repair -0.03 ns, hold +0.10 ns in every mode
               [INFO RSZ-0032] Inserted 29 hold buffers.         (the old estimate asked for 296, run r11)
   9_route     0 violations, antenna rounds 13 -> 2 -> 0 nets
   10_final    wns -0.40 ns, hold +0.06 ns (flow's own, correlated extraction); 53% utilisation

Stage wall times (8 router threads, other jobs on the machine): global placement 290 s, detailed placement 42 s,
clock tree 433 s, global route 549 s, detailed route with three antenna rounds 6,605 s, final 67 s, abstract 54 s
for three corners, GDS 10 s.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - r07
     - r16
   * - setup, slow
     - -0.852 ns, 76 endpoints, through two hold delay cells
     - -0.302 ns, 20 endpoints, port path ``cfg_addr[1]`` to ``_36002_/D``
   * - hold
     - -0.015 ns (B_ADDR, fast), -0.013 ns (A_DIN, slow)
     - passes in every mode and corner
   * - clocks
     - clock-pin slew 265 ps on 16 pins
     - passes
   * - electrical
     - 3 slew pins on the scan-enable tree
     - passes
   * - routing, antenna, LVS, IR, power, grid, crossings
     - pass
     - pass

The remaining setup miss is an input-budget path. ``cfg_addr[1]`` arrives 4.0 ns after the mean clock arrival, runs
through the configuration decode and ends in a ``nand4_1`` that drives 37 fF at 0.70 ns of slew. Repair at global
route left it at -0.03 ns in its estimate, and the extracted wires and the kit's Liberty against sign-off's account
for the rest. The ECO stage, now in the chain but not yet run on this layout, is where it goes next.

In the recorded run, electrical and clocks read FAIL only because r07's pending rows were still listed ("remove the
row"); the rows are now removed. Flat timing, the scan and standby simulations and the idle ratio were not run on
this layout, and the top has not been built on it.
