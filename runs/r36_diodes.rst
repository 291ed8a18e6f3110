=====================================================================
r36: antenna diodes at the sites' and SRAMs' inputs, and the GDS check
=====================================================================

Why
===

On r35's top GDS, read on a stricter copy of the kit's antenna deck with the metal and gates inside the sites and
the SRAMs, two nets into the sites break the antenna rule (r35's build was not kept, so this read was not repeated
here): ``u_site3/bus_data[118]`` (net ``net9421``) at 396 on Metal4 and ``u_site0/bus_data[76]`` (net
``broadcast_buffer_101_net``) at 229 on Metal4, against 200. ``check_antennas``, and sign-off's ``antenna`` check,
which runs it, read a site only through its abstract and an SRAM only through its LEF, so neither sees them; the
kit's antenna deck passes most such nets, since it lets a diode or driver that only a higher metal joins protect a
gate.

What changed
============

- ``flow/global_route.tcl`` (commits ``eb2061d`` and ``81da799``, which r36 ran; split into two modes in
  ``96bab9b``): ``edge_diodes`` is a list of modes. ``block_inputs`` puts an ``sg13g2_antennanp`` one row outside
  the keep-out beside each input pin of each site, and ``macro_inputs`` beside each input pin of each SRAM, unless a
  tie cell drives the pin. The top now uses ``{block_loads block_inputs macro_inputs}`` (commit ``263683d``; r36's
  top had the same diodes), the site ``{inputs macro_inputs}``.
- ``scripts/antenna_gds.sh``, ``scripts/antenna_gds_report.py``, ``scripts/antenna_gds_names.tcl`` and ``make
  antenna-gds``: the kit's antenna deck, edited at run time into the build folder so that a layer's area counts
  until a diode or driver joins the gate through that layer or a lower one, run on a level's final GDS. The summary
  gives each net over the ratio with its first breaking layer and figure; metal ratios up to 220 stand and are
  listed, anything else fails. ``make antenna-gds-fails`` (in CI) runs it on four small layouts of its own: it fails
  a 400 um Metal1 wire on an inverter (497) and a Metal2 wire whose diode only Metal3 joins (663; the kit's deck
  passes this one), and passes the same wire with a diode on Metal1 and a bare inverter. The two SRAMs' GDS alone
  pass it (24 s and 28 s).
- ``flow/global_route.tcl`` (commit ``ad147aa``): if the mode repairs stop with RSZ-0074, the stage routes the whole
  design again and repeats the functional repairs once.

Attempts
========

``make signoff`` in a clean clone, with the site's stages up to detailed placement made beforehand from the same
files in the same build folder.

