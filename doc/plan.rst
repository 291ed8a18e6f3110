==========================
donghae-seq specification
==========================

donghae-seq is the pattern sequencer of a 96-channel test instrument. Four sites each play one 64-bit vector per
cycle to their 24-pin formatter and check the formatter's pass/fail returns. The vectors come from a shared pattern
memory in the top, through a private cache in each site. The block is built in IHP SG13G2 and runs from one vector
clock, ``clk_vec``, an eighth of the formatter's 933 MHz timing reference. That is 116.625 MHz, and we constrain it at
8.574 ns, the shorter of the two readings of 116.6 MHz. The register port runs on its own 25 MHz clock, ``clk_reg``,
which is asynchronous to ``clk_vec``.

The four sites sit on ``VDD_SITE``, which the board switches off between lots. The top sits on ``VDD``, keeps the
loaded pattern, and clamps every site output while the sites are off. Ports and registers are listed in the interface
specification (donghae-seq interface specification). This document gives the operation behind them.

Block diagram
=============

.. code-block:: text

                 reg_* (clk_reg)     vdd_site_good     load_* (128-bit stream)
                       |                   |                  |
   +-------------------v-------------------v------------------v-------------------+
   | donghae_seq (VDD)                                                             |
   |  register port + crossing   power control, stale flags   loader              |
   |  top registers, cfg bus     root clock gates, iso_en     |                   |
   |                                                          v                   |
   |  request queues (2 per site) -> arbiter -> pattern memory (8 x 512x64, 2 banks)|
   |                                             capture, bank mux, bus launch     |
   |                                                          | 256-bit bus + inv  |
   |   clamps (AND on iso_en) on every site output            v                   |
   |  +-----------+  +-----------+  +-----------+  +-----------+                  |
   |  | u_site0   |  | u_site1   |  | u_site2   |  | u_site3   |   (VDD_SITE)     |
   |  | sequencer |  |           |  |           |  |           |                  |
   |  | cache     |  |  seq_site |  |  seq_site |  |  seq_site |                  |
   |  | compare   |  |           |  |           |  |           |                  |
   |  +-----------+  +-----------+  +-----------+  +-----------+                  |
   +-------------|--------------|--------------|--------------|-------------------+
            site0_code/fail  site1_*        site2_*        site3_*   (south edge)

Lines and vectors
=================

A line is 256 bits and holds four vectors. Vector ``v`` of a line occupies bits ``64v+63`` to ``64v``. A vector is 64
bits: 48 code bits for 24 pins and a 16-bit sequencer field.

============  ==========================================================
Vector bits   Content
============  ==========================================================
``[47:0]``    pin codes, two bits per pin; pin ``n`` uses ``[2n+1:2n]``
``[63:48]``   sequencer field
============  ==========================================================

A pin code is ``{compare, level}``. With ``compare`` low the formatter drives ``level``; with ``compare`` high it
expects ``level`` and returns a fail on ``fail[n]`` when the pin differs. The compare mask of a vector is therefore
``{code[47], code[45], ..., code[3], code[1]}``, and the sequencer needs no other field to know what is compared.

The vector address is 12 bits: ``{line[9:0], vector[1:0]}``. The pattern memory holds 1,024 lines. A program may not
run past vector 4,095. A ``HALT`` may stand in vector 4,094 or 4,095. The addresses issued after it wrap to vector 0,
so the site may request line 0 and the lines after it for the dropped vectors.

Sequencer field and instruction set
===================================

The field is ``{opcode[3:0], operand[11:0]}``.

======  ===========  =====================================================================================
Code    Name         Operation
======  ===========  =====================================================================================
0       ``NEXT``     play the vector and go on to the next address
1       ``SETC k``   set the count register ``C`` to ``k``
2       ``LOOP e``   counted loop over the body ``A+1`` to ``e``, run ``C`` times (``C`` of 0 runs once)
3       ``MATCH e``  match loop over the body ``A+1`` to ``e``; exits when the device answers, or after ``C``
                     passes of the body when ``C`` is not 0
4       ``HALT``     this is the last vector played; the run ends
5-15    reserved     executed as ``NEXT``
======  ===========  =====================================================================================

``A`` is the address of the vector that holds the instruction. Every vector is played, whatever its opcode, so an
instruction never costs a cycle.

