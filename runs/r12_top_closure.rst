=====================================================================
r12: the top's global route, reset and test distribution, clock pins
=====================================================================

This run took ``donghae_seq`` from the floorplan to global route five times, with the r07 site's views, after changes
in the top's own floorplan settings, route settings and a new hook file (``flow/donghae_seq_hooks.tcl``). The shared
stage scripts were not changed. The first pass was stopped during the global-route stage's hold repair once the cause
of its setup miss was known. The second went on into detailed route, which was stopped after two iterations. The third
and fourth tried steps for the port registers' clock arrivals that failed (below). The fifth ran the second pass's
files again and was then routed and finished by the flow; it is the state of the flow files and of the databases in
the build. Nothing was signed off, so every figure is the flow's own estimate at the slow corner (5% derates, 0.26 ns
uncertainty), with estimated wires at the tree stage, global-route wires after it and its own extraction at the end.

``sg13g2_buf_1`` is kept out of repair at the top from the hooks (``set_dont_use`` at each hook ahead of a repair,
and the timing-driven placer's own trial buffers taken up to ``sg13g2_buf_2`` after it), ahead of a dont-use list
for repair in the shared scripts.

Global-route overflow
=====================

In r09 the overflow lay in the bus channel under the second macro of strip B and at the channel's ends beside it. The
guides of r09's ``8_groute.odb`` show why. The 127 nets with guides over the interior of ``u_patmem/u_bank1_col1`` are
bus and configuration nets on their way from the channel to the sites' north edges, and 2-pin nets between the channel
and the spine. The channel (110 um, about 435 horizontal tracks on Metal3, Metal5 and TopMetal2 after the adjustments)
carries the 256 bus bits and their repair buffers to all four sites and the configuration bus over its whole length,
and between x = 1,000 and 2,200 um also the hub of request queues, arbiter and register logic that the placer puts
there (57 to 85% of the channel's area, against 27% at most elsewhere). Nets that found no horizontal track in the
channel climbed over the macro on TopMetal1 to Metal5 above it and came down again, and TopMetal1 is the only upright
layer over a macro. The earlier region adjustment over the macros took those tracks away and made it worse.

The channel is now 140 um tall, taken from the north strip (now 49 um, 23 um of rows above strip A's halo), which
holds little: about 12,000 um2 of cells in r09 against 86,000 um2 of rows now. Trials of global placement and a
three-iteration global route from the power-grid database, the same script for each:

.. code-block:: text

   placement trial                         overflow   of which over the sites (buffered later by the flow)
   110 um channel (as r09)                 1,357      251
   140 um channel                            827      502
   140 um channel, density 0.45            1,134      753
   140 um channel, routability-driven        839      502
   partial blockage (40%) over the channel   --       placer diverged (HPWL 4x), stopped

Away from the sites the overflow fell from 1,106 to 325 with the taller channel; a lower density or the
routability-driven placer did not help. The hub is as dense as before: in the fifth pass its cells fill 63 to 84% of
the channel's rows between x = 1,000 and 2,000 um, against 18% at most elsewhere, and the two edges that the
incremental routes leave overflowed lie there. A partial placement blockage over the channel sent the placer's
wirelength to four times its normal figure, and was dropped.

The router's run time came from its non-default-rule loop. When overflow remains after its iterations, the
global router takes the tree's double-spacing rule off one clock net and starts its iterations again, two minutes
a round: 13 rounds in r09, 6 in the first pass here (13 min 50 s, overflow 5). With the rules taken off all 253
clock nets before global route, one pass of 40 iterations on the first pass's tree database reached no overflow in
4 min 48 s; with 12 iterations it left 18. The top's route settings now run 40.

.. code-block:: text

   r09       Total   2042754   513451   25.14%   8 / 6 / 342   runtime 00:23:01, wirelength 4,155,062 um
   r12 (2)   Total   2042850   454189   22.23%   0 / 0 /   0   runtime 00:05:59, wirelength 3,662,308 um

In the second pass the three incremental routes after repair (two iterations each) left two overflowed edges in the
channel, which are left to the detailed router. With twenty iterations there the fourth pass had a net on a 3.6 mm
detour (below).

Reset and static test nets
==========================

The functional reset (327 ``RESET_B`` pins), the register port's reset (37), ``test_mode`` and ``scan_en`` (every
scan flop's ``SCE`` and the sites' pins) and the sites' ``rst_n`` are now distributed by the hook after global
placement, before the placement stage's repair. The placer's trial buffers on these nets are taken out first. The
loads are halved along the longer side until a group holds at most eight pins within 150 um, with an
``sg13g2_buf_4`` at each group's centre; the buffers' inputs are grouped in the same way, level by level, with
``sg13g2_buf_8``, until eight or fewer remain, which an ``sg13g2_buf_16`` beside the driver takes. Each site pin
gets its own ``sg13g2_buf_8`` beside it, and the loads south of the sites a subtree of their own, so that one wire
of each net crosses to the south strip. A buffer whose centre would fall on a site or a macro stands at the
nearest free row straight above or below.

.. code-block:: text

   Distribution tree of net3874: 88 buffers          (the functional reset)
   Distribution tree of site_rst_n: 5 buffers
   Distribution tree of test_mode: 33 buffers
   Distribution tree of rst_reg_sync_n: 9 buffers
   Distribution tree of scan_en: 380 buffers

The recovery at the top's registers went from +0.72 ns (r09 at global route; sign-off read -0.303 ns on the ten
``sg13g2_buf_1``) to +4.62 ns. Into the sites, the register that forms ``rst_n`` had two hold delay cells at its
output (1.3 ns) that serve its other loads, ahead of the inverter and the gate that form ``rst_n``. After the
global-route stage's repair the hook gives that gate a stronger copy of the inverter, beside the register and
driven straight from it:

.. code-block:: text

   Site reset gate _07856_: _05442_ copied ahead of 2 hold cells

   setup at u_siteN/rst_n (site view, 1.258 ns)   u_site0  u_site1  u_site2  u_site3
   r09 at global route                              +0.62    +0.76    +0.96    +0.76
   r12 first pass, tree stage, before the copy      +0.02    +0.25    +0.46    +0.26
   r12 second pass at global route                  +1.87    +2.00    +2.27    +2.24

Flat timing on r09 read -1.187 ns into site 0, on a path that passes a hold delay cell of 1.56 ns inside the site.
Flat timing was not run here, so how much of the 1.25 to 1.3 ns gained at the pins
remains inside the sites is not known.

Clock pins
==========

The root gate of each site drove the site's ``clk_vec`` pin (258 fF in the view) straight, 1.64 ns of slew at the
slow corner in r09. An ``sg13g2_buf_16`` now stands beside each pin, added after the tree and before its repair:
0.135 to 0.137 ns at the slow corner and 0.095 to 0.097 ns at the typical one.

Clock-pin slew at the typical corner in r09 came from leaf nets whose registers lay far from their buffer: two
south-strip registers hung on a long-wire buffer in the west margin, 1,453 um away (0.70 ns), and others on
buffers that the tree's repair stood at the driver's end. Registers more than 200 um from their driver now get a
``sg13g2_buf_8`` at the centre of each group of them within 100 um (33 buffers). The first pass also treated clock
gates so, and a buffer ahead of two copies of the pipeline gate put 1.65 ns between their registers (setup -1.63
ns before repair); gates are now left where the tree balanced them. Five gates (the pipeline gate's copies and the
loader gate) stood 180 to 400 um from the first buffers of their trees, and drove that wire at 1.46 ns of slew;
each gets a ``sg13g2_buf_16`` at its output.

.. code-block:: text

   clock pins over 150 ps                 slow corner   typical corner
   r09 at global route                    55 (0.72 ns)  26 at sign-off (395 ps)
   r12 second pass at global route         9 (0.18 ns)   0 (worst 138 ps)

Port registers
==============

Port-register skew is still open. Sign-off counts port registers its own way (414 in r09). For a figure at global
route we counted those that a data port reaches through logic or that reach one, leaving out the static test
inputs, the resets and ``vdd_site_good`` (563 on ``clk_vec``); the figures here are that estimate, not
sign-off's. In r09 it put 9 more than 0.5 ns from the mean, the south-strip registers 1.17 ns late among them,
where sign-off flagged 6 (worst ``_08541_``, 0.532 ns) and not those. In the second pass it put 21 there at global
route (22 at the tree stage):

- the eight south-strip registers (the clamp-enable copies), up to 1.44 ns late, because their clock crosses to the
  south strip through the global-route stage's channel buffers (1.0 ns on the 1.8 mm between them);
- the ten ``load_line`` registers, whose own clock gate's output already came 0.76 ns late.

Two steps were tried after the tree, and both failed in the flow:

- Third pass: a port register more than 0.35 ns from the mean moved to the net of its own clock subtree that brought
  it nearest the mean, scored with 0.4 ns for each millimetre of wire as the test clock mux is, and a gate whose
  registers had no such net took its clock from its parent tree (on the second pass's tree database: 14 registers
  and 1 gate moved, 22 over became 9). Before global route each crossing to the south strip took its clock from an
  earlier net of the tree by the placement estimate. In the flow the south-strip registers came out at 3.71 ns,
  1.1 ns ahead of the mean, setup into them from the north failed by 1.19 ns before repair, and hold repair found
  733 endpoints (495 in the second pass) and put delay cells on the path from ``load_valid`` to a clock gate's
  enable: -1.77 ns at the end of the stage.
- Fourth pass, without the south-strip step: -1.60 ns and 3.8 ns of slew at the end of the stage. The score let
  ``_10197_/CLK`` move to ``clknet_2_3_3_clk_vec_regs``, whose buffer stands 2.1 mm away (3.29 ns of slew at the
  pin), and ``_00615_`` went round a 3.6 mm detour in a pass whose incremental routes after repair ran twenty
  iterations (to clear their last overflow) instead of two.

Both steps were taken out, and the fifth pass ran the second pass's files again, so that the databases in the build
match them. A next attempt should allow a register only nets whose driver stands within about 100 um, and leave the
crossings to the south strip to a tap chosen after global route with routed wires.

Electrical and antennas
=======================

- Slew: 23 of r09's 26 pins were on the ``test_mode`` tree of ``sg13g2_buf_1`` (``u_clk_reg_mux/u_cell/S``
  2.718 ns, clock-gate ``SCE`` pins at 2.5 to 2.7 ns), now driven by the distribution tree. The other three are
  macro pins (``u_bank0_col0`` ``A_ADDR[2]`` at 0.72 ns against 0.595, two ``A_BIST_WEN``), which were not treated;
  the flow reads no slew miss at global route now, as it read one (``A_ADDR[2]``) in r09.
