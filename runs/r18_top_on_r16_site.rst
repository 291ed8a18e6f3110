====================================================
r18: the top routed on the r16 site, and its ECO stage
====================================================

This run took ``donghae_seq`` from the floorplan through detailed routing on the timing views of the r16 site, in a
second checkout beside the site's r17 runs, with six detailed-router threads (``TOP_ROUTE_THREADS=6``), and then
through the ECO stage on the views of the r17 site. It decided two flow settings and the next fixes at the top; it
did not reach the final stage or sign-off, and its databases were lost when the machine was replaced (below).

How it deviated from a clean chain
==================================

The site's r17 views were copied in after the top's detailed route, and the top's content stamps for the stages
from the floorplan to the detailed route were rewritten by hand, so that ``make eco`` ran the ECO stage alone on the
routed database instead of starting the chain again. The routed database was therefore timed at the ECO stage
against views that its tree and repair had not seen. No figure below comes from a chain that ``make`` alone would
have produced.

First attempt: hold delay cells at the memory pins
==================================================

With the stage's macro-hold step on (a delay cell beside each data-macro input that misses hold), the tree stage
added 1,704 delay cells at the pattern memories' pins. The memories share their write data, mask and address
drivers, so a cell at each pin costs eight where one at the driver serves them all. The cells stood in the bus
channel beside the second column of strip B, and global route ended with 585 overflowed tracks there. The run was
stopped at global route. The step is now a setting (``macro_hold_at_pins`` in ``flow/setup.tcl``), off at the top
(``flow/donghae_seq_route.tcl``), where macro hold is left to ``repair_timing``.

Second attempt
==============

.. code-block:: text

   7_cts       140 s
   8_groute    3,787 s    overflow 102 after the iterations, at x = 1,100 to 1,200 um and 1,700 to 1,800 um
                          in the bus channel; setup WNS -1.20 ns after repair
   9_route     5,863 s    six threads; antenna rounds 54, 8 and 1 nets, then 0 violations

At the ECO stage, with extracted parasitics (slow corner):

.. code-block:: text

   before        setup -2.084 ns, TNS -85.8 ns; 49 slew and 14 capacitance pins
   clock gates   3 launching gates moved to earlier nets of their chains (_08507__copy1 and two copies of the
                 pipeline gate), 5 capturing gates delayed: TNS -34.6 ns ahead of repair
   repair        repair_timing could not fix every endpoint; 1 weak driver buffered; 49 delay cells for hold in
                 the shift and standby modes; 224 nets routed again, and the ECO's detailed route ended with
                 0 violations

The figures after the ECO's routing (timing, antennas) were never read: the machine was replaced while the stage
finished, and the database went with it.

What the routed paths showed
============================

Read from the routed database before the ECO, 80 worst setup paths at the slow corner:

- 66 of the 80 pass through one to five hold delay cells, which add 0.6 to 5.7 ns to them. The worst is
  ``hold9963`` (``sg13g2_dlygate4sd3_1``) driving 0.50 pF at 3.14 ns: hold repair put the cell at a driver
  whose net runs the length of the bus channel, where its own weak output drives the long wire, and the global
  route's wire estimate read far less capacitance than the extraction.
- The site inputs' hold requirements at the fast corner rose from a median of 0.65 ns on the r16 views to 0.75 ns
  on r17's.
- The read paths of the pattern memories missed by up to 0.62 ns from the pipeline gate's second copy, behind
  about thirty delay buffers that the tree builder had added to balance it.

Next
====

- Keep hold delay cells off the drivers of long nets.
- Find where the top's hold requirement comes from at the tree stage, and what sets its clock insertion
  (run r19).