Delay rules
-----------

Vector ``A`` is issued on its E0 edge. Its field is decoded from the E1 register and acts on the edge that puts ``A``
out, two edges later. By then up to two more vectors are in flight, one captured into E1 on that edge and one issued on
it. The rules follow from this.

- ``LOOP`` and ``MATCH`` take effect when decoded. The body starts at ``A+1``, so the vectors already issued are part
  of the body. The loop end is found by comparing the issue address with ``e``, so ``e`` must be at least ``A+3``.
- ``HALT`` ends the run after vector ``A``. Up to two vectors issued after ``A`` are dropped in the pipeline and never
  reach ``code``.
- ``SETC`` writes ``C`` when decoded, and a ``LOOP`` or ``MATCH`` reads ``C`` when decoded, so a loop in the vector
  right after the ``SETC`` takes the new count. ``C`` is cleared at ``start``, so a ``MATCH`` with no ``SETC`` before
  it waits for an answer without limit, and a ``LOOP`` with none runs once.
- A write of ``CONTROL.STOP`` acts like a ``HALT`` decoded on its write edge, so the vector put out on its write edge
  is the last one played. When ``start`` is taken on edge 0 and the first lines are in the cache, for example, a
  ``STOP`` on edge 2 plays no vector and one on edge 3 plays one.

Program rules
-------------

A program that breaks these rules gives no defined result. The test generator keeps to them.

- Loops nest at most four deep. An inner loop's body lies inside the outer body and ends before the outer end.
- A match loop contains no other loop.
- A loop body is at least three vectors long (``e >= A+3``), and no more than 96 lines, so that its lines can stay
  pinned in the cache (three ways of 32 sets).
- No control instruction lies in the two vectors after a ``HALT``.

A push onto a full loop stack stops the site as a ``HALT`` would, with the status bit ``STACK_ERROR``. A level that
ends on the edge where the new loop is decoded is popped first, so that case is no error (donghae-seq interface specification,
section Loops and the stack error). ``HALT``, ``STOP`` and a stack error all set ``HALTED``.

Loops
-----

The loop stack holds, for each level, the top address (``A+1``), the end address and the remaining count. When the
issue address equals the innermost end, the next address is the top while passes remain, and ``e+1`` otherwise, and
the level is popped. Both the top and the fall-through address are held in registers, so the choice at the loop end
is a two-way select and costs no cycle.

A match loop exits on the registered compare flag. When the flag is set, the next issue address is ``e+1`` whatever
the current position in the body, and the level is popped. So the exit address reaches the cache read address one
cycle after the flag register is set, as the architecture requires. When ``C`` is not 0 and the body has run ``C``
times without an answer, the loop falls through at its end and sets the sticky status bit ``MATCH_TIMEOUT``. The bit is
set on the edge that issues the end of the last pass, even when a ``HALT`` or ``STOP`` then drops that vector. An
answer whose exit takes effect on that same edge exits the loop, and ``MATCH_TIMEOUT`` stays clear.

Match compares and the compare flag
-----------------------------------

Vectors issued inside a match loop are match vectors. Their compares only drive the compare flag. A match vector
whose compare mask is not zero and whose masked fails are all clear is an answer. Match vectors are never logged or
counted as fails.

Each match-loop entry increments a 4-bit entry number, clears the flag, and tags the match vectors of that entry with
it. The flag only takes answers carrying the current entry number. Compares still returning from an earlier match
loop, or from an earlier entry of the same loop, therefore cannot end the new entry. With loop bodies of at least
three vectors and a round trip of at most 31 cycles, at most eleven entries can be in flight, so four bits never
alias.

The two vectors in flight when the ``MATCH`` is decoded are marked as match vectors of the new entry on that edge, in
the same way as ``HALT`` drops them.

Timing of a match exit
----------------------

Take a match vector whose code leaves the site at clock edge ``n`` and whose answer passes. Its fail bits are
registered at edge ``n+RT``, the flag at ``n+RT+1``, and the issue address becomes ``e+1`` at ``n+RT+2``. Without a
stall, the site plays ``RT+4`` more body vectors after it and plays ``e+1`` at edge ``n+RT+5``. The testbench checks
this count.

Site
====

