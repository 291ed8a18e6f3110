====================================
donghae-seq interface specification
====================================

This document lists what is seen at the ports and registers of ``donghae_seq`` and of its site partition
``seq_site``. Operation behind them is given in the donghae-seq specification.

Top ports
=========

Budgets are input and output delays against the mean clock arrival at the registers, with 0 ns as the minimum.

======  ======================  ====  =====  ====================  ======
Edge    Port                    Dir   Width  Clock                 Budget
======  ======================  ====  =====  ====================  ======
North   ``clk_vec``             in    1
North   ``clk_reg``             in    1
North   ``rst_vec_n``           in    1      asynchronous assert
North   ``rst_reg_n``           in    1      asynchronous assert
North   ``reg_req``             in    1      clk_reg               16 ns
North   ``reg_we``              in    1      clk_reg               16 ns
North   ``reg_addr``            in    12     clk_reg               16 ns
North   ``reg_wdata``           in    32     clk_reg               16 ns
North   ``reg_ack``             out   1      clk_reg               16 ns
North   ``reg_rdata``           out   32     clk_reg               16 ns
North   ``vdd_site_good``       in    1      asynchronous
North   ``test_mode``           in    1      static
North   ``scan_en``             in    1      static in each mode
North   ``scan_in``             in    40     clk_vec in shift
North   ``scan_out``            out   40     clk_vec in shift
West    ``load_valid``          in    1      clk_vec               3.4 ns
West    ``load_data``           in    128    clk_vec               3.4 ns
West    ``load_ready``          out   1      clk_vec               3.4 ns
South   ``siteK_code``          out   48     clk_vec               4.3 ns
South   ``siteK_code_valid``    out   1      clk_vec               4.3 ns
South   ``siteK_fail``          in    24     clk_vec               3.9 ns
======  ======================  ====  =====  ====================  ======

``K`` runs from 0 to 3. On the south edge the pins run west to east, site 0 first, and within a site by formatter
channel: channel ``n``'s ``code[2n]``, ``code[2n+1]`` and ``fail[n]`` stand together, and ``code_valid`` ends the
group.

Register port
-------------

The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata`` stable, and holds all of them until
``reg_ack`` rises. It then drops ``reg_req`` and may not raise it again until ``reg_ack`` has fallen. ``reg_rdata`` is
valid while ``reg_ack`` is high and is zero otherwise. A write returns zero data. ``reg_addr`` is a word address. An access takes about five
``clk_reg`` cycles and a few ``clk_vec`` cycles.

Pattern load
------------

``load_data`` carries 128-bit beats, the low half of a line first. A beat is taken on a rising edge of ``clk_vec``
where ``load_valid`` and ``load_ready`` are both high. Two beats make a line, which is written at ``LOAD_LINE``.
``load_ready`` is registered and may fall at any time, for example while a line waits for its bank. It rises only
after ``load_valid`` has been seen high, so the source must raise ``load_valid`` without waiting for ``load_ready``.

Vector ports
------------

Site ``K``'s ``siteK_code`` and ``siteK_code_valid`` change on rising edges of ``clk_vec``. ``siteK_code`` is zero
whenever ``siteK_code_valid`` is low. ``siteK_fail`` is sampled on rising edges. The round trip ``RT`` of a site is
the number of cycles from the edge that puts out a vector to the edge that samples its fail bits.

Site partition ports
====================

``clk_vec`` is the site's gated clock from the top. Every output passes an AND clamp in the top, enabled by
``iso_en``.

===================  ====  =====  ==================================================================
Port                 Dir   Width  Use
===================  ====  =====  ==================================================================
``clk_vec``          in    1      gated vector clock
``rst_n``            in    1      site reset, asynchronous assert, released with the clock running
``bus_valid``        in    1      a line is on the bus this cycle
``bus_line``         in    10     its line address
``bus_data``         in    256    its data
``bus_inv_valid``    in    1      an invalidate is on the bus this cycle
``bus_inv_line``     in    10     the line written
``req_valid``        out   1      a request, one cycle
``req_demand``       out   1      the request is a demand miss, held until the next request
``req_line``         out   10     the requested line, held until the next request
``req_credit``       in    1      one credit returned
``cfg_sel``          in    1      register access, one cycle
``cfg_we``           in    1      write
``cfg_addr``         in    8      register word address
``cfg_wdata``        in    32     write data
``cfg_rdata``        out   32     read data, registered, valid the cycle after ``cfg_sel``
``start``            in    1      start pulse, one cycle
``busy``             out   1      the site needs its clock
``code``             out   48     pin codes, zero when ``code_valid`` is low
``code_valid``       out   1      a vector is played this cycle
``fail``             in    24     returned fail bits
``test_mode``        in    1      static test mode
``scan_en``          in    1      scan shift enable
``scan_in``          in    8      scan chain inputs
``scan_out``         out   8      scan chain outputs
===================  ====  =====  ==================================================================