- Capacitance: 35 of r09's 37 pins drove bus and configuration nets that run along the channel to two to four
  sites (33 of them ``sg13g2_buf_1`` to ``sg13g2_buf_4``; the worst, ``place8058``, an ``sg13g2_buf_2`` with 762 fF
  of 600), sized by repair against a wire estimate that extraction exceeded by up to two times. Any buffer that
  drives pins of two or more sites is taken up to ``sg13g2_buf_8`` after the placement stage's repair (176 in this
  run) and again before global route. Registers that drive site pins straight (two in r09) are left to repair.
- Antennas: ``net9632`` (742.6 at ``u_gate_site3/u_gate/u_cell/SCE``) was a ``test_mode`` branch of the old
  fanout tree; the gate's ``SCE`` is now reached from a distribution buffer. ``net8762`` (252.0 at
  ``place8761/A``) was a repair chain that no longer exists. The global-route stage's antenna repair ended with
  none; routed antennas were not checked, since detailed route was not finished.

Figures
=======

The fifth pass ran the same files as the second; its figures are given where they were read again.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - r09
     - r12, second pass
     - r12, fifth pass
   * - Global-route overflow, first route (after the incremental routes)
     - 342
     - 0 (2)
     - 0 (2)
   * - Global route / stage wall time
     - 23 min / 35 min
     - 6 min / 12.5 min
     - 6 min / 12.5 min
   * - Setup WNS before / after repair at global route
     - -1.23 / -0.09 ns
     - -0.79 / -0.13 ns
     - -0.79 / -0.13 ns
   * - Setup TNS after repair
     - -0.09 ns
     - -0.73 ns
     - -0.73 ns
   * - Hold after repair
     - +0.02 ns
     - +0.03 ns
     - +0.03 ns
   * - Recovery at the top
     - +0.72 ns (sign-off -0.303)
     - +4.62 ns
     - +4.62 ns
   * - Setup at the sites' ``rst_n``, worst of four
     - +0.62 ns
     - +1.87 ns
     - +1.87 ns
   * - Slew / capacitance / fanout pins (flow, after repair)
     - 1 / 0 / 4 (sign-off 26 / 37)
     - 0 / 1 / 6
     - 0 / 1 / 6
   * - Clock pins over 150 ps, typical corner
     - 26 (sign-off, 395 ps)
     - 0 (138 ps)
     - 0 (138 ps)
   * - Site ``clk_vec`` pin slew
     - 1.64 ns
     - 0.137 ns
     - 0.137 ns
   * - Port registers over 0.5 ns (own estimate)
     - 9
     - 21
     - 21