Each site holds the loop sequencer, the cache with its lookahead, the vector output, the compare unit, its registers
and a march BIST. Its clock is gated in the top, and its reset ``rst_n`` comes from the top's power control.

Vector pipeline
---------------

======  ========================================================================
Edge    Step
======  ========================================================================
L       the sequencer presents the issue address; the tags are looked up
E0      on a hit, the vector is issued and port B of both data macros samples
        ``{way, set, vector}``
E1      read data captured beside the macros (the E1 register)
E2      ``code`` and ``code_valid`` registered at the south edge; the field is
        decoded from the E1 register; the compare mask and address enter the
        compare delay buffer
======  ========================================================================

When the issue address misses, nothing is issued and ``code_valid`` is low two cycles later. When ``code_valid`` is
low, ``code`` is all zeros and the compare of that cycle is skipped.

Cache
-----

The cache holds 128 lines in 32 sets of four ways. A line's set is ``line[4:0]`` and its tag ``line[9:5]``. Each way
has a tag, a valid bit, a filling bit and a pinned bit in flip-flops, and each set has a 2-bit round-robin victim
pointer. The data sits in two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros at address ``{way, set, vector}``. The low
macro holds vector bits 31 to 0 and the high macro bits 63 to 32.

Port A writes a line from a lookahead buffer in four cycles, vector 0 first. From its first write the line is marked
filling, and a lookup hits a filling line only for vectors already written. Port B reads one vector a cycle, only in a
cycle after that vector's write. So the two ports never address one entry in one cycle, and no torn line is played.
A site can therefore start playing a demand line one cycle after its vector 0 is written.

The victim of a fill is the lowest invalid way if the set has one, otherwise the way at the set's pointer, skipping
pinned ways and the way that port B reads on that edge. The pointer then moves past the victim. When no way is left,
which needs a loop body of more than 96 lines, the fill waits. Only one fill runs at a time, so the filling mark is
the fill's own way and count of vectors written. Full buffers go to the cache in the order they were filled.

While a loop is running, every line read by port B is pinned, unless three ways of its set are pinned already. All
pinned bits clear when the loop stack becomes empty. A pinned line is evicted only by an invalidate, and is fetched
again like any other line.

Lookahead and requests
----------------------

The lookahead holds ``LOOKAHEAD_LINES`` buffers of 256 bits (four in the planned build). Each buffer is free, waiting
for a requested line, or full. The lookahead keeps the lines after the current line in program order, up to
``LOOKAHEAD_LINES`` lines past the later of the current line and the innermost running loop's end line. So once the
walk has passed a loop's end, which in a long body takes about its first pass, the loop's fall-through lines are in
the cache when it exits. A match loop answered before that jumps to lines not yet requested and waits for them as on
a miss.

A pointer walks these lines one a cycle. A line that is in the cache, filling, or in a buffer is passed over. A missing
line gets a free buffer and a request, if the site holds a credit. A demand miss of the issue address goes ahead of
the walk, takes the free buffer and credit first, and is sent with ``req_demand`` set. The pointer restarts from the
line after the current one whenever the site is not running, in the first running cycle after each start (the walk
makes no probe in that cycle), whenever the current line has reached it, and whenever it is more than one line past
the window. A start is the only move of the current line behind the pointer outside a running loop, so the walk
never passes over lines between a new start line and a pointer left by the previous run. An invalidate of a line between the current line and the pointer pulls the pointer back to that
line. Lines past 1,023 are never requested. Because the walk requests the next line in the same cycle that the current
line advances, the cover budget below is met with a cycle to spare. Requests leave the site from a register (edge E0) and need one credit
each. The site starts with two credits and gets one back on each ``req_credit`` pulse.

A full buffer is written into the cache through port A as soon as port A is free, and then becomes free. A demand
miss on a line that is already filling or in a buffer waits for it and makes no new request. Port A does not start a
fill from a buffer that an invalidate frees on the same edge, or the old line would become valid after its
invalidate had passed.

When the site halts, the walk stops and no new requests are made. The site stays busy until every request has come
back, every buffer is free and both credits have returned, so that its clock is never stopped with a line in flight.

Bus capture and invalidates
---------------------------

The top broadcasts one line a cycle on ``bus_valid``, ``bus_line`` and ``bus_data``. Every site with a buffer waiting
for that line captures it (edge E5), whether its own request was read or merged with another site's. A site drops a
line that it does not wait for.

