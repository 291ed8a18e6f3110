====================================================================
r38: the site's output limit, the top's global route, flat input hold
====================================================================

r37's site failed sign-off's ``electrical`` on two SRAM outputs, the top's global route stage ended at setup
-2.55 ns with the edge diodes (r36), and the own flat timing failed on r35's top (setup -0.092 ns, input hold
-0.020 ns at the fast corner). This run traces the three, mends them, and starts ``make signoff`` on the result.

Site: SRAM output over its limit
================================

On r37's final database ``u_cache/u_data_lo/u_macro`` ``B_DOUT[15]`` drives ``wire16495``, an ``sg13g2_buf_16``
at (171, 964) with the SRAM pin at (132, 710). After the second ECO round the same pin drove ``wire16496``, an
``sg13g2_buf_4`` at (342, 941). The third round's setup repair removed one buffer and sized four cells up, and
nothing after it checks a driver's capacitance limit, so the SRAM output was left with the longer wire and the larger
pin (66.28 fF at sign-off, limit 64 fF; ``B_DOUT[12]`` 65.3 fF).

The ECO's electrical repair (diodes taken off their nets, kept cells held) is now a procedure that runs before the
setup repair and again after it (commit ``2bdb7e2``). The third round again on r37's second-round database, in a
scratch copy, with the final stage and ``signoff run signoff/seq_site.toml --only electrical,slack,parasitics``:

.. code-block:: text

   second electrical repair   3 capacitance violations found, 1 buffer inserted
   electrical                 passes; the only failure is the pending row, which nothing fails under any more
   slack                      63 of 63, setup +0.080747 ns, hold +0.047145 ns (r37: +0.080746 and +0.047141)

Top: global route stage
=======================

The stage script was run outside the flow on r36's clock-tree database and r36's site views, with the worst setup
and hold slack printed after each step (``estimate_parasitics -global_routing`` then the worst slack, slow and fast
corners):

.. code-block:: text

   step                                                  setup (ns)   hold (ns)
   first global route (156 tracks over after 40 rounds)  -1.362       -0.144
   repair_design, then its incremental route             -5.225       -0.717
   setup repair                                          -0.732       -0.717
   hold repair                                           -0.732       +0.046
   mode hold repairs (shift, standby)                    -0.659       +0.046
   their incremental route                               -3.709       +0.043

The next probe, after the hook's own incremental route, stopped the trial (EST-0104). On r36's database at the
stage's end, ``_00612_`` (``_07488_``, an ``sg13g2_nand3_1`` at (1182, 1931) below ``bank1_col1``, to ``_10013_/D``
at (1192, 2222) above it) had route guides from x = 1,181 to 1,973 um and carried 0.48 pF. The strips beside the
memories stay overflowed with the edge diodes (the congestion report's hot spots lie at x = 1,100 to 1,300 and
1,700 to 1,900 um, beside the second column), and the incremental router sends changed nets round a memory column.
Two variants of the whole stage, from the same database:

.. code-block:: text

   variant                                                           stage end setup   hold
   as r36                                                            -2.553            +0.017
   C  incremental routes with 30 congestion rounds in place of 2      -2.553            +0.017
   B  at the end of the post-repair hook: a whole new global route    -0.078            -0.280
      (-3.600 on it), repair_design, setup and hold repair (+0.065 and
      +0.092 after them), and an incremental route of what they changed

B's hold miss lies on an SRAM BIST data pin (``u_bank1_col1`` ``A_BIST_DIN[3]``), which the hold repair left
within its setup margin; the top's ECO repairs hold on the extracted wires. B is now the top's
``hook_post_route_repair`` (commit ``91029fd``). It changes no file that the site's stages read.

Flat timing
===========

Input hold
----------

Port budgets on ``clk_vec`` count from the register nearest the mean clock arrival. The top's views see only the
top's registers, so its mean is theirs. Flat timing sees every register, and the sites' four times 4,708 set its
mean. The site's abstract now writes its register count beside the mean insertion in each arrival view, and the
top's ECO works out the gap between the two means (``flat_mean_gap``). On r36's routed top (before its ECO) with
r36's site, remeasured with the new abstract:

.. code-block:: text

   corner   top registers   mean       all registers   mean       gap
   slow     1,837           3.900 ns   20,669          3.882 ns   0.018 ns
   fast     1,837           2.158 ns   20,669          1.948 ns   0.210 ns

