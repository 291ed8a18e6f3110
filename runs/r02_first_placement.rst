=======================================
r02: first placement of both levels
=======================================

The first run through detailed placement used a site width of 890 um (the plan's first estimate) and no timing
repair. Both levels placed legally and held every floorplan target but one.

.. code-block:: text

   seq_site     utilisation 54.5% (cells 489,039 um2, macros 301,300 um2, core 1,450,838 um2)
   seq_site     wns -1.86  tns -1098  failing endpoints 1,204
   donghae_seq  wns -0.48  tns -0.48  failing endpoints 1

Of the site's failing endpoints, 1,155 started at ``issue_addr`` and ran about 30 levels through the tag lookup
into the victim choice of a new fill and on to the tag, pointer and pinned flops. 44 were ``rst_n`` recovery
endpoints on an unbuffered net, and 5 started at ``cfg_addr``. The top's one endpoint ran from the arbiter's
``write_valid`` to a queue's merge flag through one undersized gate on a long wire.

The site's utilisation was already above 52% before the clock tree and repair, which add 15 to 20% (review finding
R4). We widened the site to 950 um for the next run; the die follows from the outline rule at 4,040 by 2,525 um.
The outline itself is set from the first full pass's final area.
