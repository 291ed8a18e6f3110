=========================================
r04: the top after the merge-window fix
=========================================

The request queue now also compares an arriving request with the bus launch register (protocol model finding M1).
The change adds ten comparators a site and moves no register, but the top's placement moved with the new netlist,
and a path that had slack in r03 now misses.

.. code-block:: text

   donghae_seq  wns -0.34  tns -23.54  worst hold -0.61 (ideal clocks)
   -0.34  iso register -> 6 buffers (2.4 mm) -> u_clamp_site3/g_bit[74].u_and -> site3_code[29]

The twenty worst paths in the report all start at one register of the power control, through the gate that forms
``iso_en``, and end at site 3's code outputs on the south edge. The enable's net crosses the die from the north
strip to the clamps in the south strip and arrives at 4.36 ns against the output budget's 4.01 ns. We did not list
every failing endpoint in this run. The repair step only upsized the buffers, because the wire
itself takes most of the time. The run is inside the trial target of -0.43 ns, and the site, whose netlist did not
change, is byte-identical to r03 at +0.18 ns.

The cure is structural and is left for the first full pass: a copy of the isolation register for each site's
south clamps, placed in the south strip, with the power-loss flip-flop's asynchronous set reaching each copy. The
clamp enable's timing then starts beside the clamps, as the output budget assumes.