Top registers
=============

``reg_addr[11:8]`` selects the target: 0 the top, 1 to 4 sites 0 to 3. Other values read as zero and ignore writes.
A site register ``r`` of site ``K`` is at ``0x100*(K+1) + r``.

=======  ================  ======  ==================================================================
Address  Name              Access  Fields
=======  ================  ======  ==================================================================
0x000    ``ID``            R       ``0x4453_0001``
0x001    ``CONTROL``       R/W     [3:0] ``START`` (write 1 to start site K, reads 0); [8] ``STANDBY``;
                                   [16] ``BIST_START`` for the top's macros (write 1, reads 0)
0x002    ``STATUS``        R       [3:0] site busy; [7:4] stale flags; [8] ``IN_STANDBY``;
                                   [9] ``POWER_LOSS``; [10] ``SITE_POWER_GOOD`` (synchronised pin);
                                   [12] ``BIST_BUSY``; [13] ``BIST_FAIL``; [14] ``BIST_DONE``;
                                   [15] ``SITE_REFUSED``
0x003    ``CLEAR``         W       write 1 to clear: [9] ``POWER_LOSS``; [15] ``SITE_REFUSED``
0x004    ``LOAD_LINE``     R/W     [9:0] line that the next loaded line is written to
0x005    ``BUS_READS``     R/W     [31:0] pattern memory reads since the last write (any write clears)
0x006    ``BUS_MERGES``    R/W     [31:0] requests that left their queue without a read (any write clears)
=======  ================  ======  ==================================================================

Write-only registers and fields, and unlisted addresses, read as zero, and writes to unlisted addresses are ignored.
Every field without a stated reset value resets to 0, except ``IN_STANDBY``, which resets to 1.

``START`` bits for several sites in one write start them on the same edge. The top first flushes every stale site
among them with a ``FLUSH`` write on one edge and pulses ``start`` on the next. ``START`` to a site that is busy, off
or in standby is ignored, and so are ``START`` bits written together with ``STANDBY`` set. Writes of ``BUS_READS``
and ``BUS_MERGES`` drop the count of their own cycle.

``STANDBY`` is the requested state: 1 enters standby, 0 powers up once ``vdd_site_good`` is high and ``POWER_LOSS`` is
clear. ``IN_STANDBY`` is high from the moment ``iso_en`` rises until it falls again. A ``CLEAR`` of ``POWER_LOSS``
while ``vdd_site_good`` is low has no effect, so software clears it after the pin is high.

Site registers
==============

=======  ==================  ======  =============================================================
Address  Name                Access  Fields
=======  ==================  ======  =============================================================
0x00     ``CONTROL``         W       [0] ``STOP``: end the run as a ``HALT`` would
0x01     ``START_ADDR``      R/W     [11:0] first vector address of the next run
0x02     ``ROUND_TRIP``      R/W     [4:0] ``RT``, 2 to 31 (reset value 2)
0x03     ``STATUS``          R       [0] ``RUNNING``; [1] ``BUSY``; [2] ``HALTED``; [3] ``MATCH_TIMEOUT``;
                                     [4] ``STACK_ERROR``; [5] ``LOG_FULL``; [6] ``BIST_BUSY``;
                                     [7] ``BIST_DONE``; [8] ``BIST_FAIL``
0x04     ``FAIL_COUNT``      R       [31:0] failing compares outside match loops in this run
0x05     ``VECTOR_COUNT``    R       [31:0] vectors played in this run
0x06     ``CYCLE_COUNT``     R       [31:0] cycles since ``start``
0x07     ``STALL_COUNT``     R       [31:0] cycles after the first vector without a vector, until the halt
0x08     ``REFILL_MAX``      R       [7:0] longest demand refill in this run, from miss to buffered line,
                                     saturates at 255
0x09     ``BIST``            W       [0] start the site's BIST
0x0A     ``FLUSH``           W       [0] clear every valid and pinned bit and every buffer
0x10+i   ``FAIL_ADDR[i]``    R       [11:0] vector address of logged fail ``i`` (0 to 7)
0x18+i   ``FAIL_CYCLE[i]``   R       [31:0] cycle count at which that vector was put out
0x20+i   ``FAIL_BITS[i]``    R       [23:0] its masked fail bits
=======  ==================  ======  =============================================================

