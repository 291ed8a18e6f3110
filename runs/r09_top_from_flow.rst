==========================================
r09: the top from the flow, with the chain, clock-mux and crossing fixes
==========================================

This run took ``donghae_seq`` from synthesis to GDS with the flow as committed, on the r07 site's views, after the
fixes that r08's sign-off run called for. Unlike r08, nothing ran outside the flow.

Before the run, the site's own stages were run again on the changed flow files to see whether its layout changes:
the global placement with the new chain rule, the clock tree with the new mux step and the global route all gave
databases identical byte for byte to r07's, so the site stays r07. (A setting that only a level with several sites
reads had been added to the site's settings file after r07; it was taken out again, since by content it made the
site's tree, routes and views stale.)

Power-loss flops and crossings
==============================

r08's crossings check found ``vdd_site_good`` reaching two flops with no name (``_08848_``, ``_09771_``), and its
entry for ``u_power.loss`` matched nothing. A flop set asynchronously maps onto a flop with a reset between two
inverters, and its output net then has no RTL name. The power-loss flops of ``top_power`` and ``iso_enable`` are now
held active low (``loss_n``), which maps onto a reset flop directly; synthesis keeps ``top_power``'s flops apart as
it keeps the clamp-enable copies. Synthesis now gives five flops, ``u_power/loss_n`` and ``u_iso_code0/loss_n`` to
``u_iso_code3/loss_n``, and the crossing entry names them. This is the one RTL change after the freeze; the bench,
coverage and mutants passed on it (``signoff run --only lock,design,bench,coverage,mutants``: 5 passed).

Chain ends
==========

In r08, chain 3 ended on ``_09922_``, a register-port flop that takes ``clk_reg`` in function. A chain now ends on a
flop whose clock does not pass the test clock mux and whose reset, traced back through buffers, is the level's
functional reset, the one that most flops on ``clk_vec`` take (327 flops at the top, the ``rst_n`` port at the
site). ``scripts/check_floorplan.tcl`` judges both; on the damaged copy, whose chain 0 now ends on a flop reset
through an added inverter, it fails as it must:

.. code-block:: text

   MISS  scan chain 0 ends on _35867_, reset from the functional reset rst_n (here damage_reset_inverter/Y)

Test clock mux
==============

In r08 the tree builder took the test input of ``u_clk_reg_mux`` as one more sink of ``clk_vec`` and balanced it to
the full insertion of the top's registers (7.4 ns through 40 delay buffers), so that in shift mode the register-port
flops took ``clk_vec`` 4.7 ns after the rest: shift hold -3.67 ns and port-register skew 3.42 ns. The clock-tree
stage now takes that input off ``clk_vec`` before the tree and joins it afterwards to the tree net whose arrival
leads the mean arrival at the registers by the mux's own tree:

.. code-block:: text

   Test clock mux u_clk_reg_mux/u_cell: target arrival 3.842 ns (registers behind it 1.665 ns after its function
     input, 1816 registers on clk_vec)
     delaynet_319_clk_vec   arrival 3.866 ns, 392 um away     (taken)

With estimated wires at the slow corner, shift-mode hold after the tree was -0.33 ns (16 scan inputs under 0.1 ns),
against -3.67 ns signed off in r08. The flow repairs hold in the functional mode only. A trial outside the flow on
this tree, with the shift constraints loaded, put delay cells ahead of the scan inputs that missed (27 cells in
four rounds, ``runs/r09_shift_hold_trial.tcl``) and cleared them; what was left was hold at D pins of scan flops in shift mode (-0.26 ns, ``_10175_/D``),
which the cells' Liberty times whatever the scan enable. That step is not in the flow yet.

Global route
============

On r08's clock-tree database the overflow (1,115 with the channel buffers) lay over the second macro of the lower
memory strip, where only TopMetal1 runs upright, and in the bus channel below it: nets between the spine and the
bus channel crossed the macro rather than the gaps beside it. Trials from that database, first global route only:

.. code-block:: text

   3 congestion iterations (r08)                       overflow 1,115
   Metal5 0.5 and TopMetal1 0.3 over the memory macros overflow 1,633 (and the router's TopMetal1 resource read
                                                       10.7 million, so the region setting is not used)
   12 congestion iterations                            overflow 267, about 15 minutes more

