=========================================================
r21: the top's tree balanced to the sites' leaves
=========================================================

Run r19 left the top routed with setup -1.627 ns, 16 of its 20 worst paths leaving a site: with the tree builder's
delay-buffer balance switched off (``-no_insertion_delay``), the top clocked the sites' ``clk_vec`` pins as early
as its own registers, and the sites' registers take the clock about 2.6 ns after their pin. The plan (Clocking)
asks for the top's tree to be balanced to the sites' leaves, and both levels' port budgets count from the same
mean arrival. This run built that balance into the top's flow (commit ``109cfea``) and took the top from the
floorplan through the chain on the r19 site's views, which were written again unchanged.

The change
==========

``flow/donghae_seq_hooks.tcl``, at two hook points of the shared stages:

- Before the tree (``hook_pre_place_timing_repair``, in detailed placement): every sink of ``clk_vec`` except the
  four sites' root gates, their enable registers and the test clock mux's input moves behind one ``sg13g2_buf_16``
  (``site_lead_0``) at the centre of those sinks. The tree builder then builds a short tree from the port to the
  root gates, their enable registers and ``site_lead_0`` (9 sinks), and the top's own tree below that buffer (73 sinks on ``top_clk_vec``, and the gated nets
  below them).
- After the tree (``hook_post_cts``, after the site pin buffers): buffers of the same kind are added behind
  ``site_lead_0`` until the top's mean register arrival, as the SDC measures it, meets the sites' pin arrival plus
  their views' mean insertion at the slow corner. The views' mean is now written beside each Liberty view by the
  abstract (``flow/abstract.tcl``, ``seq_site_CORNER.arrival``): 2.572 ns slow, 1.694 ns typical, 1.194 ns fast.
  The views' ``clock_tree_path`` arcs give only the earliest and latest register (2.365 and 3.191 ns at the slow
  corner), whose midpoint lies 0.21 ns past that mean (0.17 ns past the 2.606 ns that the site's sign-off run
  measured).

The abstract sessions ran again for the new file; the LEF and the three Liberty views came out byte for byte as
before.

Tree stage
==========

.. code-block:: text

   Site clock lead: 8 root gate and enable clock pins stay on clk_vec, 73 sinks behind site_lead_0 at (1366.934, 1885.12)
   Site clock lead, slow: site pins 1.304 1.271 1.311 1.311 ns, site registers 3.871 ns, top registers 3.823 ns,
                          0.048 ns to add at 0.167 ns a buffer: 0 buffers
   Site clock lead, fast, after: site pins 0.761 0.735 0.766 0.766 ns, site registers 1.951 ns, top registers
                          2.131 ns, site less top -0.181 ns

The split alone brought the sites' leaves to within 0.048 ns of the top's registers at the slow corner, so no
buffer was added. At the fast corner the sites' registers lead the top's by 0.181 ns, the difference of the two
trees' corner ratios; hold repair covers it. The root gates take the clock at 0.91 to 0.96 ns, the top's registers
at a mean of 3.95 ns (late arrivals, p10 3.26 ns, p90 4.55 ns), the pattern memories at 3.32 to 3.97 ns.

.. code-block:: text

                                  r19 (no balance)      r21
   setup before / after repair    -0.07 (end)           -0.284 / +0.149 ns
   hold cells, func / shift       824 / 115             502 / 129
   shift hold left                                      -0.309 ns (_10095_/D)
   func after the modes                                 setup +0.223 ns, hold +0.10 ns
   stage time                     120 s                 113 s

Global route
============