Detailed route
==============

On six threads, from the second pass's global route (stopped in its third iteration to free the machine) and from
the fifth pass's, which gave the same counts:

.. code-block:: text

   iteration     0        1       2       3      4     5     ...   end
   r09 (14 thr)  18,859   5,269   4,781   1,077  737   534   ...   0 after 27 iterations, 74 min
   r12 (6 thr)   13,168   3,305   3,112     354  153    94   ...   0 after 22 iterations, 48 min 42 s

   Antenna round 1: 30 nets over the ratio      (r09: 67)

   Antenna round 2: 1 net, round 3: none      (r09: 13, 3, and 2 nets left)

The stage took 67 minutes (4,042 s). Its log was overwritten afterwards by a restart of the stage that make
started because the thread count on its command line differed, and that was stopped during pin access; the counts
above were read from the log while the stage ran. The routed database was then finished by the flow's final stage,
with the flow's own extraction at both corners:

.. code-block:: text

   10_final   r09: wns -0.68  tns -15.93  worst hold -0.06   slew 1, capacitance 16, fanout 9 pins
              r12: wns -0.72  tns -23.02  worst hold -0.12   slew 9, capacitance 4, fanout 6 pins
              r12 worst slew _10154_/D 3.31 ns (limit 2.51), worst fanout wire7404/X 21

