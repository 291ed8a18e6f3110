=====================================================================
r24: the top's ECO on its measured wire model, with extracted limits
=====================================================================

Run r23 left the top with setup -0.194 ns (func) and -0.139 ns (standby) at sign-off after its ECO had met setup
on its estimate by 0.096 ns, and with one net over the capacitance and slew limits after a detour that
``repair_design`` could not see. This run changed only the top's ECO (commit ``03c6ca5``) and took both levels
through the release steps from a clean clone: ``make ci``, ``make signoff`` and ``make handoff`` in an empty build
folder. The clone stood outside the project's own folder, so sign-off's ``lock`` check found no lock to compare and
reads not applicable at both levels; run r25 repeats the steps from a clone that has it.

The change
==========

The top's ECO settings and steps moved into a file of its own, ``flow/donghae_seq_eco.tcl``, which only the ECO
stage reads, so that the site's ECO stays as it was (its lines below equal r19's and r23's):

- Wire model of the nets that the ECO changes: 1.5 times the placement estimate, in place of the site's 1.17. The
  r23 standby path's new and moved buffers came out 29 to 38% heavier once rerouted than the site's scale gave
  (``runs/r23_clean_rebuild.rst``), and 1.17 times 1.3 is 1.5.
- Setup repair margin 0.1 ns (0.05 before), and the slow-stage step (a ``sg13g2_buf_8`` beside a weak driver of a
  long wire, kept only where the endpoint gains) on every path within 0.3 ns, not only on those still missing after
  ``repair_timing``: r23's ``_08474_`` stage was never seen by it.
- A strong buffer beside every driver that the timer, on the extracted wires, finds over its capacitance limit or
  whose loads are over their slew limit, since ``repair_design`` sizes a net's load from its own estimate and does
  not see a routed detour.

The run
=======

The site repeated r23 line for line where compared: the ECO re-tapped ``_31509_`` to ``delaynet_14_clk_vec`` and
delayed the same four gates, its slow-stage step kept nothing, and its flow read setup -0.056 ns and hold +0.027 ns
after the ECO. ``signoff run signoff/seq_site.toml -j 8 --record`` gave SIGNOFF PASS, 28 checks passed (``lock``
not applicable, as above), setup +0.083371 ns and hold +0.061433 ns, r19's figures.

The top's global route began with 84 overflowed tracks (r23 75) and its stage ended with -0.48 ns at the slow corner
on the flow's estimate; the detailed route ended with no violation, and its antenna rounds found 49, 6 and 0 nets
(r23: 50, 6, 0), and the ECO's 8 and 0. The ECO stage:

.. code-block:: text

                                           r23                      r24
   before: func setup, slow                -0.749 ns                -1.521 ns (TNS -11.11 ns)
   before: shift hold, fast                -0.203 ns                -0.194 ns
   before: slew / capacitance pins         -                        16 / 3
   clock gates re-tapped / delayed         1 / 2                    3 / 3
   extracted-limit buffers                 -                        0 (see below)
   slow-stage buffers kept                 0                        5 (_10204_/D +0.250 -> +1.212 ns on the estimate)
   hold cells, func / other modes          64 / 30                  64 / 23
   nets rerouted                           122                      160
   after: func setup, slow                 -0.219 ns                +0.117 ns
   after: hold, fast                       +0.023 ns (shift)        +0.002 ns
   after: slew / capacitance / fanout      5 / 1 / -                4 / 0 / 8 (diodes counted as loads)

The extracted-limit step ran after ``repair_design`` and found no pin over a limit, where the extraction had 16 slew
and 3 capacitance pins: ``repair_design`` had estimated the nets' parasitics again from placement. One of those
nets, ``_00523_`` (``_04836_``, an ``sg13g2_o21ai_1``, driving 300 um to ``_09698_/D`` and two antenna diodes),
was still over the slew limit after the ECO. Run on the same routed database in a session of its own, the step
read before ``repair_design`` finds the 3 capacitance and 16 slew pins and buffers four nets (``bist_read_data[79]``,
``u_arbiter/write_line[1]``, ``u_arbiter/write_line[2]`` and ``_00523_``), after which the estimate shows none; run
r25 carries it there (commit ``54f3d63``).