.. code-block:: text

                                          r19                    r21
   first global route, overflow           202                    74
   before repair: WNS / TNS               -1.23 / -27.39 ns      -0.89 / -11.27 ns
   slew / capacitance misses              414 / 207              342 / 180
   repair_design buffers                  651 in 420 nets        625 in 377 nets
   setup repair                           to -0.409 ns           -0.902 to -0.232 ns
   hold cells, func                       732 endpoints          374 endpoints, 194 cells
   shift hold left                        -0.099 ns              -0.136 ns (_10156_/SCD)
   func setup after the modes             -0.394 ns              +0.042 ns
   long-wire hold cells buffered          427                    111
   end of stage: WNS / TNS / hold         -0.94 / -5.49 / -0.21  0.00 / 0.00 / +0.07 ns
   overflow after the last route          328                    153
   electrical misses                      18                     9 slew, 2 fanout
   stage time                             4,547 s                2,598 s

The worst paths before repair are now the top's own (``_09108_`` to ``_10207_``, and the pattern memories'
request register ``_10337_``); no site path is among them.

The overflow that is left lies where it was: horizontal, in columns at x = 1,136 um (the west edge of the second
macro column, across the bus channel and the spine) and at x = 1,760 and 1,880 um in the bus channel. Those columns
lie under the top's TopMetal1 straps (VDD at 1,141.6 and 1,760.2 um, VSS 14 um east), whose via stacks to the rails
take some of the Metal3 and Metal5 tracks, but the same straps stand at every 123.7 um along the channel without
overflow. The demand is east-west traffic past the second column, which can cross only in the spine and the bus
channel and on Metal5 and TopMetal2 over the macros. The gap between the first two columns is not packed: the
cells whose centre lies at x = 936 to 1,136 um between the strips' outer edges cover 14,900 um2 of its 94,600 um2
(16%). No floorplan change was tried in this run.

Detailed route
==============

The global route's 153 overflowed tracks went to the router, which reached 0 violations after 16 iterations
(15,302 at the first); the antenna rounds then found 43, 9 and 1 nets and ended with none. Stage time 5,159 s on
14 threads (r19: 54 minutes to 0 violations, then stopped in its second antenna round).

The routed database before the antenna rounds, through the ECO stage's extraction and timing sessions (run outside
make): setup -0.787 ns (TNS -9.15 ns), hold -0.002 ns at the fast corner, shift hold -0.189 ns; 16 slew and
6 capacitance pins. The worst path is the top's own: ``_10416_`` to ``_10082_``, 8.76 ns of data path through an
``sg13g2_nor4_1`` at 1.42 ns of slew and an ``sg13g2_nand2_1`` driving 0.14 pF at 1.33 ns, the endpoint of r09's
worst path.

ECO stage
=========