The top sends an invalidate on ``bus_inv_valid`` and ``bus_inv_line`` for every line that the loader writes, in order
with read data. The site registers an invalidate once before acting on it, so an invalidate on the bus in cycle ``k``
takes effect at edge ``k+2``, and port B reads sampled at edges ``k+1`` and ``k+2`` may still return the old line.
This keeps the order with read data because a line's read data and its own invalidate are never on the bus in the
same cycle: they use one bank, which serves either a read or a write in a cycle. An invalidate clears the line's valid and pinned bits, cancels a fill of that line in progress (the
rest of the fill is not written), and frees a full buffer holding it. A waiting buffer keeps waiting, because any
read of that line still to come is made after the write.

At ``start``, a site that the top marked stale is flushed first. A flush, whether from the top or from a write to the
site's ``FLUSH`` register, clears every valid and pinned bit and every buffer in one cycle. Starting the site's BIST
flushes it too, because the march overwrites both data macros.

Compare unit
------------

The compare unit delays each vector's compare mask, address, match mark and entry number by the programmed round trip
``RT`` (2 to 31 cycles) in a 32-entry buffer. Vector ``n``'s code leaves at edge ``n``, and its fail bits are
registered at the south edge at ``n+RT``. The masked fail bits are then compared. A match vector updates the flag.
Any other vector with a masked fail is counted in ``FAIL_COUNT``, and the first eight are logged with the vector
address, the site's cycle count at edge ``n``, and the masked fail bits.

The cycle count is the number of ``clk_vec`` cycles since the site took ``start``.

Busy
----

``busy`` rises on the edge that takes ``start`` and stays high until the run has ended, ``RT+3`` edges have passed
since the last vector left so that its returns are compared, no request or buffer is outstanding, and both credits are
back. It is also high while the site's BIST runs. A ``start`` held high for several cycles is taken once.

Counters
--------

``CYCLE_COUNT`` counts from the edge that takes ``start`` while the site runs or drains, and stops ``RT+2`` edges after
the halt edge. For a ``HALT``, a stack error, or a ``STOP`` outside a stall, that is the last vector's edge. When a
``STOP`` ends the run while the site waits on a miss, it is the ``STOP``'s write edge, so the count includes the stall,
as ``STALL_COUNT`` does. Without a stall the first vector leaves at cycle 3. ``FAIL_CYCLE[i]`` is ``CYCLE_COUNT`` at the
edge that put the failing vector out. ``FAIL_COUNT`` counts every failing compare outside match loops, the eight logged
ones included. ``STALL_COUNT`` counts edges without a vector from the first vector to the halt edge. ``REFILL_MAX``
counts from the cycle in which a demand request is decided to the edge that fills its buffer, six without contention.
Every demand refill is timed, also one that overlaps another, and the count saturates at 255.
A demand refill that ends after the halt counts in ``REFILL_MAX`` too.

Pattern memory and bus
======================

The memory holds 1,024 lines in two banks of four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. Bank 0 holds lines 0 to
511. Column ``c`` of a bank holds vector ``c`` of each line, so the two macros of one column sit above each other
with the spine between them.

Request path
------------

Each site has a two-entry request queue in the top. The arbiter grants one read a cycle: demand requests first, then
lookahead requests, round robin among sites within each class. A site's candidate is its demand entry if it has one,
else its older entry.

======  ==================================================================
Edge    Refill step
======  ==================================================================
L       the site's lookup misses (or the walk picks a line)
E0      the site registers ``req_*``
E1      the top registers the request in the site's queue
E2      the arbiter's choice is sampled by the bank's macros
E3      read data captured beside the macro pins, both banks
E4      bank mux and bus launch register
E5      the site captures the line into its buffer
======  ==================================================================

A refill takes six cycles from the miss to the buffered line, against the limit of eight. The request path has no
spare register. The arbiter is combinational from the queue registers to the macro address pins.