The tree balances the sites at the slow corner, and at the fast one the sites' registers lead by 0.21 ns, so an
input path's flat hold slack is 0.21 ns below what the top's views read. The ECO now records every ``clk_vec`` input
path under the hold margin plus the gap as a miss of its mode hold step, which puts delay cells ahead of those pins
(55 pins on that database). An arrival view without the count stops the step; this was seen on a view with the
count taken out.

Setup and the Liberty
---------------------

The flow and flat timing read the kit's standard-cell Liberty (revision 0.1.4); sign-off reads the open flow's copy
(revision 0.1.3). Compared table by table at the slow corner, the two differ by at most 4.2 ps in a cell delay
(``sg13g2_a21oi_2``), 14.7 ps in a transition (``sg13g2_a21oi_1``), 2.7 ps in a setup or hold constraint and 0.22 fF
in a pin capacitance (``sg13g2_sdfrbp_1`` ``RESET_B``). The memories' views are the same but for the format of one
number. These cannot give the 0.11 ns between flat timing (-0.092 ns) and sign-off (+0.022 ns) on r35's
``_09996_/Q`` to ``_10028_/D``, so that difference lies elsewhere; r35's build was not kept, and it was not traced.

Release
=======

``make signoff`` (``scripts/release_run.sh``) in a clean clone with an empty build folder. The site's stages ran at
commit ``2bdb7e2``; ``91029fd`` changes only the top's files, and the release at ``91029fd`` found every site stage
current by its content stamp (``site_flow`` 1 s).

.. code-block:: text

   site stage            wall time
   synthesis to groute   699 s (global route 339 s)
   detailed route        2,651 s
   ECO rounds 1, 2, 3    954 s, 985 s, 587 s
   final, views, GDS     114 s
   site flow             5,992 s

``signoff run signoff/seq_site.toml -j 8`` on it (its own output folder): **SIGNOFF PASS**, 30 passed (frozen,
rebuilt, levels and faults not applicable): setup +0.080815 ns, hold +0.04718 ns, electrical 28 of 28, cell area
602,943 um2 (utilisation 53.45%), 20,884 synthesised cells, power 31.592 mW, IR drop 0.421% (5.05 mV), port
registers 0.428 ns from the mean, clock-pin slew 116.3 ps, DRC clean, LVS matched. The release's own ``signoff run
signoff/seq_site.toml -j 8 --record``, beside the top's flow, gave the same verdict and figures (**SIGNOFF PASS**, 29
passed, record not applicable since it writes the figures) and updated the site's rows of ``runs/signoff.csv``.

``make antenna-gds-seq_site`` on the site's GDS, one thread, beside the top's flow: **ANTENNA GDS PASS**, 0 nets
failing; one stands at 200.4 on Metal4 (clock gate ``_32145_``, as in r36 and r37).

Top, global route stage (commit ``91029fd``)
--------------------------------------------

.. code-block:: text

   stage                 wall time and result
   synthesis to tree     204 s
   global route          5,160 s; 21 channel buffers; 3,060 edge diodes; first global route 165 tracks over after
                         40 rounds (13 min); 621 buffers from repair_design; func setup +0.02 ns and hold +0.10 ns
                         after the mode hold repairs; 139 hold cells buffered off long wires by the hook
   hook's new route      setup -0.139 ns, hold -0.317 ns on it; after repair_design (55 buffers in 83 nets), setup
                         and hold repair: setup +0.054 ns, hold -0.212 ns; 96 buffers on site outputs taken out
                         again (nothing but its clamp may load a site output)
   antenna repair        307 violations, then 30, 15, 3 and 1 over five rounds (361 jumpers, 198 diodes); the
                         check after it reads 1 net over the ratio (left to the detailed route's rounds)
   stage end             setup -0.62 ns (_08719_/Q to _10086_/D, weak gates on 0.08 to 0.11 pF: an sg13g2_inv_1 at
                         0.72 ns and an sg13g2_nand4_1 at 1.44 ns of slew), hold -0.16 ns

The stage ends far better than r36's (-2.55 ns) but not at the trial's -0.078 ns. Between the repaired reroute
(+0.054 ns) and the stage's end lie the removal of the 96 site-output buffers, the incremental route and the antenna
repair, which together cost 0.67 ns; they were not told apart (the trial's hook had taken out none). The detailed
route started at 22:04 and was stopped at 23:02 with the session, in its ninth round (486 violations left
after the eighth); it ran on one core from the sixth round on. The top's flow resumes at its detailed route in the
same build folder, since every earlier stage is current by its stamp.
