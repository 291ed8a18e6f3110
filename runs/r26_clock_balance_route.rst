===========================================================
r26: the top with its port registers' clock balance, routed
===========================================================

Run r25 stopped in the top's global route, so the top with the port registers' clock balance was taken on from the
scratch clone in which the balance had been judged (``runs/r25_release.rst``): the same netlist and site views (r24's
site, byte for byte r25's), whose tree stage and global route had ended without error. Its flow files were set to
those of commit ``7651a35`` before detailed routing (the ECO's extracted-limit step ahead of ``repair_design`` and
the re-tap limit), so that only the ECO stage ran on files that the tree and global route had not. The final stage
records the clone's commit as ``03c6ca5-dirty``; every file under flow/, constraints/, scripts/, signoff/, upf/ and
rtl/ and the Makefile equal ``7651a35``'s. It is not a release run.

Stages
======

.. code-block:: text

                                           r24 (no balance)         r26
   port registers at the tree, slow        1.606 ns off the mean    0.336 ns (108 buffers)
   hold cells at the tree, func / shift    523 / 117                529 / 115
   first global route, overflow            84                       75
   end of global route, slow setup / hold  -0.48 / -0.24 ns         -1.75 / -0.57 ns
   detailed route                          1,139 s, 0 violations    1,707 s (beside CI), 0 violations
   antenna rounds                          49, 6, 0 nets            46, 9, 3 nets
   ECO before: func setup, slow            -1.521 ns                -3.318 ns (TNS -15.89 ns)
   ECO before: func hold, slow / fast      +0.144 / -0.086 ns       -0.261 / -0.389 ns
   ECO before: slew / capacitance pins     16 / 3                   24 / 4
   ECO clock gates re-tapped / delayed     3 / 3                    2 / 2
   ECO extracted-limit buffers             0 (after repair_design)  6 (ahead of it)
   ECO slow-stage buffers kept             5                        8
   ECO nets rerouted                       160                      134

The worst path at the end of global route, ``_08647_`` to ``_10082_`` (the queue's), is the same as r24's, 1.27 ns
worse: ``_08647_`` (``sg13g2_sdfrbpq_1``) drives 0.35 pF at 2.23 ns of slew there. The ECO's extracted-limit step
put an ``sg13g2_buf_8`` beside it (``bist_read_data[79]``), beside the arbiter's ``write_line[1]``, ``[2]`` and ``[7]``
registers, beside ``_07423_`` and beside a tie cell of a pattern memory's BIST input.

The ECO's antenna rounds found 12 and 0 nets. After its reroute, on the flow's extraction:

.. code-block:: text

                                           r24                      r26
   after: func setup, slow                 +0.117 ns                -0.440 ns (TNS -1.13 ns)
   after: func hold, slow / fast           +0.120 / +0.002 ns       -0.127 / -0.064 ns (TNS -1.06 / -0.66 ns)
   after: slew / capacitance pins          4 / 0                    1 / 0

``make clock-report`` on r26's final database with the flow's own parasitics of the top (not sign-off's) and the
site's sign-off parasitics:

.. code-block:: text

   level        corner clock    registers  earliest    latest      skew  off_mean      slew
   donghae_seq  slow  clk_vec        412     3.232     4.583     1.352     1.022     0.246
   donghae_seq  fast  clk_vec        412     1.563     2.101     0.538     0.383     0.142

The early end moved from 2.555 ns (r24) to 3.232 ns, as the balance meant, but the spread at the slow corner is
1.022 ns off the mean against 0.336 ns at the tree stage. The ECO re-tapped two clock gates and put 4 and 2 buffers
ahead of two more, which moves their registers' clocks after the balance was made; which registers make the late
end was not traced.

Not done or not checked
=======================

- No sign-off run was made on r26: the ECO ended at 22:59, with setup and hold missing on the flow's own figures,
  and the session's time was spent. The figures above are the flow's.
- The hold misses after the ECO (-0.127 ns slow, -0.064 ns fast, in func) are new against r24 and were not traced.
- The route left 3 nets over the antenna ratio after its three rounds, where r24 left none.
- The global-route stage's difference from r24's (and r25's stop in it) was not traced.