A queued request leaves its queue without a read when its line is granted to another site in the same cycle, or is
already between E2 and E4, because every waiting site captures that line. The same holds for a request that arrives
while its line is on the bus: the site registered the request on the edge that launched the line, so it already
waits for the line and captures it. An entry in this merge window is never a candidate for the arbiter, so no line is
read twice. The checks against the window are made as the request arrives and kept as a flag in the entry, which
keeps them off the arbiter's path. A request keeps its class, so a demand miss on a line already queued as lookahead
waits as lookahead. Each entry that leaves, read or not, earns
its site a credit. Two entries of one site can leave on one edge, so the top keeps a count of the credits owed to
each site and pulses ``req_credit`` once a cycle until the count is zero.

Loader
------

The loader takes 128-bit beats, low half first, and assembles a line. A beat is accepted on a rising edge where
``load_valid`` and ``load_ready`` are both high. The loader's clock gate opens when ``load_valid`` is seen, so
``load_ready`` is high only in cycles after ``load_valid`` was seen high. A source therefore raises ``load_valid``
without waiting for ``load_ready``, as in any valid/ready stream; the first beat is taken on the second edge after
``load_valid`` rises, and later beats at full rate. The whole line is written into its bank in one cycle, so a line is
never seen half written. The line address comes from ``LOAD_LINE`` when the line enters the write register, and
``LOAD_LINE`` counts up with each line and wraps from 1,023 to 0. A write of ``LOAD_LINE`` in that same cycle wins,
and the entering line keeps the old address.

A write goes to its bank in a cycle when the read does not use that bank. A line that has waited 16 cycles takes its
bank ahead of lookahead reads, but not ahead of demand reads. Each line written sends an invalidate down the bus
pipeline from its write edge, so it reaches the sites in order with the reads around it. While a line waits for its
bank, ``load_ready`` is low once the next line is also assembled.

Stale flags
-----------

A site whose clock is stopped cannot take invalidates. The top keeps a stale flag for each site on the free clock. It
is set when an invalidate is on the bus in a cycle where that site's registered gate enable is low, which is exactly
the case where the site would miss it, and in every cycle while the site is in standby, since a site that was off
holds nothing. The flag is cleared on the edge of the flush at the site's next ``start``.

Register port and its crossing
==============================

The register port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_addr``,
``reg_we`` and ``reg_wdata`` held. ``reg_req`` is registered in ``clk_reg``, synchronised into ``clk_vec``, and the
access is carried out there. Completion is synchronised back and the read data is copied into a ``clk_reg`` register.
``reg_ack`` rises on the next ``clk_reg`` edge if the completion is still seen then. The host then drops ``reg_req``,
and ``reg_ack`` falls once that has crossed both ways.
``reg_rdata`` is held while ``reg_ack`` is high and is zero otherwise. The data words cross as held data, qualified
by the synchronised handshake.

An access to a site goes over the ``cfg`` bus. The top raises the site's gate enable register one cycle before
``cfg_sel``, drives ``cfg_sel`` for one cycle, and captures ``cfg_rdata`` two edges later. The site's readiness is
checked when the access is decoded, at the capture, and on the three edges after it, on which the access completes.
A power loss closes the clamps at once but reaches the site's readiness only through its synchroniser, and this is
the time it takes. A site that stops being ready in that time refuses the access as if it had been off. A top read
also completes three edges after it is decoded, and takes its value again if ``POWER_LOSS`` rises in that time, so
that ``STATUS`` never shows a site's clamped ``busy`` with ``POWER_LOSS`` and ``IN_STANDBY`` still clear. A site
holds ``cfg_rdata`` at its last read value until the next read. A ``FLUSH`` write takes effect one edge after its
write edge, from a register.

The level sent to ``clk_vec`` falls as soon as the completion is seen, so ``reg_ack`` falls about two ``clk_reg``
cycles after ``reg_req`` falls. A ``clk_vec`` reset after the acknowledge never repeats the access. A site that is off, in reset or in standby is
not accessed. The top then answers reads with ``0xFFFF_FFFF``, ignores writes and sets ``SITE_REFUSED`` in its status.

Resets
======

``rst_vec_n`` and ``rst_reg_n`` are asserted asynchronously and released through a reset synchroniser in their own
clock domain. Each reset alone acts as follows.

