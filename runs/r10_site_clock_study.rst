==========================================
r10: the site's clock tree, studied at the tree stage
==========================================

Six trials of the clock-tree stage of ``seq_site``, each from a copy of the r07 placement (``6_dplace.odb``) with a
modified copy of ``flow/clock_tree.tcl``, on four threads. Nothing here went through routing or sign-off, and no
flow file was changed by it: it decides the tree for the next rebuild of the site. Arrivals are ``arrival_max_rise``
at the registers' clock pins at the slow corner, with estimated wires and the flow's 5% derates.

What the spread is
==================

r07's ``7_cts_skew.txt`` comes from ``report_clock_latency`` with both corners loaded, so its "0.92 to 2.68 ns"
pairs the fast corner's earliest arrival with the slow corner's latest. One corner at a time:

.. code-block:: text

   tree stage, slow     2.101 .. 2.678 ns   spread 0.577   mean 2.439
   tree stage, fast     1.045 .. 1.431 ns   spread 0.386
   routed r07, slow     2.221 .. 2.920 ns   spread 0.699   (the flow's own timing on 10_final.odb and 10_final.spef)

In that routed timing ``_31877_`` and ``_31857_``, the ends of sign-off's worst setup path, both arrive at 2.399 ns.
Sign-off's -0.852 ns there comes from the hold delay cells on the path and from the 5% derates on about 2.4 ns of
insertion, not from skew between the two registers.

Cause
=====

Of the 0.577 ns, 0.520 comes out of ``clock_tree_synthesis`` itself; the leaf-buffer move adds 0.04 ns and
legalisation 0.02 ns.

- The register tree gives both branches of each level the same number of sinks, but 839 of the 1,301 registers
  without a clock gate lie north of the data macros and 278 south of them. Northern clusters hang on southern
  branches whose buffers stand just under the lower macro, and their nets cross both macros unbuffered:
  ``clkbuf_5_3_0_clk_vec_regs`` 954 um, ``clkbuf_5_4_0_clk_vec_regs`` 865 um, ``clkbuf_5_5_0_clk_vec_regs`` 836 um.
  ``_31797_`` arrives at 2.626 ns and ``_31730_``, 92 um from it on a northern branch, at 2.101 ns.
- The 75 clock gates and 8 data macros' clock pins share one tree in clusters of four up to 1,451 um across
  (``clknet_2_3_0_clk_vec`` is 1,265 um). Gate clock pins arrive between 1.487 and 2.117 ns, and balancing then adds
  up to seven delay buffers ahead of a gate.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spread, min/mean/max (ns)
     - Hold cells
     - WNS / TNS (ns)
   * - base
     - none (reproduced r07's stage log)
     - 0.577, 2.101/2.439/2.678
     - 1,499
     - -0.13 / -0.38
   * - T1
     - ``-no_obstruction_aware``
     - 0.500
     - 1,444
     - -0.08 / -0.09
   * - T2
     - ``-macro_clustering_size 4 -macro_clustering_max_diameter 120``
     - 0.553
     - 1,386
     - -0.01 / -0.01
   * - T3
     - ``-clustering_unbalance_ratio 1.0``
     - identical to base
     -
     -
   * - T4
     - T2, and the registers north and south of the macros' middle each behind a ``sg13g2_buf_16`` of their own
     - 0.391 (mean up 0.33 ns)
     - 1,514
     - -0.06 / -0.06
   * - T5
     - T2, three such bands (north, beside and between the macros, south), a buffer every 200 um for 100
     - 0.489 (0.226 straight after the tree builder)
     - 1,366
     - met
   * - T6
     - T5, with the leaf-buffer move kept only for a buffer that stands on a macro
     - 0.249, 2.321/2.440/2.570
     - 1,251
     - -0.07 / -0.12

In T5 the leaf-buffer move shifted 37 buffers by up to 536 um, one of them not a leaf, and lengthened their parents'
nets where the tree builder did not see them (0.226 to 0.473 ns). In T6 no buffer stood on a macro, so none moved;
the fast corner spread 1.187 to 1.370 ns, the worst clock-pin slew at the slow corner was 0.180 ns (0.245 in base),
and hold cells on D pins fell from 290 to 3. T6's worst setup (-0.07 ns, ``_36160_`` to ``_31490_/GATE``) again has
a hold delay cell (``hold15233``) on a net that also feeds the setup-critical cone, as sign-off's -0.852 ns does: a
tighter tree makes that rarer but does not stop it.

Decision and what is not known
==============================

The next rebuild of the site takes T6: three clock bands, macro clusters of four within 120 um, a buffer every
200 um, and the leaf move only for buffers on a macro, with the top keeping its present tree through its settings.
Not run: routing, extraction and sign-off of any trial (r07's spread grew from 0.58 to 0.70 ns once routed), the top
with these changes, and separating the 200 um spacing from the third band. Not tried: ``-balance_levels``,
``-apply_ndr``, clock-gate placement, and taking the data macros' clock pins off the tree, which balancing delays to
2.6 to 2.7 ns against a register mean of 2.44 ns.
