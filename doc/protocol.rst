===========================
donghae-seq protocol models
===========================

Two Murphi models check the pattern bus and the refill pipeline of a site before their RTL is written. The bus model
follows the messages between the sites and the top: requests, credits, reads, broadcast capture, loader writes and
their invalidates. The refill model follows one site's tags, buffers and data macros cycle by cycle. Both models
advance one ``clk_vec`` edge per rule. Every register takes its next value on that edge from the values it held in the
cycle, as the RTL will, and everything outside the modelled logic (the program, the loader, standby, the bus seen by
a site) is chosen freely at each edge, so every order of events that the design allows is explored.

``make model`` checks for rumur (the Debian package), generates each checker, compiles it with ``-O2 -mcx16`` and runs
it on four threads. It fails on any assertion, invariant or liveness failure, on a cover that is never reached, and on
a run longer than five minutes. ``make model-faults`` runs the faults listed at the end of this document and fails
unless every one of them is caught. Both targets come from ``protocol/model.mk`` and build in ``build/protocol``.

Bus model
=========

The model holds two sites, two lines in one bank, the request queues, the arbiter, the loader and a bus pipeline of
two slots. The lines share a bank so that every loader write competes with every read. A write to the other bank in
the cycle of a read carries another line, so it adds no ordering case.

=====================  ===========================================================================================
Part                   Modelled as
=====================  ===========================================================================================
Site                   Armed and stopped, starting, running or draining. A demand miss stalls until its line is in
                       the cache. One request a cycle leaves from the request register (E0) against two credits.
                       Each line has one buffer, free or waiting. The cache holds both lines, so none is evicted.
Request queue          Two entries per site with line, class and age, the owed credit count and the registered
                       ``req_credit`` pulse.
Arbiter                Demand first, then lookahead, round robin in each class. An entry whose line is in the merge
                       window is no candidate and leaves without a read.
Loader                 One line at a time, at a line chosen for each write. It waits for a cycle without a read, and
                       after one cycle of waiting it goes ahead of lookahead reads but not of demand reads.
Bus pipeline           Two slots, each empty or holding a read or an invalidate. The second slot is on the bus (E4).
Clock gate, stale      The gate is open for the next edge while the site is busy or starting. An invalidate on the
flag and standby       bus at an edge where the gate is closed sets the stale flag, and start flushes a stale site.
                       Standby resets both sites with their queues, owed counts and credit pulses, at any edge.
=====================  ===========================================================================================

