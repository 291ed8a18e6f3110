==========================================================
r19: both levels rebuilt on a new machine, and the top's tree
==========================================================

The machine was replaced, and with it every build result, so this run rebuilt ``seq_site`` from synthesis with
``make abstract`` and ``make LEVEL=seq_site gds``, with the site's flow files as at commit ``48037ac`` (r16's chain
with r17's ECO stage; its final stage ran at ``d5c4f4c``, which changed only the top's files), eight detailed-router
threads, and signed it off. The top was studied at the tree stage on
provisional site views, changed, and rebuilt on the final ones.

The site's chain repeats
========================

The rebuilt site's stage logs give r16's figures line for line where r16 recorded them (998 hold buffers and 209
macro hold cells at the tree, 29 and 57 at global route, worst setup -0.17 ns and TNS -0.57 ns after the tree),
so the chain repeats at a pinned thread count, and the ECO stage then ran on the same routed database as r17.

Site stages and sign-off
------------------------

.. code-block:: text

   7_cts     wns -0.17  tns -0.57  worst hold +0.09; 998 hold buffers, 209 macro hold cells
   8_groute  29 hold buffers, 57 macro hold cells
   9_route   0 violations; antenna rounds 13 -> 2 -> 0 nets
   9_eco     before: setup -0.396 ns (TNS -9.98), hold +0.056 ns (fast), 0 slew and capacitance pins
             clock gate _31509_ moved to a later chain net (setup -0.396 -> -0.397 ns, kept for TNS -8.43);
             _31503_ behind 5 buffers, _31449__copy1 3, _31449_ 2, _31447__copy1 2 (TNS -4.44 ns);
             repair_timing to +0.056 ns at the stage's estimate, 22 hold cells, no slow stage, 105 nets routed again
             after: setup -0.056 ns (TNS -0.112), hold +0.027 ns (fast), 0 slew and capacitance pins

``signoff run signoff/seq_site.toml -j 8 --record``, beside the top's flow on four threads, 2,104 s:

.. code-block:: text

   SIGNOFF PASS seq_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup, slow    +0.083 ns   _31877_/Q to _31490_/GATE (func and standby)
   hold, fast     +0.061 ns   _36028_/Q to _35995_/D (func, standby and shift)
   recovery       +1.372 ns   removal +0.185 ns
   port registers 0.467 ns from the mean arrival at the slow corner (limit 0.5), none over
   clock-pin slew 113 ps at the typical corner (limit 150), none over
   IR drop        VDD 0.411%, VSS 0.382% (limit 1%)
   utilisation    52.70%; power 31.10 mW in the workload's window

The sign-off setup slack is 0.14 ns better than the flow's own figure after the ECO, since the flow times the
cells with the kit's Liberty (``runs/r11_flow_correlation.rst``). The port-register figure rose from r16's
0.213 ns to 0.467 ns, at ``_36004_/CLK``. The ECO stage put two to five buffers ahead of four clock gates, which
delays their registers; whether ``_36004_`` is behind one of them was not checked.

The top's tree
==============

Provisional site views
----------------------

The top cannot be placed before the site's views exist. For the trials below, the site's tree-stage database
(``7_cts.odb``) was given to a scratch copy of ``flow/abstract.tcl`` that estimates the wires from placement, and
the views it wrote (one session a corner) stood in for the final ones. The site's mean register clock arrival in
them is 2.429 ns at the slow corner and 1.265 ns at the fast one. No figure in this section is from the final
views.

Trials at the tree stage
------------------------

Each trial is the tree stage alone (``flow/clock_tree.tcl``) on the same placed top, slow corner unless noted.
Arrivals are ``arrival_max_rise`` at the registers' clock pins, with the flow's estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean arrival, slow / fast (ns)
     - Register arrivals, min / p10 / median / p90 / max (ns)
     - Delay buffers
     - Hold cells
     - Setup before / after repair (ns)
   * - base
     - r18's settings: ``sg13g2_buf_4`` and ``buf_8``, a buffer every 100 um
     - 4.357 / 2.218
     - 1.98 / 4.00 / 4.67 / 5.15 / 5.91
     - 290
     - 1,604
     - -0.899 (249 endpoints) / -0.20
   * - A
     - ``buf_8`` and ``buf_16``, every 250 um
     - 3.881 / 2.068
     - 1.66 / 3.45 / 4.20 / 4.65 / 5.36
     - 258
     - 1,483
     - -0.725 (246) / -0.21
   * - B
     - A with ``-delay_buffer_derate 0``
     - as A
     - as A
     - 258
     - as A
     - as A
   * - C
     - A with ``-no_insertion_delay``
     - 2.724 / 1.449
     - 0.92 / 2.09 / 2.97 / 3.44 / 3.64
     - 0
     - 1,796
     - -0.154 (10) / -0.15