Unlisted addresses read as zero, and fail log entries not yet written read as zero. Every field without a stated reset
value resets to 0. ``start`` clears the counters, the fail log, the count register and the status bits 2 to 5.
``ROUND_TRIP`` writes of 0 or 1 store 2. ``LOG_FULL`` means that eight fails are logged. The edge that takes ``start``
already counts as busy. ``RUNNING`` is high from the edge that takes ``start`` to the halt edge, where the run ends, and
``BUSY`` stays high through the drain that follows. A ``STOP`` sampled on the edge that takes ``start`` is ignored. The
top never drives both on one edge.
``START_ADDR`` and ``ROUND_TRIP`` writes while the site is busy are ignored. ``BIST`` and ``FLUSH`` writes while the
site is busy are ignored.

Loops and the stack error
=========================

A site's loop stack holds four levels. A ``LOOP`` or ``MATCH`` in vector ``A`` takes its level on the edge that
decodes it, two cycles after ``A`` was issued. Without a miss, that edge issues vector ``A+2``. The loop end or match
exit of the issue address is taken on the same edge before the new level, so a level that ends there has already made
room. ``STACK_ERROR`` is set only when four levels remain after every end up to and including the decode edge. The
site then halts as on a ``HALT`` in ``A``, with ``HALTED`` set as well.

The cases around the end ``e`` of the fourth (innermost) level, on its last pass, are these.

===================================================  ==================================================================
Fifth ``LOOP`` or ``MATCH`` in vector ``A``           Outcome
===================================================  ==================================================================
``A`` is ``e-3`` or earlier                          Stack error. ``A`` is the last vector played.
``A`` is ``e-2``, and ``e`` hits on the decode edge  The fourth level is popped and the new one takes its place, with
                                                     its body from ``A+1`` to its own end. No error.
``A`` is ``e-1``, and ``e`` hits                     ``e`` is issued on the edge before the decode edge, where the
                                                     fourth level is popped. No error.
``A`` is ``e-2`` or ``e-1``, and a miss on ``A+1``   ``e`` is issued after the decode edge, so four levels remain. Stack
or ``e`` holds ``e`` past the decode edge            error, and ``A`` is the last vector played.
===================================================  ==================================================================

A fourth level that reaches its end on a pass that is not its last, or a miss that holds ``e`` back past the decode
edge, leaves four levels on that edge, which is a stack error. Only a program that breaks the nesting rule can take
the second row, since its new loop starts inside the fourth body and ends after it. The new level must then end
before the third level's end, and the outcome is given so that the status bits are defined for such a program.

A halt, a ``STOP`` and a stack error all leave the loop stack as it is. Lines pinned by a loop that was running stay
pinned, so that fills after the halt pass them over, until the next ``start`` clears the stack.

Meeting requests
================

This section gives the outcome wherever two requests can meet on one address or resource.

================================================== ===================================================================
Case                                               Outcome
================================================== ===================================================================
Loader write and a site's read of one line          The read granted before the write's edge returns the old line and
                                                    the invalidate follows it, so the site drops it again. A read
                                                    granted after the write returns the new line.
Several sites request one line                      One read. Every waiting site captures it, and every queued request
                                                    for it leaves without a read and returns its credit.
Port A and port B of a site macro                   Never one entry in one cycle. Port B reads only vectors already
                                                    written; a loop whose top line is being written again stalls.
Invalidate during a fill of that line               The fill is cancelled and the line is fetched again when needed.
Register access to a running site                   Carried out. A counter read returns the count held in the
                                                    cycle in which ``cfg_sel`` is high.
                                                    ``START_ADDR``, ``ROUND_TRIP``, ``BIST`` and ``FLUSH`` writes are
                                                    ignored while the site is busy.
Register access to a stopped (armed) site           The top opens the site's clock for the access.
Register access to a site off, in standby or reset  Not carried out. Reads return ``0xFFFF_FFFF``; ``SITE_REFUSED``
                                                    is set. The same holds for an access whose site loses power
                                                    before the access completes.
Access while ``clk_vec`` logic is in reset          Held: ``reg_ack`` stays low until the reset is over, then the
                                                    access is carried out.
Access in the first cycle after a reset             Carried out normally.
``rst_reg_n`` during an access                      ``reg_ack`` falls. A write already carried out stays done.
Standby requested during a run                      The run is aborted; the site is reset, its queue and owed credits
                                                    are cleared.
``start`` on a stale site                           The site is flushed first and then starts; it plays the new lines.
``start`` on a busy site                            Ignored.
BIST of an armed site                               The top opens the clock; the BIST flushes the cache first.
Loader line and lookahead read on one bank          The read goes first, for at most 16 cycles; then the write.
Loader line and demand read on one bank             The demand read goes first.
Two entries of one site leave on one edge           Both credits are returned, one a cycle.
Loop end and a ``LOOP`` or ``MATCH`` decode on      The end is taken first. A level that ends makes room for the new
one edge                                            one, and ``STACK_ERROR`` needs four levels left after it.
================================================== ===================================================================