Data is modelled by age. Every copy of a line (a read in the pipeline, a line in a site's cache) counts the loader
writes to that line since it was read. A copy is current when its count is no larger than the number of that line's
invalidates still in the pipeline, that is, when every write it has missed is still on its way to the sites. This
needs no bound on the number of writes.

Checks
------

=============================================================  ====================================================
Check                                                          Catches
=============================================================  ====================================================
A site plays only current lines, and a site that is not        stale data, an invalidate that overtakes its read, a
stale holds only current lines                                 missed invalidate without a stale flag
Credits are conserved (site credits, request register, queue   a lost or doubled credit
entries, owed count and credit pulse add up to two)
Every waiting buffer has its read coming, with its request     a request merged or dropped without a read for it
in the request register or the queue, or its line in the
pipeline
A read is granted only for a line that its site waits for      a wasted bus slot, against the outcome of one read
                                                               for a line requested by several sites
A queued request leaves within three cycles, and a loader      starvation and deadlock
line waits at most two
A stopped site is idle                                         a clock stopped with a request or credit out
A credit pulse never reaches a stopped site or a site that     unexpected messages
holds both credits, and a request never reaches a full queue
=============================================================  ====================================================

The clock never stops in the model, so a deadlock shows as a request that waits past its bound or a buffer whose read
is not coming. At two sites a credit takes five cycles to come back, so the arbiter is rarely oversubscribed, and the
three-cycle bound says nothing about four sites streaming. The round-robin wait of the cover budget is measured on the
bench instead.

Left out
--------

The model leaves out register accesses and BIST, which open a site's gate for a few cycles. The site then takes
invalidates normally and its stale flag is not set, which the model covers whenever a busy site takes an invalidate.
The compare drain is left out too, so a site stops as soon as its requests and credits are home, which is earlier than
the real ``busy`` and covers it. The macro read (E2) and the capture register (E3) share the first slot, so a refill
is one cycle shorter than in the design. The merge window covers every slot, so the merge outcomes are the same. The
loader holds one line and waits one cycle before it goes ahead of lookahead reads instead of 16, and the site's
fill into the macros is one edge. The refill model covers the fill.

Refill model
============

The model holds one site with two sets of two ways, two lookahead buffers and lines of two vectors. Three lines share
set 0, so a third line must evict one of the other two, and one line sits in set 1. At two ways, at most one way of a
set may be pinned, the scaled form of three of four.

=====================  ===========================================================================================
Part                   Modelled as
=====================  ===========================================================================================
Tags                   Line, valid, filling, vectors written and pinned for each way, and a victim pointer for
                       each set.
Data macros            Each entry holds the line it was written from and whether that data is still current.
Port A                 One fill at a time, vector 0 first, one vector an edge. The way is marked filling from the
                       first write. The victim is an invalid way, else the way at the pointer, skipping pinned and
                       filling ways and the way that port B reads in the same cycle.
Port B                 Reads the issue address when the lookup hits a valid line or a vector already written.
Sequencer              Goes on through the line and to the next line on a hit and stalls on a miss. It may jump to
                       vector 0 of any line at any edge (a loop back or a match exit). It enters or leaves a loop
                       only on a played vector, and leaving clears every pin.
Lookahead              A demand miss first, then a walk step to any line that is not in the cache, filling or in a
                       buffer. One request a cycle takes a free buffer.
Bus                    A read for a waiting buffer at any edge. An invalidate of any line that the site holds at
                       any edge, also during a fill and of a pinned line under a running loop.
=====================  ===========================================================================================

Checks
------

=============================================================  ====================================================
Check                                                          Catches
=============================================================  ====================================================
Ports A and B never address one entry in one cycle             the collision of design review finding R8, and any
                                                               other
Port B reads only written entries of its own line and only     torn and stale lines, design review finding R11
current data, and a valid way holds current data of its line
No set holds one line twice, and no line sits in two buffers   duplicate fills
The sequencer can always play a vector again, and port A can   deadlock
always drain the full buffers (liveness)
=============================================================  ====================================================

Left out
--------

Credits and the request path are left out, since the bus model covers them, and a read may arrive at any time after
its request, which covers every latency. The two-cycle delay of the sequencer field, ``HALT``, the compare unit, the
flush and BIST are left out. A line has two vectors instead of four, so a fill takes two writes, and the victim
pointer has one bit.

Results
=======

Both models pass at the sizes above. Every cover was reached, among them both sites capturing one read, a request
leaving because its line has just left the bus, two entries of one site leaving on one edge, a stale site flushed at
start, standby with requests out, an invalidate cancelling a fill, an invalidate of a pinned line under a running
loop, and a full buffer waiting for a victim.

=======  ===========  ============  ==========  ===============
Model    States       Rules fired   Seconds     State (bits)
=======  ===========  ============  ==========  ===============
Bus      1,720,094    18,200,136    121 to 130  145
Refill   59,308       2,487,780     76 to 86    122
=======  ===========  ============  ==========  ===============

The runs took four threads, and the times are the range over our runs. The refill run spends about 60 of its seconds
proving the liveness properties after the search.

What the models found
=====================

Each finding below is a counterexample of the rules as first written, with the rule we chose. Each needs a bench test,
listed with it.

Merge window ends one stage short
---------------------------------

Site 1 demands line 0 and its read is granted. In the cycle in which line 0 is on the bus, site 0 misses on line 0 too,
and its demand request sits in its request register (E0). Its buffer already waits for line 0, so site 0 captures the
line at the next edge, the same edge at which its request enters its queue. The line has left E4 by then, so the
request is not merged, and the arbiter grants a second read of line 0 that no site waits for. The bus slot is lost,
against the outcome of one read for a line requested by several sites.

The merge window therefore reaches one more stage. A queued request also leaves without a read when its line was on
the bus in the previous cycle (E5). The top keeps the line address and valid bit of the last bus cycle for the
compare. Test: site 1 streams while site 0 misses on the line that is on the bus in the cycle of its request, and
``BUS_READS`` counts one read.

Merged entries are no candidates
--------------------------------

The specification does not say whether an entry whose line is already between E2 and E4 may still be granted in that
cycle. The first version of the model let the arbiter grant it, which reads the line twice. An entry whose line is in the merge window takes no part in arbitration and leaves in that cycle.
Because the arbiter has only about 2.5 ns, the RTL can make this compare one cycle early, from the lines that will be
in the window in the next cycle, and keep the result as a flag in each entry. The rule also applies to every entry of
the line, the granted site's own second entry included. Test: as above, with the request arriving while the line is
in each of E2, E3 and E4.

Stale flag set at the write misses an invalidate
------------------------------------------------

A first rule set the stale flag for a loader write made while the site's gate was closed. Site 1 holds line 1 and runs.
The loader writes line 1, site 1 halts and its gate closes at the next edge, and the invalidate reaches the sites one
edge later. The gate was open at the write, so the flag stays clear, and at its next start site 1 plays the old line 1.
The rule in the specification holds: the flag is set by an invalidate on the bus in a cycle where the site's gate is
closed, both taken from the registers that feed the site. Test: a site halts within two cycles of a loader write to a
line it holds, is started again and plays the new line.

A fill meets port B on the victim
---------------------------------

Set 0 holds line 0 in way 0 and line 1 in way 1, nothing is pinned and the pointer is at way 0. Buffer 0 holds line 2,
of set 0 too, and port A is free. The sequencer jumps back to line 0. In that cycle the lookup hits way 0, so port B
samples way 0 vector 0 at the edge, and port A takes way 0 as victim and writes its vector 0 at the same edge. The two
ports meet on one entry. With four ways it happens whenever the pointer is at an unpinned way that port B reads, for
example outside loops, or at the first read of a loop line, whose pin is set by that read.

The victim also skips the way that port B reads in the same cycle. With no victim left, the fill waits a cycle. With
legal programs the wait is short, because a way is read for at most four cycles in a row unless it is pinned, and the
liveness checks show that port A always drains. Test: a line is played while a fill into its set has the pointer at
its way, with the bench assertion that the ports never meet.

Invalidate in the cycle before the first write
----------------------------------------------

Line 0 is captured into buffer 0. In the next cycle port A starts the fill of buffer 0, and an invalidate of line 0 is
on the bus. The invalidate frees the full buffer, since no tag holds line 0 yet, while port A writes vector 0 and marks
the way filling at the same edge. The fill goes on, line 0 becomes valid with the data from before the write, and the
sequencer, stalled on line 0, plays it. The filling mark covers invalidates from the cycle after the first write on.
Port A therefore does not start a fill from a buffer that an invalidate frees in the same cycle. Test: an invalidate
of a line in the cycle in which port A would start its fill, and the site plays the new line.

Demand miss on a line already on its way
----------------------------------------

The specification passes over lines that are in the cache, filling or in a buffer in the walk, but says only that a
demand miss goes ahead of the walk. Taken literally, a site stalled on a line that waits in a buffer sends a new
request for it every cycle, and two buffers wait for one line. A miss on a line that is filling or in a buffer waits
without a request, and only a line found nowhere is requested. Test: a demand miss on a line whose lookahead request
is out, with one read counted.

Other decisions
===============

The models also fixed these points, which raised no counterexample:

- Reads already in the pipeline are not cancelled by standby. They reach no site, and the queues, owed counts and
  credit pulses are cleared with the site resets.
- The flush at ``start`` is decided from the stale flag in the cycle before the site's first clocked edge, so an
  invalidate missed at the last closed edge is counted.
- A request keeps its class. A demand miss on a line whose lookahead request is queued waits behind other sites'
  demands.
- A site's busy includes its credits, so its gate stays open until the last ``req_credit`` pulse has arrived.

Planted faults
==============

``make model-faults`` builds each model again with one constant changed and expects the named check to fail. The
first two rows put back rules that the models refuted above. The others are faults planted to show that each check can
fail, and three of them are also refuted rules (the stale flag set at the write, the fill started from a freed buffer
and the demand miss that requests again).

==========================================================  ==========================================================
Fault                                                       Check that fails
==========================================================  ==========================================================
Bus, merge window E2 to E4 only                             read granted for a line that its site no longer waits for
Refill, victim may be the way that port B reads             ports A and B address one entry in one cycle
Bus, no stale flag                                          a site that is not stale holds no line older than the last
                                                            completed write
Bus, stale flag set at the loader write                     the same
Bus, no owed credit count                                   credits are conserved
Bus, busy ignores credits                                   credit returned to a stopped site
Bus, merge window without the bus slot                      read granted for a line that its site no longer waits for
Bus, invalidate launched one slot late                      a site that is not stale holds no line older than the last
                                                            completed write
Refill, tag set at the last write instead of the first      a valid way holds current data of its own line
Refill, port B may read the vector being written            ports A and B address one entry in one cycle
Refill, fill starts from a buffer freed by an invalidate    a valid way holds current data of its own line, or port B
                                                            plays a line older than the last invalidate
Refill, demand miss requests a line on its way              no line sits in two buffers
Refill, a cancelled fill keeps port A busy                  the sequencer can always play a vector (liveness)
==========================================================  ==========================================================

Every fault is caught within 20 seconds except the last, whose liveness failure is reported only after the whole
search, after about ten minutes.