``rst_vec_n`` alone resets all ``clk_vec`` logic in the top, and the sites through their ``rst_n``. After it the
requested state is power-up (``STANDBY`` of 0), so the top powers the sites up by itself, and ``IN_STANDBY`` is high
during that sequence. Every stale flag therefore reads 1 until the site's first ``start``. ``POWER_LOSS`` is cleared
by the reset unless ``vdd_site_good`` is low. The root gate enables reset to open, so that gated registers see clock
edges while a reset is held. Lines in the
pattern memory are kept, but ``LOAD_LINE`` returns to 0. Every line that the loader has taken and not yet written to
its bank is lost, whole or half-assembled, and the source sends it again. ``load_ready`` is low
during the reset and for the two cycles of the synchroniser's release. A register access is not carried out while
``clk_vec`` logic is in reset. An access that is under way when the reset arrives is abandoned and ``reg_ack`` does not
rise for it. The ``clk_vec`` reset reaches the ``clk_reg`` side at once, through a reset synchroniser that releases it
two ``clk_reg`` edges after the reset ends, and clears the completion synchroniser. The request level stays up, so
the host sees no acknowledge until the reset is over and must not drop ``reg_req``. The access is then
carried out from the start.

``rst_reg_n`` alone resets the ``clk_reg`` side: ``reg_ack`` and ``reg_rdata`` go low and the registered request is
cleared, which the ``clk_vec`` side sees as a dropped request. An access already carried out in ``clk_vec`` is not
undone. Once the reset is released, a request that is still high starts a new access.

Power and standby
=================

Software halts the sites and writes ``CONTROL.STANDBY``. The top asserts ``iso_en``, asserts the site resets one cycle
later with the clocks running for five cycles, then stops the site clocks, and the board may switch ``VDD_SITE``
off. Standby requested while a site runs aborts the run. The
site is reset without draining, and its request queue, owed credits and pending ``req_credit`` pulse are cleared with
it. Reads already in the bus pipeline are not cancelled; no site waits for them any more, so they are dropped.

A falling ``vdd_site_good`` sets a power-loss flip-flop asynchronously. It asserts ``iso_en`` at once, without
waiting for its synchroniser, so the clamps act on a power loss that software did not announce. Any low on the pin,
however short, is taken as a power loss. The top then puts the sites in standby, sets ``POWER_LOSS`` and holds it
until software clears it. A glitch can stop a run, but it never leaves a lost request, a leaked credit or a hung site.

The vector outputs leave on the south edge, about 2 mm from power control, so each site's south clamps take a local copy
of the clamp enable. The copy is a few flip-flops beside the clamps: one registers the same next value as power
control's isolation flop, and the other is a second power-loss flop set by the same pin condition. The pin can reach the
copy and power control at different times, up to a cycle apart, so the copy follows power control's decision. It takes
power control's power-loss state through a two-flop synchroniser on every edge, and keeps a state of its own only while
its pin input is low and for four edges after that, the time that power control's state needs to reach it. Every clamp
enable therefore agrees with ``iso_en`` within a few cycles of any change, and the clamp enable's timing starts beside
the clamps. The site's other outputs stay inside the top and are clamped on ``iso_en`` itself.

To power up, software clears ``CONTROL.STANDBY`` (and ``POWER_LOSS`` where set). Once the synchronised
``vdd_site_good`` is high, the top starts the site clocks, releases the site resets one edge later, and releases
``iso_en`` four edges after that. The sites start with cold caches and reach full rate once their lookahead fills.

Clock gating
============

Each site has a root clock gate in the top, beside its clock pin. Its enable is registered beside it, on the same
ungated branch, and is high while the site is busy, for a register access to it, for three cycles after ``start``,
and during standby entry and power-up. The top's own request, arbiter and bus pipeline has its own gate, open while
any site's gate is open, a request is queued or a stage is full. The loader has its own gate, open while a beat is
offered, a line is held, or the loader's BIST needs it. The register port, the power control, the stale flags and the
start logic stay on free clocks.

Test mode
=========

In test mode (``test_mode`` high) the clock gates are transparent, ``iso_en`` is held low, and every internal reset
follows its pin: the site resets follow ``rst_vec_n`` and each synchroniser's output follows its own reset input. The
register-port logic takes ``clk_vec`` through a clock mux, so every top chain has one clock. ``test_mode`` is constant
in every mode.

There are eight scan chains in each site and eight in the top. Chains 0 to 7 are the top's and chains ``8k+8`` to
``8k+15`` are site ``k``'s. No chain leaves its supply domain or its clock, and no chain ends on a synchroniser's
first stage. Each chain ends on a register with a reset, so that ``scan_out`` is known from reset on.

