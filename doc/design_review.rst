=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below
has a failing case that was worked through the plan step by step. A second review of the plan added the cases S1 to
S5. The table keeps the failing case, its severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four sites streaming and a full bus, a lookahead line needs 16 cycles (17 with a bus register) if port B
       waits for all four port A writes, against 16 cycles of cover from four lines.
     - high
     - Port B reads a vector in the cycle after its own write, so the need is 13 (14) cycles. ``LOOKAHEAD_LINES`` is
       chosen among 4 to 6.
     - ``workload`` (``FIGURE vector_rate_pct`` of 100), cache assertion on written vectors
   * - R2
     - An armed site's root gate is closed while the loader rewrites its lines, so it plays old lines at ``start``.
       Register writes, BIST and the last returns would be lost the same way.
     - high
     - Stale flag per site in the top, flush at ``start``. The gate opens for register access, BIST and ``start``, and
       ``busy`` holds it open until the compare pipeline drains.
     - ``armed_site``, bus protocol model
   * - R3
     - In shift, a 0 passing the register behind a site's ``rst_n`` clears the site, and a 1 in the isolation register
       clamps every site chain.
     - high
     - In test mode ``iso_en`` is held low and every internal reset follows its pin.
     - scan shift simulation through all 40 chains (first full pass)
   * - R4
     - The outline sized from synthesised area ends near 57% utilisation once the tree and repair buffers are added.
     - high
     - Utilisation is counted on the final layout, and the outline is set from the first full pass's final area.
     - utilisation script on the first full pass; outline rule in the specification
   * - R5
     - One request register per site, held until a grant, allows a request every 3 to 5 cycles against a line every
       4 cycles.
     - medium
     - Two-entry request queue per site in the top, with credits, and no register added on the request path.
     - ``workload``, ``credits``, request-queue assertions
   * - R6
     - Four sites start cold on line 0; round robin reads line 0 four times.
     - medium
     - A queued request whose line is granted or in flight leaves without a read. A site drops a line it holds.
     - ``broadcast`` (``BUS_READS`` equals the line count), cache assertion that no set holds a line twice, bus model
   * - R7
     - Match-loop polls before lock fill the first-fail log.
     - medium
     - Compares inside a match loop only drive the flag.
     - ``workload`` (log holds exactly the injected fails)
   * - R8
     - The loader rewrites the line of a running one-line match loop; the loop reads the way that port A is
       rewriting.
     - medium
     - Port B never reads a line whose valid bit is clear or a vector not yet written; the loop top stalls.
     - ``match_rewrite``, port-collision assertion, refill pipeline model
   * - R9
     - The plan gave the SRAM address path 5 ns of slack; the 3.1 mm route leaves about 2.5 ns for the arbiter.
     - low
     - The budget is derived in the specification and the early macro clock is capped at 0.5 ns.
     - placed timing of the request-to-address path, first run record
   * - R10
     - A ``vdd_site_good`` glitch clamps ``busy`` and the requests for part of a cycle, which the synchroniser may
       miss; a credit is lost or a running site's clock stops.
     - low
     - Any low on the pin is held as a power loss until software clears it.
     - ``power_glitch``
   * - R11
     - An invalidate arrives after the buffer handed the line to port A but before the tag is valid, so the old line
       becomes valid after its invalidate passed.
     - medium
     - The way is marked filling from the first write, and a matching invalidate cancels the fill.
     - ``fill_race``, refill pipeline model
   * - R12
     - 8.576 ns is 1.8 ps longer than an eighth of 933 MHz.
     - low
     - The clock is constrained at 8.574 ns.
     - every timing run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A site halts on entering a line while its lookahead request is still queued; the gate closes, the site misses
       the credit and the line, and a later start hangs.
     - high
     - No new lookahead requests after a halt. ``busy`` stays high until every buffer is free and both credits are
       back.
     - ``credits``, bus protocol model
   * - S2
     - Two entries of one site leave its queue on one edge (one granted, one merged), but ``req_credit`` returns one
       credit.
     - high
     - The top counts the credits owed to each site and returns one a cycle.
     - ``credits``, owed-credit assertion, bus protocol model
   * - S3
     - A match loop exits on late returns from the previous match loop, which are still arriving when it starts.
     - high
     - Each entry has a 4-bit number carried with its match vectors; the flag takes only answers of the current
       entry.
     - ``late_returns``
   * - S4
     - An invalidate is still in the bus pipeline when a site's gate closes; the site never sees it and no stale flag
       is set.
     - high
     - The stale flag is set when an invalidate is on the bus in a cycle where the site's registered gate enable is
       low.
     - ``armed_site`` (one-line patch as the site finishes), bus protocol model
   * - S5
     - A site's BIST overwrites both data macros but the tags still mark the lines valid; a replay plays march data.
     - high
     - Starting the BIST flushes the cache.
     - ``armed_site`` (play, BIST, replay)

Protocol models
===============

The Murphi models found these cases in the plan as it stood before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A site registers its request on the edge that launches the line. It captures the line, but its queue entry
       arrives after the line has left E4 and is read again, a wasted bus slot.
     - medium
     - The merge window includes the line on the bus when the request arrives.
     - bus protocol model; ``broadcast`` (one read per line, and site 0 started three to six vectors ahead of
       site 1 with the reads equal to site 1's alone)
   * - M2
     - An entry in the merge window that is still a candidate is granted, and its line is read twice.
     - medium
     - Entries in the merge window are never candidates; the window is checked as the request arrives.
     - bus protocol model
   * - M3
     - With four ways, port A's first write goes to the way whose vector 0 port B reads on the same edge.
     - high
     - The victim skips the way that port B reads; with no victim left the fill waits a cycle.
     - refill pipeline model, port-collision assertion; ``match_rewrite`` (a loop top read on the edge where a
       fill finds the victim pointer at its way, once for each way)
   * - M4
     - An invalidate frees a full buffer on the edge where port A starts its fill; the old line becomes valid.
     - high
     - Port A does not start a fill from a buffer that an invalidate frees on the same edge.
     - refill pipeline model; ``fill_race`` (16 late trials, one with the invalidate on the fill's first edge)
   * - M5
     - A stale flag set at the loader's write misses an invalidate still in the pipeline when the gate closes.
     - high
     - None needed: the specification already sets the flag from the invalidate on the bus (case S4).
     - bus protocol model