The flow now runs twelve. In this run:

.. code-block:: text

   7_cts     wns -0.03  tns -0.03  worst hold +0.05
   8_groute  before repair wns -1.23 (tns -31.0), hold -0.45; after repair wns -0.09, tns -0.09, hold +0.02
             overflow 342 (M3 89, M5 136, M4 56, M2 24, TopMetal1 22, TopMetal2 15), 16 nets buffered at a channel,
             408 edge diodes

Detailed route and antennas
===========================

On fourteen threads, the stage took 131 minutes. The router's violations by iteration:

.. code-block:: text

   iteration   0      1     2     3     4    5    6    7    8    9   10  11  12 ... 22  23 ... 27
   violations  18859  5269  4781  1077  737  534  493  409  321  196  68  40  30 ...  4   1 ...  0

It reached 0 after 27 iterations in 74 minutes (r08: 824 after nine iterations, then stopped). The antenna rounds
after it:

.. code-block:: text

   round  nets over  diodes  router violations after the diodes
   1      67         132     5704 -> 0
   2      13          26      556 -> 0
   3       3          13      245 -> 0
   after   2

Two nets stay over the ratio in the flow's own check after the third round (worst cumulative ratio 742.6 on Via4
against 200).

.. code-block:: text

   10_final  wns -0.68  tns -15.93  worst hold -0.06 (the flow's own extraction, both corners)
             max slew: u_patmem/u_bank0_col0 A_ADDR[2] 0.65 ns against the macro's 0.60

Sign-off run of the top
=======================

``signoff run signoff/donghae_seq.toml -j 12 --record`` on the r09 layout with the r07 site's views and GDS:

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 21 passed; failed: crossings, routing, drc, lvs;
   open: antenna, slack, clocks, electrical, levels
   figures: cell_area_um2=2.9786e+05 wire_length_um=3.654e+06 power_mw=54.184 setup_slack_ns=-1.242
            hold_slack_ns=-0.19892 (shift mode)

The run read ``signoff/pending`` as it stood after r08, so rows for checks that now pass were still listed, and
``crossings``, ``routing``, ``drc`` and ``lvs`` failed only on "nothing fails under the pending row ...: remove the row".
Their own items all passed; those rows are gone from the pending list. DRC ran 862 rules of the deck in 70 minutes
and marked nothing (r08: 163 markers over seven spacing rules), with the GDS and database agreeing; density was
not checked. A run of the other three with the new list
(``signoff run signoff/donghae_seq.toml --only crossings,routing,lvs --out build/signoff_recheck``) passed them:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed

The rest, by check:

- Slack: setup -1.242 ns at the slow corner, ``_10416_`` to ``_10082_/D`` (62 endpoints, -26.67 ns in all). The path
  runs through three ``sg13g2_buf_1`` of repair in a row (0.70, 0.87 and 0.88 ns, each driving six to eight loads
  and about 125 fF) and a ``sg13g2_nor4_2`` loaded with 126 fF (1.63 ns). Recovery -0.303 ns, ``_10169_`` to
  ``_09973_/RESET_B`` (16 endpoints): the functional reset leaves ``_07729_`` (an ``o21ai_1`` with 1.29 ns) and runs
  through ten ``sg13g2_buf_1`` in a row, 6.5 ns in all. Both chains are repair buffers (``place*``), each driving six
  to eight loads, that setup repair did not resize.
- Hold in shift mode: -0.199 ns at the slow corner (4 scan links) and -0.169 ns at the fast one (20), ``_09163_`` to
  ``_10115_/SCD``; r08 had -3.67 ns on 109. Functional hold is met at every corner.
- Clocks: port-register skew 0.532 ns at the slow corner (6 of 414 over 0.5), and within 1.2 ns in shift mode (r08:
  3.42 ns); clock-pin slew 395 ps at the typical corner (26 of 1,900 pins, worst ``_10185_/CLK``).
- Electrical at the slow corner: 26 slew pins, the worst ``u_clk_reg_mux/u_cell/S`` (2.718 ns against 2.507) and
  clock-gate test enables such as ``_08507__copy2/SCE``, on the test-mode net, whose fanout tree repair built of
  ``sg13g2_buf_1`` (``fanout9635`` drives the mux select and five more loads); 37 capacitance pins,
  worst ``place8058/X`` (762 fF against 600).
- Antenna: ``net9632`` at ``u_gate_site3/u_gate/u_cell/SCE`` (742.63) and ``net8762`` at ``place8761/A`` (251.96),
  both on Metal3; the flow's own check ended on the same two.
- IR: VDD 0.36%, VSS 0.28%, VDD_SITE 2.56 mV (0.21%) at the sites' supply pins, drawn in
  ``doc/images/ir_donghae_seq_VDD.png``, ``ir_donghae_seq_VSS.png`` and ``ir_donghae_seq_VDD_SITE.png`` (the last
  over the net's wires, since the run gives voltages only at the four pins).
- Mutants: 26 of 30 over all (86.7%, at least 85) and 18 of 20 for control, as in r08.
- Levels: open while the site's own run is OPEN; sign-off also notes that the site's record predates the RTL
  change in ``top_power`` and ``iso_enable``, which the site does not contain.
- Power: 54.18 mW (r08: 52.51).

Own checks on the final netlists
================================

With the r07 site and this top, and sign-off's parasitics:

.. code-block:: text

   scan shift     chains: 40 passed, 0 failed (713 cycles)                     SCAN SHIFT PASS
   standby        1,959 registers watched, 100% vector rate after power-up     STANDBY SIM PASS
   idle ratio     idle 12.70 mW, full load 118.89 mW of standard cells: 10.68%  IDLE_RATIO PASS
   UPF            site outputs 408, clamp instances 408, antenna diodes on site outputs 408   UPF CHECK PASS
   flat timing    FLAT TIMING FAIL: negative slack

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -1.337    -0.062    -1.187     0.304  -1176.691     -0.289
   standby  slow     -1.337    -0.007      none      none    -39.645     -0.007
   shift    slow     21.121    -0.296    25.110     0.292      0.000     -0.791
   func     fast      2.815    -0.057     3.059     0.072      0.000     -0.593
   standby  fast      2.974    -0.057      none      none      0.000     -0.127
   shift    fast     22.741    -0.227    28.091     0.072      0.000     -3.012

   clock report   level        corner clock   registers earliest latest  skew  off_mean  slew
                  seq_site     slow   clk_vec      1425    2.212  2.670  0.458  0.304   0.349
                  donghae_seq  slow   clk_vec       412    4.691  5.748  1.057  0.553   1.642
                  donghae_seq  slow   clk_reg        79    1.617  1.806  0.189  0.109   0.213

   utilisation    donghae_seq  logic 182,298 um2, buffers 111,852, diodes 3,707, cells 297,857, macros 1,200,819,
                               core 3,224,622 um2: 46.48%

The UPF check first failed on this database with 408 failures, "u_site0/busy drives edge_diode_0/A, which is not its
clamp": the diodes that the flow puts beside each gate that a site output drives hang on the site's net. A diode
drives nothing, so the check now takes the kit's antenna diode as no load and counts it; it still fails on the
swapped clamp list (``make upf-check-fails``).

The worst port path in flat timing is a recovery check from the top's ``_09888_`` to a reset pin inside site 0
(-1.187 ns), on the same reset distribution as sign-off's recovery miss. The clock report's worst clock-pin slew at
the top, 1.642 ns at the slow corner, is at ``u_site3/clk_vec``: the site's view gives its clock pin 258 fF, and
sign-off's clock-pin slew, which judges register clock pins, does not see it.

What the next run takes
=======================

- Repair that does not leave ``sg13g2_buf_1`` chains on high-fanout nets, and a tree of strong buffers for the
  functional reset.
- Stronger buffers on the fanout trees of ``test_mode`` and ``scan_en``.
- The shift-hold step on scan inputs (above), and a decision for the D pins that the Liberty times in shift mode.
- A strong driver beside the sites' clock pins.
- The site's clock tree of r10, then the site and the top again.