.. code-block:: text

   before (flow's extraction)  setup -0.848 ns (TNS -8.57), hold -0.013 ns (fast); 12 slew, 5 capacitance pins
   clock gates                 1 launching gate moved to an earlier net, 3 capturing gates behind 1 or 2 buf_8
   repair_timing               -0.889 -> +0.168 ns at the stage's estimate (3 cells resized, 2 buffers);
                               no weak driver left to buffer; 38 hold cells; 20 delay cells for shift and standby
   routing                     86 nets routed again, 0 violations; antenna rounds 4, 0 nets
   after (flow's extraction)   setup +0.059 ns, hold +0.033 ns (fast), no negative slack in func, standby or shift;
                               0 slew, 1 capacitance pin, 9 fanout pins (antenna diodes counted as loads)
   stage time                  3,588 s

Against r20, where the same stage on the r19 tree left -0.775 ns and -0.667 ns of hold at the slow corner, the
balanced tree left the stage only the top's own paths, which it closed.

Sign-off
========

``signoff run signoff/donghae_seq.toml -j 12 --record`` on the final layout (``10_final.commit``: ``109cfea``):

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, grid, parasitics, corners, bench, macros,
         constrained, exceptions, sdc, coverage, equiv, gatesim, power, routing, rtl, mutants
   FAIL  antenna    no net over the ratio; the pending row for the check fails, since nothing fails under it
   FAIL  slack      57 of 58 items pass; the 58th is the pending row for the check, under which nothing fails
   OPEN  electrical 1 capacitance pin in every mode and corner: _09715_/Q 754.8 fF against 600 (slow)
   OPEN  clocks     port registers up to 1.397 ns from the mean arrival (slow; 22 of 415 over 0.5 ns),
                    1.398 ns in shift against 1.2; clock-pin slew passes
   OPEN  ir         VDD 0.406%; VDD_SITE 0.909% (10.9 mV at u_site1's centre), VSS 0.756% (9.07 mV at u_site0's
                    centre)
   PASS  lvs, drc (3,441 s), goals
   FAIL  levels     passes on the r19 site; the pending row for it fails, since nothing fails under it
   N/A   record     19 figures written to runs/signoff.csv

   SIGNOFF FAIL donghae_seq (not signed off): 24 passed; failed: antenna, slack, levels; open: ir, clocks,
                electrical; not applicable: frozen, rebuilt, faults, record

The three failed checks failed only on their pending rows, under which nothing fails; the rows are removed. Run
again on the same layout with the new pending file (``--only antenna,slack,levels,electrical,clocks,ir``, its own
output folder): antenna, slack and levels pass, and electrical, clocks and ir read OPEN. Every other check passed
in the whole run above, so a whole run on this layout should read SIGNOFF OPEN; none was made after the change.

Worst slack by mode and corner, from the run's timing reports (``build/signoff/donghae_seq/timing``):

.. code-block:: text

   mode     corner   setup      hold
   func     slow     +0.109     +0.264     setup: u_site3 to _10204_/D
   func     typical  +2.178     +0.125
   func     fast     +3.080     +0.064     hold: _09217_/Q to u_patmem/u_bank0_col1/u_macro
   standby  slow     +0.248     +0.264
   standby  typical  +2.178     +0.125
   standby  fast     +3.128     +0.064
   shift    slow     +21.532    +0.264
   shift    typical  +22.374    +0.125
   shift    fast     +22.849    +0.064

The flow's own figure after the ECO (+0.059 ns) lies 0.05 ns below sign-off's, the gap of the kit's Liberty
against sign-off's copy that r19 measured at the site.

What is left, and its cause
---------------------------

- Port registers. The registers on the top's ungated branches take the clock at about 2.52 to 2.58 ns, those
  behind the root and pipeline gates at about 3.9 to 4.5 ns (mean 3.953 ns); 22 port registers, among them
  ``_10183_`` (``site_start[2]``), lie more than 0.5 ns early. The tree builder, without its delay-buffer balance,
  does not match the ungated branches to the gated ones. The four enable registers of the sites' root gates take
  the clock at 0.97 to 1.08 ns on the root gates' own branch, as the plan asks; they are no port registers.
- The worst setup path ends at ``_10204_``, the enable register of site 3's root gate, which takes the clock on the
  root gates' own branch at 0.98 ns, about 2.9 ns before the top's other registers; a path from the site into it
  has that much less time, and it meets by 0.109 ns.
- Capacitance. ``_09715_`` (``sg13g2_sdfrbpq_2``) launches ``bus_data[84]`` and drives the broadcast net to all
  four sites itself. The hook that takes broadcast drivers up to ``sg13g2_buf_8`` acts only on buffers.
- IR on VDD_SITE and VSS, as in r20: read at the sites' centres, whose current reaches the top only through the
  sites' own straps to their south edges.

Trial: ungated leaves to the mean
---------------------------------

In a scratch checkout of ``109cfea``, a step after the site lead gave every leaf net of ``top_clk_vec``'s tree that
reaches registers through buffers only, and whose registers take the clock more than 0.3 ns before the mean, as
many ``sg13g2_buf_16`` ahead of its loads as the early time divided by ``site_lead_0``'s delay (0.167 ns). The
tree stage alone was run:

.. code-block:: text

                                      r21                  trial
   leaves treated, buffers added      -                    25 leaves, 151 buffers
   top registers, slow: mean          3.95 ns              4.22 ns
                        p10 / p90     3.26 / 4.55 ns       3.36 / 5.03 ns
   sites' registers less the top's    +0.048 ns            -0.218 ns (slow), -0.300 ns (fast)
   hold cells, func / shift           502 / 129            1,281 / 129
   shift hold left                    -0.309 ns            -0.67 ns

The leaves' own buffers drive their registers over longer wires than ``site_lead_0`` drives its neighbour, so
the step undercounts their delay and the late tail grew; the delayed registers take many short paths (scan links
among them), which cost 779 more hold cells; and the site lead, balanced before the step, was left 0.22 ns off.
The step was not adopted. A second version measured each leaf after every buffer and stopped within half a buffer
of the mean, then ran the site lead's balance again: 230 buffers in the same 25 leaves, the top's mean at 4.188 ns,
so that the sites' registers stood 0.318 ns before the top's (slow; the lead adds delay only on the top's side),
634 and 142 hold cells, shift hold left at -0.97 ns and func setup -0.02 ns after the modes' repair. Not adopted
either; which paths took the new hold cells and the shift miss was not traced. Bringing the gated branches earlier
(their gates nearer the root), so that the mean moves toward the ungated registers, is left for the next run.

Own checks on this layout
=========================

With the sign-off run's parasitics (``make`` targets on the final databases of both levels):

.. code-block:: text

   upf-check     pass
   utilisation   top 46.62% (cells 302,397 um2), site 52.70%
   clock-report  top clk_vec: 412 port registers from 2.556 to 4.476 ns at the slow corner, 1.539 ns off the mean
   scan-sim      pass, 40 chains
   standby-sim   pass
   idle-ratio    pass, 7.43% (standard cells 9.06 mW idle against 122.0 mW at full load)
   ir-maps       VDD 0.406%, VDD_SITE 0.909% (4 nodes: the sites' centres), VSS 0.756%; pictures in doc/images
   flat-timing   FAIL: func slow setup -0.056 ns (TNS -0.448 ns) at u_site0/_31877_/Q to u_site0/_31490_/GATE, the
                 site's own worst path, read on the kit's Liberty (the site's sign-off, on its Liberty copy, reads
                 +0.083 ns there); hold +0.098 ns slow, +0.027 ns fast; partition ports: setup +0.062 ns, hold
                 +0.381 ns slow and +0.067 ns fast; standby and shift without negative slack

Hand-off
========

``make handoff HANDOFF_TOP_RUN=r21 HANDOFF_SITE_RUN=r19``: every step passed (inputs, GDS of both levels, views,
LEF, netlists, Liberty at three corners each in its own session, the Liberty check, provenance, SDC of both
levels, UPF, IR maps, full-load power, and the damaged copies that each check must fail), 48 files in the
manifest, but the rail summary:

.. code-block:: text

   full-load power: top 50.11 mW (x1.09 of its IR run's 46.00 mW), sites 42.10, 41.74, 40.86, 39.51 mW
   PASS  VDD        6.63 mV, 0.55% of 1.2 V at 1.25 x full-load power, limit 2.0%
   FAIL  VDD_SITE  26.34 mV, 2.20%: top VDD_SITE at u_site1 10.910 mV x1.32 + site VDD 4.937 mV x1.34
   PASS  VSS       22.76 mV, 1.90%: top VSS at u_site0 9.072 mV x1.32 + site VSS 4.578 mV x1.35
   HANDOFF FAIL: 1 steps failed: ir_summary

Wall times
==========

.. code-block:: text

   donghae_seq  2_floorplan 1 s   3_scan 1 s   4_pdn 37 s   5_gplace 72 s   6_dplace 6 s   7_cts 113 s
                8_groute 2,598 s   9_route 5,159 s (14 threads)   9_eco 3,588 s   10_final 38 s   gds 12 s
                floorplan to GDS 3 h 14 min; sign-off 59 minutes on 12 jobs (DRC 3,441 s)