March BIST
==========

Each site has a BIST controller for its two macros, and the top has one for its eight. BIST is started and read over
the register port. The controller runs March C- with a solid background through the macros' BIST ports:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). In a site, port A writes and port B reads,
so both ports are tested. All macros of a controller run together, and a mismatch on any bit sets ``BIST_FAIL``.
A pass takes 5,124 cycles, the 5,120 operations of the march and then the check of the last reads. The top's BIST
runs on the pipeline's clock gate. While it runs the arbiter grants nothing and the loader does not write, and since
it overwrites the pattern memory, software reloads the pattern afterwards.

Clocking
========

``clk_vec`` enters at the north edge and runs through a gap in the SRAM strips to the bus channel, where each site's
root gate stands beside the site's clock pin. The top's tree is balanced to the sites' own leaves, using the
insertion delay of the site's timing view, and hold at the partition ports is checked by flat timing. The macro clock
pins of the pattern memory may be clocked up to 0.5 ns early to help the read path.

As built, the port drives a short tree of its own to the four root gates and their enable registers, and one buffer
(``site_lead_0``) in the bus channel, behind which the rest of the top's tree stands. Once the tree is built, the
flow adds buffers behind that one until the top's mean register arrival meets the sites' pin arrival plus the mean
register insertion that the site's abstract writes beside each timing view (2.572 ns at the slow corner, 1.194 ns
at the fast one). On the r19 site the split alone brought the sites' registers to within 0.05 ns of the top's at
the slow corner; at the fast one they lead by 0.18 ns. Flat timing counts the input budgets from the mean over all registers, so that
lead comes off an input's hold slack there (0.210 ns on r36's routed top). The abstract writes the site's register
count beside its mean insertion, and the top's ECO holds each ``clk_vec`` input path to its hold margin plus the
gap between the two means.

``clk_reg`` enters at the north edge and clocks only the register port's ``clk_reg`` side. In test mode that side
takes ``clk_vec`` through the clock mux, whose select ``test_mode`` is constant in every mode. The two clocks are
asynchronous. Only the synchronised handshake and the held data words cross between them.

Floorplan
=========

The die is a 1.6:1 rectangle. From south to north it holds a 50 um strip with the site pins, the clamps and port
buffers; the four sites with 40 um channels between them and 60 um margins at the east and west edges; a 140 um bus
channel with the request queues, the bus drop to the sites and the root clock gates; strip B with bank 1 (four
macros mirrored, pins up); a 90 um spine with the capture registers, bank mux, bus launch and the arbiter at its
centre, and the loader at its west end; strip A with bank 0 (four macros, pins down); and a 49 um north strip with
the register port, power control, BIST and the clock entry. The gaps between the strip B macros carry each column's
64 bus bits down to the bus channel.

The bus channel was 110 um and the north strip 80 um up to run r09. Nets that found no track in the channel climbed
over the second macro of strip B, where only TopMetal1 runs upright, and the global route ended with 342 tracks of
overflow. The north strip held about 12,000 um2 of cells, so 30 um of it went to the channel (run r12).

The trial placement uses a site 950 um wide, so the die is 4,040 by 2,525 um and a site 1,813 um tall. At 890 um, the
first estimate, the site was already at 54.5% utilisation after placement, before the clock tree and repair. The
outline is fixed from the first full pass's final area (see the outline rule below).

Inside a site, from north to south: bus capture, lookahead buffers, tags and request logic; the upper data macro (R0,
pins down), an 84 um spine with both macros' address, write and read registers, and the lower macro (MX, pins up),
centred with about 100 um columns on each side for the wires that pass them; then the sequencer, vector pipeline,
compare unit, registers and BIST. The site's pins on its south edge are in formatter order, so the top's routes to the
south pins run straight down.

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 stripes across the macros' Metal4
supply pins, and TopMetal1 straps (10 um wide at a 74.4 um pitch), which are the partition's supply pins. Metal5
straps over the standard-cell rows are left out, because the grid generator stops (PDN-0179) where Metal5 runs beside
the rails. This is a departure from the plan to be resolved in the first full pass. The top routes up to TopMetal2.
``VDD`` enters at four taps on the north edge. ``VDD_SITE`` enters at six taps on the south edge, and ``VSS`` has three
taps on each of those edges. The top carries ``VDD_SITE`` and ``VSS`` along the south strip on TopMetal2 and, in the
plan, connects each site only along its south edge, so a site's current flows north in its own TopMetal1 straps.

