==================================================
r11: the flow's routed timing against sign-off's
==================================================

The flow's own timing of the routed r07 site and r09 top disagreed with the sign-off runs on the same layouts. The
site's final report read -0.51 ns setup where sign-off read -0.852 ns, and the top's -0.68 ns where sign-off read
-1.242 ns. The ECO stage's report (run r05) put hold at the site's data macros near -0.96 ns, where sign-off
finds a few picoseconds. We timed the cached r07 and r09 databases again in the flow's own session setup,
endpoint by endpoint against sign-off's slacks, changing one thing at a time. No database was rebuilt, and the
fix has not yet been through a full run.

Causes
======

Sign-off extracts once with the same rules as ``final.tcl`` and scales the capacitance by corner. Its three SPEF
files are byte for byte the flow's ``10_final.spef`` below the header, which differs in one line:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

``final.tcl`` read the nominal file into both corners, so setup at the slow corner was optimistic by 0.3 to 0.5 ns on
the worst paths. This is the largest cause.

The flow read the standard cells' Liberty from the kit (revision 0.1.4), and sign-off reads the open flow's copy of
it (revision 0.1.3). The two differ in every input pin's capacitance range and in the last digits of the tables.
With sign-off's parasitics in the flow's session this alone left setup 0.13 to 0.16 ns pessimistic and hold 0.02 to
0.05 ns pessimistic. With both fixed, every endpoint agreed except the port paths, which were off by one constant
per corner (0.158 ns at the top, 0.135 ns at the site). The port delays count from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks when the SDC is read (sign-off help, section timing). The flow read
the SDC before any wire was annotated and so picked another register than sign-off, which reads it after the SPEF.

The global-route estimate used the open flow's per-layer correlation values. Their resistance is 1.4 to 5.8 times
the extraction's, and their vias a tenth of it:

.. code-block:: text

   extraction, nets on one layer   Metal2 0.4378 ohm/um, 17.96 ohm a via (1315 nets)
   flow estimate                   Metal2 2.535 ohm/um, 2 ohm a via

Long nets came out far too slow and vias nearly free, at one capacitance for both corners. On the
site's final netlist the estimate read -1.40 ns of setup against sign-off's -0.852, and it moved hold at the macro
inputs by up to 0.75 ns either way. It asks for the two delay cells on the site's worst setup path (``hold16828``,
``hold16829``), which sign-off's parasitics do not need. The r07 global-route database had been overwritten, so this
was measured on the final netlist rather than replayed.

The ECO stage ran ``extract_parasitics`` and never read the result back, so it timed with no wire parasitics:

.. code-block:: text

   Net clk_vec
    Wire capacitance: 0.0000
   [INFO RSZ-0046] Found 288 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.835 | -47.047 | u_cache/u_data_hi/u_macro/A_DIN[5]

Derates, the site's timing views at the top and the macro views are the same in both, and non-port paths time the
same in one session with two corners as in one session a corner.

Fix
===

``final.tcl`` and ``eco.tcl`` extract once, write a SPEF for each corner with ``adjust_rc`` at sign-off's scale,
and read each with ``read_spef -corner``. The nominal file is still written for the hand-off. Both read the SDC
after the SPEF, and ``global_route.tcl`` after its first routed estimate. ``setup.tcl`` reads the open flow's copy of
the cell Liberty and sets the layer RC per corner. Resistance comes from the extraction rules and the LEF cuts.
Capacitance is a fit of the extracted r07 and r09 nets against their routed lengths, divided by 1.19 (the excess of
the estimate over the extraction that remained on r07), and scaled 1.12 and 0.88.

Results
=======

Slack in ns, functional mode, on the r07 and r09 layouts. The difference is the largest over all endpoints between
the flow's figure and sign-off's.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Flow before
     - Flow after
     - Largest difference before / after
   * - seq_site setup, slow
     - -0.852
     - -0.514
     - -0.852
     - 0.485 / 0.016
   * - seq_site hold, fast
     - -0.015
     - -0.014
     - -0.015
     - 0.061 / 0.011
   * - seq_site hold, slow
     - -0.013
     - -0.125
     - -0.013
     - 0.265 / 0.014
   * - donghae_seq setup, slow
     - -1.242
     - -0.678
     - -1.242
     - 0.564 / 0.018
   * - donghae_seq hold, fast
     - 0.009
     - -0.065
     - 0.009
     - 0.162 / 0.007
   * - donghae_seq hold, slow
     - 0.089
     - 0.000
     - 0.089
     - 0.596 / 0.016
   * - seq_site setup, slow, global-route estimate
     - -0.852
     - -1.401
     - -0.770
     - 1.753 / 1.050
   * - seq_site hold, fast, global-route estimate
     - -0.015
     - -0.178
     - -0.059
     - 0.869 / 0.274
   * - donghae_seq setup, slow, global-route estimate
     - -1.242
     - -0.470
     - -0.469
     - 2.156 / 1.525
   * - donghae_seq hold, fast, global-route estimate
     - 0.009
     - -0.141
     - -0.017
     - 2.048 / 0.739

Shift mode agrees alike (top hold at the fast corner -0.169 in sign-off, -0.242 before, -0.169 after). The ECO's
first report on the site now reads -0.85 ns setup and -0.01 ns hold, like sign-off. Its hold repair, run in memory
only, found 31 endpoints under the 0.1 ns margin and closed them with 50 buffers, leaving setup at -0.852 ns. Before,
it found 288, added 221 cells and still stopped at -0.734 ns (RSZ-0064).

On sign-off's ten worst endpoints of the site the global-route estimate is now within 0.28 ns of sign-off's setup
slack (2.6% of the path) and 0.05 ns of its hold slack at the fast corner, against 0.38 ns and 0.67 ns before. At
the top its hold moved as close, but its setup on the ten worst endpoints is still 0.55 to 0.65 ns optimistic
(about 4.5% of the path), against 1.0 ns before.

We also ran the whole global-route stage, old and patched, on the site's current tree database (``7_cts.odb`` of the
rebuild after r07). The old one reproduced that build's reports exactly. Neither result was routed, and each figure
is the stage's own estimate.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Before repair, setup / hold
     - Hold endpoints found
     - Hold buffers
     - After repair, setup / hold
   * - old
     - -2.44 / -0.38
     - 496
     - 296
     - -0.72 / 0.04
   * - patched
     - -1.91 / -0.04
     - 58
     - 65
     - -0.10 / 0.04

Unchecked
=========

The fix has not been through a full run of either level, and the ECO has not been run to its detailed route. The
layer capacitances are fitted on two layouts, and the 1.19 divisor on the site alone. The top's remaining setup
optimism at global route suggests that its long Metal5 wires want less of that divisor, which we have not tried.
The placement estimate (``set_wire_rc``) keeps the old resistance and was not studied. The site's timing views
are still written from the nominal SPEF at every corner, and sign-off's top run reads them too, so the top's view
of the sites is optimistic at the slow corner in both. Changing ``setup.tcl`` reruns both levels from the
floorplan. The standby mode was not compared.