Routed timing is no better than r09's, and nine slew pins are new, the worst at 3.3 ns. They were not looked into.

Wall times
==========

.. code-block:: text

   stage        r09      r12 first   second   third    fourth   fifth
   2_floorplan  1 s      1 s         1 s      2 s      1 s      1 s
   4_pdn        37 s     45 s        43 s     37 s     41 s     37 s
   5_gplace     103 s    168 s       116 s    101 s    113 s    174 s
   6_dplace     9 s      14 s        10 s     10 s     10 s     13 s
   7_cts        83 s     175 s       146 s    142 s    141 s    191 s
   8_groute     2,096 s  stopped     747 s    793 s    1,356 s  749 s
   9_route      7,860 s  stopped                                 4,042 s (6 threads; r09 on 14)
   10_final     48 s                                             39 s

The machine was shared with other jobs, so the stage times before global route vary by up to a half.

What failed or went unchecked
=============================

- Only the fifth pass was routed, and only the flow's own final report was read; no sign-off was run. Setup, hold,
  recovery, slew, capacitance, clock-pin slew and port-register figures above the detailed-route section are the
  flow's global-route estimates, which read 1.15 ns better than sign-off's setup in r09.
- The routed slew misses (nine pins, up to 3.3 ns) and the routed setup of -0.72 ns were not diagnosed.
- The port-register figures come from our own count at global route, not sign-off's, and port-register skew is
  left open (see above).
- Flat timing into the sites was not run.
- The setup miss after repair lies between registers under different gates (the pipeline gate and the loader
  gate, 1.2 ns apart at their registers); the tree's balance of gated branches belongs to the shared tree stage.
- The plan's floorplan section still gives a 110 um bus channel and an 80 um north strip.