As built from run r22, that bus is a 29 um strap of each net (15 um in r21), ``VDD_SITE`` the lower one, reaching
over the south strip's cells so that it overlaps each ``VDD_SITE`` tap by 17.8 um; the taps are 30 um wide. In r21
each tap joined the bus through one row of five cuts, which with the tap itself gave 70% of the resistive loss on
``VDD_SITE``. ``VSS`` also joins each site along its north edge, through a 15 um TopMetal2 strap over the sites'
north ends that meets the channels' ``VSS`` straps and so the north grid, and each south ``VSS`` tap is a stub in the
south strip beside its channel strap: 40 um in r22, whose DRC found the three over TopMetal1's width without slits
(30 um), and 30 um since run r23, whose DRC is clean. The sites' supply pins are unchanged.

Derived sizes and margins
=========================

Cover budget
------------

With all four sites streaming and the bus full, a lookahead line needs 1 cycle to be picked, 6 of refill, up to 4 of
round-robin wait (three sites ahead and one demand miss), 1 to write vector 0 and 1 for the port B address. That is 13
cycles, or 14 with one more bus register. A site plays a line in 4 cycles, so ``N`` lines cover ``4N`` cycles. Three
lines cover 12 and would stall every line, so ``LOOKAHEAD_LINES`` is chosen among 4, 5 and 6. The first synthesis
gave 18,624 logic cells a site at four lines, 19,457 at five and 19,634 at six, all above the planned 17,000, so the
build keeps four. A site that falls
behind cannot catch up while the bus is full, so the budget has no room for a lost slot.

The budget assumes that a site's lines arrive in the order it requested them. When another site's read brings a later
line first, the earlier line waits for port A behind it, and with the bus full the site can lose a few cycles.

Refill count
------------

From the miss (L) to the buffered line (E5) a refill takes six edges without contention, against the limit of eight.
The two spare cycles may hold one more bus register where placement needs it, but none may go on the request path,
because the queue's round trip sets the request rate (review finding R5).

SRAM read budget
----------------

The pattern macros' clock to output is 6.42 to 6.56 ns at the slow corner. With 5% OCV and 0.26 ns of uncertainty
that is about 7.15 ns of the 8.574 ns period, so the capture register must stand within about 100 um of the macro
pins with nothing between them. The site's data macros have the same clock to output, and the E1 register stands in
the site's spine for the same reason.

Arbiter budget
--------------

The request path runs from the E1 register beside site 0 to the arbiter at the spine centre and on to the farthest
column's address pins, about 3.1 mm, or about 1.8 ns buffered. With clock to output, setup, uncertainty, derate and
a macro clock 0.5 ns early, about 4.9 ns remain, so the arbiter's logic gets about 2.5 ns (review finding R9).

IR split
--------

The limit of 2% per rail at 1.25 times the workload's power is 1.6% at the workload's power, since static drop
scales with current. It is shared as 1.0% inside a site and 0.6% in the top, and the top's share applies to every
rail.

Outline rule
------------

With 60 um margins and 40 um channels, a site ``w`` um wide gives a die ``4w + 240`` um wide. The 1.6:1 ratio sets
the die height, and the strips above and below the sites take 712 um of it, so the site height is
``(4w + 240) / 1.6 - 712``. Utilisation is counted on the final layout, as standard cells with the clock tree and
repair buffers, and macros, over the partition's core. The tree and repair add 15 to 20% to the synthesised cell
area, so the outline is fixed from the first full pass's final cell area for 52% (review finding R4).

Protocol models
===============

The bus protocol and the site's refill pipeline were model-checked in Murphi before their RTL was written, at the
smallest size at which requests collide. The donghae-seq protocol models document gives their size, what they leave
out and what they found. Three of their counterexamples changed this specification: the merge window includes the
line on the bus when a request arrives, port A's first write skips the way that port B reads, and a fill does not
start from a buffer that an invalidate frees on the same edge. A fourth confirmed that the stale flag must be set by
the invalidate on the bus, not by the loader's write. ``make model`` runs both models.