Sign-off
========

``signoff run signoff/donghae_seq.toml -j 12 --record``, 1,214 s (DRC 1,211 s, beside the other checks):

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 26 passed; failed: slack; open: clocks, electrical;
   not applicable: lock, frozen, rebuilt, faults, record

   setup +0.205566 ns (func and standby, slow), hold +0.045409 ns (shift, fast); every mode and corner met
   electrical: 4 slew pins on _00523_ (_09698_/D 2.963 ns against 2.507), in every mode at the slow corner;
               fanout 9 against 8 at clkbuf_0_g_queue[0].u_queue/clk_copy1/X at every corner
   clocks: port registers 1.403 ns off the mean at the slow corner (_10207_/CLK at 2.556, mean 3.96; 20 of 415),
           0.892 typical, 0.604 fast, 1.401 ns in shift against 1.2
   ir: VDD 0.366%, VDD_SITE 0.132%, VSS 0.465%; DRC, LVS, antenna, routing, equivalence, crossings, levels pass

``slack`` failed only on its pending row, under which nothing failed: setup and hold are met in every mode and
corner. The fanout miss is the ECO's own: it re-tapped ``_08504__copy2`` onto ``clkbuf_0_g_queue[0].u_queue/
clk_copy1``, which already drove eight loads. Commit ``7651a35`` lets a gate be re-tapped only onto a net below
the fanout limit; it came after run r25 had started and has not been built. The detoured net of r22 and r23,
``u_arbiter/write_line[4]``, did not recur. The clocks item is the tree's, which this run did not change.

Own checks
==========

On r24's netlists with its sign-off parasitics: ``scan-sim`` (40 chains), ``standby-sim``, ``idle-ratio``
(7.41%), ``upf-check`` and ``utilisation`` (site 52.70%, top 46.46%) pass. ``flat-timing`` fails on one figure:

.. code-block:: text

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -0.056     0.098     0.315     0.333     -0.448      0.000
   standby  slow      0.117     0.120      none      none      0.000      0.000
   shift    slow     21.497     0.098    25.393     0.324      0.000      0.000
   func     fast      3.006     0.002     3.254     0.054      0.000      0.000
   standby  fast      3.060     0.002      none      none      0.000      0.000
   shift    fast     22.772     0.002    27.995     0.057      0.000      0.000

The func miss lies inside ``u_site0``, on the site's own worst path, which the site's sign-off on its Liberty copy
meets by 0.083 ns (as in r21); the partition ports meet by 0.315 ns (setup) and 0.054 ns (hold). ``make handoff
HANDOFF_TOP_RUN=r24 HANDOFF_SITE_RUN=r24``: HANDOFF PASS, 48 files, rails VDD 0.50%, VDD_SITE 0.91%, VSS 1.35% at
1.25 times full-load power against 2%.

Wall times
==========

On this machine (a faster one than r23's), from the empty build folder:

.. code-block:: text

   make ci      330 s
   make signoff 9,019 s (2 h 30 min): site flow 2,981 s (route 2,101 s on 8 threads, ECO 535 s); top flow 3,573 s
                (global route 1,126 s, route 1,139 s on 14 threads, ECO 1,162 s) with the site's sign-off beside it;
                top sign-off 1,214 s; own checks 1,251 s (idle ratio 641 s, flat timing 336 s, scan 182 s)
   make handoff 141 s

Not done or not checked
=======================

- The run's figures are not the README's release figures, since its clone could not compare the lock; run r25 is the
  release run.
- Why the top's global route and ECO start differ from r23's on the same flow and site figures (84 overflowed
  tracks against 75, -1.521 ns before the ECO against -0.749) was not traced; the machine differs.
