=================================================
r17: the ECO stage on the site's routed database
=================================================

This run took the routed database of r16 (``9_route.odb``, unchanged) through the ECO stage several times, each
time with a change to ``flow/eco.tcl`` that the previous attempt called for, and then through the final stage,
the abstract and ``signoff run signoff/seq_site.toml``. r16's sign-off left setup at -0.302 ns on 20 endpoints,
all on input-budget paths from ``cfg_addr`` into configuration registers behind clock gate ``_31503_``, and one
clock gate's enable at -0.184 ns. The flow's own figure on the same database, with the stage's extraction, is
-0.396 ns, since it times the cells with the kit's Liberty (``runs/r11_flow_correlation.rst``).

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow's setup after the stage (ns)
     - TNS (ns)
     - What the routed result showed
   * - a
     - none (the stage as in r13)
     - -0.534
     - -3.43
     - Repair put its buffer mid-wire (``place10788`` at 190 um from a ``sg13g2_nand4_1`` and 160 um from the
       register), and the gate still drove 70 fF at 1.23 ns of slew
   * - b
     - strong buffer beside weak drivers on long wires, after repair
     - -0.476
     - -1.73
     - ``_21576_`` (``sg13g2_o21ai_1``) drove 91 fF at 1.53 ns, which the repair session read as passing: its
       placement estimate gave that wire 63 fF
   * - c
     - changed nets estimated with 1.17 times the capacitance, and the buffer step before repair too
     - stopped
     -
     - ``STA-2300`` (a vertex's level against the search level) in the repair after the step, twice: once after
       buffers taken out through odb, once after buffers inserted ahead of ``repair_timing``
   * - d
     - as c, with buffers taken out by ``remove_buffers`` and the step after repair only
     - -0.199
     - -0.82
     - the remaining misses are the input paths into ``_31503_``'s registers, which now pass through the added
       buffers and the decode's fan-out tree
   * - e
     - clock gates moved by slack: a launching gate may take an earlier net of its chain, a capturing gate up to
       five buffers ahead of its clock pin
     - -0.056
     - -0.112
     - hold +0.027 ns (fast), no slew or capacitance pin, no antenna net; the stage took 1,597 s

The wire model of changed nets comes from a measurement on this database. Over the first 400 of its 720 two- and
three-pin nets longer than 150 um, the extraction read 1.17 times the wire capacitance of the placement estimate
(28.04 against 23.98 pF at the slow corner), because the layer capacitance is fitted to global routes and a
placement estimate has no detours. Resizing a cell keeps a net's extracted parasitics, and any change of its pins
drops them, so every net that the repair touches is estimated.

.. code-block:: text

   Slow stage _21560_/Y (0.703 ns): _36002_/D -0.393 -> -0.087 ns
   Slow stage _21576_/Y (1.373 ns): _36001_/D -0.324 -> 0.349 ns
   Slow stages: 17 buffers kept, 2 undone           (attempt d)

   Clock gate _31503_: 3 buffers ahead of its clock pin, setup -0.397 -> -0.329 ns, tns -6.19 ns
                                                    (trial of attempt e's step ahead of repair, before its limit
                                                    was raised to five)

Result
======

Attempt e went on through the final stage, the GDS and the views. Its first sign-off run (``signoff run
signoff/seq_site.toml -j 8``), stopped before it ended, had passed every check that had reported except slack, whose
only failure was that nothing failed under the pending row for the site's setup: sign-off met setup. The row was
taken out of ``signoff/pending`` and a second run with ``--record`` was started, but the machine was replaced before
it ended and its report was lost, with every database of this run.

The site was then rebuilt from synthesis on the new machine with the same files (run r19), and its ECO stage gave
attempt e's figures again (``runs/r19_clean_rebuild.rst``).

Between attempts the stamps of the site's stages up to the detailed route were rewritten by hand, since the
changes to ``flow/setup.tcl`` made in this run do nothing at the site; r19's rebuild from synthesis is the chain
that ``make`` alone produces.