The delay buffers are the tree builder's balance of the gated branches. In A, the pattern memory ``u_bank0_col1``
takes its clock at 4.48 ns, behind 18 ``sg13g2_buf_16`` ahead of the pipeline gate's second copy and 7 more after
it, while the register that captures its read data takes the clock at 3.04 ns: the read path starts 1.44 ns late,
where the plan (Clocking) allows the memories up to 0.5 ns early. The worst hold before repair is at the memories'
write data (-1.46 ns at ``u_bank1_col1`` ``A_DIN``) in the base and A. On that pin in A, after repair, the loader's
register takes the clock 0.32 ns before the memory at the fast corner, the memory's hold time is 0.34 ns, and three
``sg13g2_dlygate4sd3_1`` make up the difference. Without the balance (C), setup nearly closes at the tree, and the
worst hold moves to the site inputs (-1.569 ns at ``u_site0/start``): the site pins take the clock at 1.89 to 2.32
ns and the site's registers 2.43 ns after that, about 1.6 to 2.0 ns after the top's mean. Of C's hold cells, 349
stand at site pins (138 in A).

The site pins in the base took the clock at 2.29 to 2.77 ns, 1.6 to 2.1 ns before the top's mean, so the site's
registers met the top's within about 0.5 ns there.

Global route of A and C
-----------------------

Both A and C went through the global-route stage (``flow/global_route.tcl``) on four threads, with the hook that
buffers long-wire hold cells (below) in its first form, which neither finished: ``insert_buffer`` took about ten
seconds a cell inside the global router's incremental state, and both trials were stopped in that step, so the
figures below are from before it.

.. code-block:: text

                                         A                       C
   first global route, overflow          4                       126
   before repair: WNS / TNS              -1.03 / -103.9 ns       -2.45 / -301.8 ns
   slew / capacitance misses             400 / 273               463 / 325
   repair_design buffers                 759 in 433 nets         810 in 496 nets
   after setup repair: WNS / TNS         -0.832 / -26.8 ns       -0.066 / -0.1 ns
   hold cells at global route, func      264                     117
   shift hold after its repair           -0.740 ns (_10178_/SCD) -0.143 ns (_10143_/SCD)
   overflow after the repairs' routes    111                     275