.. code-block:: text

   commit   what happened
   eb2061d  site: 1,311 diodes (357 port, 338 beside the gates that ports drive, 616 at SRAM pins); the first
            global route overflowed by 2,170 tracks (Metal2 898, Metal4 1,271), most of them round the SRAMs;
            the stage stopped with RSZ-0074 in the last setup repair of repair_hold_in_modes (GRT-0304 had left
            rebuffer14852/A outside net11080's route)
   ad147aa  the same diodes, with the RSZ-0074 retry; stopped after the first global route, at the same overflow
   81da799  site: 569 diodes (357 port, 212 at SRAM pins, none beside the 202 tie-driven pins of each SRAM);
            first global route 0 overflow after 14 rounds; no RSZ-0074

Site (commit ``81da799``)
=========================

.. code-block:: text

   stage                 wall time and result
   synthesis to place    155 s (made before the run, same files)
   clock tree            168 s
   global route          299 s; 569 edge diodes; setup -0.23 ns at the end
   detailed route        2,475 s (was 1,847 s on r35), 0 faults; antenna rounds 17, 2, then 0 nets
   ECO round 1           774 s; own extraction before -0.596 ns, after -0.373 ns
   ECO round 2           805 s; after: setup -0.151 ns, hold -0.034 ns (_33978_/SCD, left on a net across an
                         SRAM); antenna rounds 2, then 0 nets
   final, views, GDS     82 s
   site flow step        4,606 s

``signoff run signoff/seq_site.toml -j 8 --record``, beside the top's flow: **SIGNOFF FAIL** on ``slack`` alone, 28
passed:

.. code-block:: text

   FAIL  slack        58 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.054718 ns, _36591_/Q to _36886_/D; 3 of 9722 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.001364 ns, _36503_/Q to _33978_/SCD; 1 of 9722 endpoints miss
     (standby the same; shift hold -0.001371 ns on the same path)
   cell area 602,740 um2, power 31.588 mW, DRC, LVS and antenna (check_antennas) pass

Both paths start on a flop whose output net also carries a scan link across an SRAM: ``match_flag`` (``_36591_``,
an ``sg13g2_sdfrbpq_1`` in the spine) drives 0.23 pF to ``_32196_/SCD`` below the lower SRAM, and
``u_lookahead/data_q[1005]`` runs from ``_36503_`` above the upper SRAM to ``_33978_/SCD`` in the spine. The ECO
keeps such nets from its repairs, and their cells too from the second round on.

``make antenna-gds-seq_site`` on the site's GDS (439 s, one thread): **ANTENNA GDS PASS**; one net stands, at 200.4
on Metal4, on clock gate ``_32145_`` (inputs ``_01173_``, ``net13889`` and a clock leaf net). The names step
stopped on an odb call in this run (fixed in commit ``c369916``) and was run again outside make.

Site ECO trials, outside the flow
=================================

Each trial ran a third ECO round on the site's second-round database in a scratch copy, then the final stage and
``signoff run signoff/seq_site.toml --only slack`` with its own output folder:

.. code-block:: text

   trial                                                  own view after      sign-off slack
   A  third round as the second                           -0.127 / -0.034     setup -0.030075, hold -0.001658
   B  A, with the cells of kept nets free                 +0.053 / -0.034     setup met, hold -0.00141
   C  B, with mode-hold delay cells on kept nets' pins    +0.039 / +0.025     setup +0.070828, hold +0.047146
                                                                              (63 of 63 items)

C's round ended with 0 routing violations and its antenna rounds with 0 nets. Commit ``5b44381`` makes it the
flow: the site takes a third round, ``eco_keep_macro_cells`` holds only in the second, and the mode-hold step no
longer passes over pins on kept nets (at both levels). No run has yet made both levels with it.

Top (commit ``81da799``)
========================

.. code-block:: text

   stage                 wall time and result
   synthesis to tree     132 s
   global route          2,671 s; 22 channel buffers; 3,060 edge diodes (408 beside gates that site outputs drive,
                         1,428 at site input pins, 1,224 at pattern memory pins); first global route 156 tracks
                         over after 40 rounds (10 min); setup -5.225 ns before the first setup repair (at a memory
                         pin), -0.732 ns after it; 111 hold cells buffered off long wires by the hook; antenna
                         repair 277 nets, then 0 (jumpers and 205 diodes); at the stage's end setup -2.55 ns
                         (_07488_, an sg13g2_nand3_1 below bank1_col1, drives 0.48 pF to _10013_/D above it), hold +0.02 ns
   detailed route        6,719 s (was 3,837 s on r35), 0 faults; antenna rounds 61, 6 and 1 net, then 0; the run was
                         stopped in its first ECO round, for the cores

A trial of the same global route stage, outside the flow, with the diodes at the memory pins left out (1,836 edge
diodes): 138 tracks over after the first global route, +0.038 ns after the first setup repair, and -4.53 ns at the
stage's end, on the same kind of path (_07406_, an sg13g2_nand3_1, drives 0.51 pF to _10021_/D). r35 ended the stage
at +0.05 ns. Where the slack is lost between the first setup repair and the end of the stage (the hook's hold cells,
the antenna repair's jumpers and diodes, or the incremental routes between them) was not traced. Commit ``96bab9b``
took the memory-pin diodes out of the top's setting on the first of these figures, and ``263683d`` put them back
on the second and on the GDS check below.

GDS antenna check on the top's routed layout
--------------------------------------------

The top's flow was stopped after its detailed route (see below), so no final top GDS of r36 exists. Its routed
database was streamed with the site's final GDS and the memories' GDS by ``flow/stream_gds.py`` and read by
``scripts/antenna_gds.sh`` (two threads), and named by ``scripts/antenna_gds_names.tcl``, outside make:

.. code-block:: text

   layout                                       time     nets failing   standing (200 to 220)
   before the route's antenna rounds            1,003 s  66             10
   after them (the routed database, 9_route)   931 s    0              4

Before the antenna rounds, no gate inside a site fails: the only net in the site's cell is the site's own clock-gate
net at 200.4, as in the site's check. Of the failing nets, 65 end on top-level gates, mostly flops, buffers and
muxes in the channels beside the pattern memories and above the sites (largest 1,132 on Metal5 at (1473.28,
2259.39)); ``check_antennas`` counted 61 nets over its ratio at that point, and the antenna rounds repair those.
One net ends on a gate inside ``u_patmem/u_bank1_col2/u_macro``, at 285.9 on Metal3, though the memory's non-tie
pins had diodes in this run; which pin it is was not found.

After the antenna rounds (61, 6 and 1 net over ``check_antennas``' ratio, then none), the check passes: **ANTENNA GDS PASS**,
no net failing, four standing:

.. code-block:: text

   Ant.b_TopMetal1  202.0  a gate inside u_patmem/u_bank0_col1/u_macro
   Ant.b_Metal4     201.2  hold10722 (sg13g2_dlygate4sd3_1), A = hold_drive_94_net
   Ant.b_Metal4     200.4  in the site's cell: _32145_ (sg13g2_slgcp_1), the site's own
   Ant.b_Metal3     200.3  _08595__copy2 (sg13g2_slgcp_1)

This is the routed layout before the ECO rounds, whose reroutes can move faults to other nets; the final top GDS of
this flow has not been checked. On these figures commit ``263683d`` puts the memory-pin diodes back into the top's
setting.

r37: the site with the third ECO round
======================================

Commit ``96bab9b`` (the site's flow as in ``5b44381``), from r36's placement (same files, copied build stages),
in a clean clone, beside the top's detailed route and the GDS checks:

.. code-block:: text

   stage                 wall time and result
   clock tree            233 s
   global route          407 s; setup -0.23 ns at the end, as r36
   detailed route        3,128 s, 0 faults; antenna rounds 17, 2, then 0, as r36
   ECO round 1           966 s; after: -0.373 ns, as r36
   ECO round 2           904 s; after: setup -0.208 ns, hold -0.034 ns; 2 mode-hold delay cells
   ECO round 3           611 s; after: setup -0.021 ns, hold +0.025 ns (own extraction); 5 mode-hold delay
                         cells, 3 of them on pins of kept nets (_33978_, _33972_, _33929_ SCD)
   final, views, GDS     96 s
   site flow step        6,346 s

``signoff run signoff/seq_site.toml -j 8 --record`` (1,276 s): **SIGNOFF FAIL** on ``electrical`` alone, 28 passed.
Slack passes, 63 of 63 items: setup +0.080746 ns (slow), hold +0.047141 ns (fast). The fail:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_cache/u_data_lo/u_macro/B_DOUT[15] 66.28 fF
        (at most 64), u_cache/u_data_lo/u_macro/B_DOUT[12] 65.3 fF (at most 64); standby and shift the same
   cell area 602,920 um2, power 31.592 mW; DRC, LVS, routing and antenna (check_antennas) pass

Why these two memory outputs carry more wire than in r36 (which passed ``electrical``) was not traced; the third
round is the only stage that differs in kind.

``scripts/antenna_gds.sh`` on its GDS (563 s, two threads): **ANTENNA GDS PASS**; one net stands at 200.4 on Metal4,
clock gate ``_32145_`` again.