The overflow of both lies where r18's did: x = 1,100 to 1,200 um and 1,700 to 1,900 um, y = 1,800 to 2,200 um,
across the bus channel and the second column of strip B, most of it horizontal (83 of A's 106 regions). Before
repair C reads worse, but repair takes it to within 0.07 ns, which A does not reach; C went into the rebuild with
that overflow as its known cost. Global route itself took 14 and 16 minutes, and ``repair_design`` about 35.

Hold cells on long wires
------------------------

After repair at global route, each delay cell whose net spans more than 150 um (half perimeter) gets an
``sg13g2_buf_8`` beside it that takes the wire (``hold_cells_off_long_wires`` in ``flow/donghae_seq_hooks.tcl``).
On A's tree-stage database 149 of 1,483 delay cells qualified; made through odb, the buffers took 278 ms, worst
setup stayed at -0.21 ns, and worst hold went from +0.09 to -0.10 ns, since a delay cell is faster into a small
load. Hold is therefore repaired once more behind the buffers.

The top on the r19 site
=======================

With A, C and the long-wire buffers (commits ``958cea0`` and ``5710cca``), ``make LEVEL=donghae_seq gds`` started
from the floorplan once the site's views were written, beside the site's sign-off run.

.. code-block:: text

   7_cts     wns -0.07  tns -0.13  worst hold +0.09; 824, 115 and 5 hold cells (func, shift, func again)
   8_groute  first global route: overflow 202; before repair wns -1.23, tns -27.39
             repair_design: 414 slew and 207 capacitance misses, 651 buffers in 420 nets
             setup repair to wns -0.409 (6 endpoints); hold: 732 endpoints in func, shift left at -0.099 ns
             (_10156_/SCD); func setup after the modes -0.394 ns (5 endpoints)
             hook: 427 delay cells on long wires buffered, hold repaired again (35 endpoints, 2 cells)
             end of stage: wns -0.94, tns -5.49, worst hold -0.21; overflow 328 after the last incremental route;
             18 electrical misses, the worst a slew of 4.80 ns at antenna diode ANTENNA_9/A; 4,547 s

The stage ended 0.55 ns worse than its own repair had left it. Its worst path at the end starts in ``u_site3``:
``cfg_rdata[2]`` leaves the site 5.51 ns after its clock pin, which takes the clock at 1.89 ns, as early as the
capturing register ``_09924_`` (1.89 ns after its edge); the clamp ``sg13g2_and2_2`` drives 0.21 pF and an
``sg13g2_o21ai_1`` reaches the register's ``D`` at 1.73 ns of slew. The site's registers take the clock about
2.6 ns after its pin (its mean arrival in sign-off), so the site's outputs start about that much later than the
port budgets assume, which count both levels from the same mean arrival. Without the tree builder's balance the
top's mean arrival moved 1.6 ns earlier and the site pins only about 0.4 ns (trials base and C). What moved the
figure from -0.394 to -0.94 ns between the repair and the end of the stage (the 427 buffers, the antenna diodes or
the incremental routes) was not separated.

Detailed route and its timing
-----------------------------

On 14 threads the router reached 0 violations after 11 iterations (18,855 at the first), 54 minutes after the stage
began, and wrote ``9_route_before_antennas.odb``. The first antenna round found 71 nets over the ratio (r18: 54)
and took 34 minutes to route its diodes; the second found 11, and the run was stopped while it routed them. The
stage never wrote ``9_route.odb``, so neither the ECO nor the final stage ran.

The routed database before the antenna rounds went through the ECO stage's own extraction and timing sessions
(``flow/eco_extract.tcl`` and ``flow/eco_timing.tcl``, run outside make, func only):

.. code-block:: text

   corner     setup      hold setup_tns  hold_tns
   slow      -1.627    -0.090   -36.367    -0.090
   fast       2.390    -0.157     0.000    -0.308
   slew_pins 11   capacitance_pins 5   fanout_pins 4

   r18 at the same point: setup -2.084 ns, TNS -85.8 ns; 49 slew and 14 capacitance pins

The worst path is the global-route stage's: ``u_site3/cfg_rdata[2]`` into ``_09924_``. Of the 20 worst paths of the
vector clock, 16 start in a site (10 in ``u_site0``, 6 in ``u_site3``). The misses are now mostly where the sites'
late registers meet the top's early ones, which the top's tree must settle, as the plan (Clocking) asks, by
balancing to the sites' own leaves.

Wall times
==========

On this machine, with the thread counts pinned in the Makefile (four for the stages, eight for the site's router and
14 for the top's):

.. code-block:: text

   seq_site   1_synth 27 s   2_floorplan 2 s   3_scan 0 s   4_pdn 13 s   5_gplace 115 s   6_dplace 22 s
              7_cts 278 s   8_groute 376 s   9_route 6,226 s   9_eco 1,553 s   10_final 50 s
              7_abstract_slow 23 s   7_abstract_typ 21 s   7_abstract_fast 22 s   gds 11 s
              sign-off 2,104 s (beside the top's flow)
   donghae_seq  1_synth 6 s   2_floorplan 2 s   3_scan 0 s   4_pdn 38 s   5_gplace 113 s   6_dplace 10 s
              7_cts 120 s   8_groute 4,547 s   9_route: detailed route 54 min (14 threads), stopped in its first
              antenna round

Not done or not checked
=======================

- The top was not signed off, and its ECO and final stages did not run; its figures above are the flow's own.
- The provisional site views served only the trials; the trials' figures are not the rebuilt top's.
- What moved the top's figure within its global-route stage was not separated, and the site clocks were not moved.
- Flat timing, the scan and standby simulations, the idle ratio, the UPF check, the top's IR maps and the hand-off
  need the top's final netlist and sign-off parasitics, and did not run.
