==============================
donghae-seq integration notes
==============================

``donghae_seq`` is the whole pattern sequencer of the instrument ASIC, delivered to the chip top as one hard block.
It holds four ``seq_site`` partitions on the switched supply ``VDD_SITE`` and the shared pattern memory on ``VDD``,
with ``VSS`` common to both. The block runs on the vector clock ``clk_vec`` and on the asynchronous register clock
``clk_reg``, and it routes and blocks every layer from Metal1 to TopMetal2 over its whole outline, so the chip
connects to it only at pins on its edges. Operation is given in the donghae-seq specification, and every port and
register in the donghae-seq interface specification. This note collects what the chip top needs to place, power,
clock and time the block.

Views
=====

``make handoff`` builds the views from the final databases of both levels into ``build/handoff``, checks them, and
writes ``manifest.txt`` and ``manifest.json``. The manifest names every file with its size and checksum, the run and
commit of the database it came from, the checks it passed or failed, and the clocks and port budgets that sign-off
held the block to.

================================  =======================================================================
Folder                            Contents
================================  =======================================================================
``gds/``                          ``donghae_seq`` with the four sites and all 16 memory macros merged in,
                                  and the site's own GDS
``lef/``                          abstract of ``donghae_seq``: pins, supply taps, obstructions on Metal1 to
                                  TopMetal2
``liberty/``                      ``donghae_seq`` at the slow, typical and fast corners
``netlist/``                      Verilog of both levels, with (``.pg.v``) and without supply pins
``spef/``                         parasitics of both levels at each corner, from sign-off's extraction
``sdc/``                          constraints of every mode, as committed and as read on the final layout
``upf/``                          power intent of both domains, and the same as read on the final database
``ir/``                           static drop maps and node tables of every rail at both levels, and the
                                  drop of each chip rail at 1.25 times full-load power
================================  =======================================================================

The committed constraints source the sign-off helper that places each port budget at the mean clock arrival. The
files named ``*.written.sdc`` are the same constraints written out after reading, with the reference register of
each budget resolved, and they need no helper.

Pins
====

Signal pins stand on the north, west and south edges and none on the east edge. North and south pins are on
Metal4, west pins on Metal3. The abstract gives every pin's position.

=====  =======================  ===  =====  ====================  ==============================
Edge   Port                     Dir  Width  Clock                 Use
=====  =======================  ===  =====  ====================  ==============================
North  ``clk_vec``              in   1                            vector clock
North  ``clk_reg``              in   1                            register-port clock
North  ``rst_vec_n``            in   1      asynchronous          reset of the ``clk_vec`` logic
North  ``rst_reg_n``            in   1      asynchronous          reset of the ``clk_reg`` logic
North  ``reg_req``, ``reg_we``  in   1      ``clk_reg``           register port handshake
North  ``reg_addr``             in   12     ``clk_reg``           word address
North  ``reg_wdata``            in   32     ``clk_reg``           write data
North  ``reg_ack``              out  1      ``clk_reg``           acknowledge
North  ``reg_rdata``            out  32     ``clk_reg``           read data
North  ``vdd_site_good``        in   1      asynchronous          power-good of ``VDD_SITE``
North  ``test_mode``            in   1      static                test mode
North  ``scan_en``              in   1      static in each mode   scan shift enable
North  ``scan_in``              in   40     ``clk_vec`` in shift  chain inputs
North  ``scan_out``             out  40     ``clk_vec`` in shift  chain outputs
West   ``load_valid``           in   1      ``clk_vec``           pattern load stream
West   ``load_data``            in   128    ``clk_vec``           pattern load beats
West   ``load_ready``           out  1      ``clk_vec``           pattern load stream
South  ``siteK_code``           out  48     ``clk_vec``           pin codes of site K
South  ``siteK_code_valid``     out  1      ``clk_vec``           a vector is played
South  ``siteK_fail``           in   24     ``clk_vec``           fail returns of site K
=====  =======================  ===  =====  ====================  ==============================

The south pins run west to east, site 0 first. Within a site they follow the formatter's channels: channel ``n``
has ``code[2n]``, ``code[2n+1]`` and ``fail[n]`` side by side, and ``code_valid`` closes the group. Site 0 therefore
begins with ``site0_code[0]``, ``site0_code[1]``, ``site0_fail[0]``, ``site0_code[2]`` and ends with
``site0_fail[23]``, ``site0_code_valid``. Each site's group stands right below that site, so the chip's routes to
the formatters of one site leave from a span about as wide as the site.

Supplies
========

Both rails are 1.2 V. Every supply tap is the end of a TopMetal1 strap at the die edge: 10 um wide for ``VDD`` and
the north ``VSS`` taps, 30 um for ``VDD_SITE`` and the south ``VSS`` taps (the south ``VSS`` taps were 40 um in run
r22, over the width that TopMetal1 allows without slits; 30 um since r23).

============  ====================  =========================================================
Net           Taps                  Feeds
============  ====================  =========================================================
``VDD``       4 on the north edge   the top's logic and pattern memory, the clamps and port
                                    buffers of the south strip
``VDD_SITE``  6 on the south edge   the four sites, over a TopMetal2 bus along their south edges
``VSS``       3 north, 3 south      both domains, with its north and south parts joined inside
============  ====================  =========================================================

The block's static drop is measured from these taps with ideal supplies at them, so the drop of the chip's grid
up to the taps comes on top of it.

Powering the sites down and up
------------------------------

The board switches ``VDD_SITE`` off between lots, while ``VDD`` stays on and keeps the loaded pattern. Every site
output is clamped to 0 in the top by an AND gate on ``VDD`` whose enable is the inverse of ``iso_en``, so the south
outputs ``siteK_code`` and ``siteK_code_valid`` are 0 whenever the sites are off. The register bits used in the
sequences below are these.

=======  ===========  ====  ===================  ================================================================
Address  Register     Bit   Field                Use
=======  ===========  ====  ===================  ================================================================
0x001    ``CONTROL``  8     ``STANDBY``          1 requests standby, 0 requests power-up
0x002    ``STATUS``   8     ``IN_STANDBY``       high from the rise of ``iso_en`` until it falls again
0x002    ``STATUS``   9     ``POWER_LOSS``       a low on ``vdd_site_good`` was seen
0x002    ``STATUS``   10    ``SITE_POWER_GOOD``  ``vdd_site_good``, synchronised
0x003    ``CLEAR``    9     ``POWER_LOSS``       write 1 to clear
=======  ===========  ====  ===================  ================================================================

To power the sites down:

#. Software lets every site halt, or accepts that a running site's run is aborted.
#. Software writes ``CONTROL.STANDBY`` to 1. The top raises ``iso_en``, asserts the site resets one cycle later,
   runs the site clocks for five more cycles and stops them. The entry is over about seven ``clk_vec`` cycles after
   the write, which is well inside the next register access.
#. Once ``STATUS.IN_STANDBY`` reads 1, the board may switch ``VDD_SITE`` off and lower ``vdd_site_good``.

To power them up:

#. The board switches ``VDD_SITE`` on and raises ``vdd_site_good`` once the rail is up.
#. Software clears ``POWER_LOSS`` through ``CLEAR`` if it is set, and writes ``CONTROL.STANDBY`` to 0. A ``CLEAR``
   of ``POWER_LOSS`` while ``vdd_site_good`` is low has no effect, so software clears it after the pin is high.
#. Once the synchronised ``vdd_site_good`` is high, the top starts the site clocks, releases the site resets one
   edge later and lowers ``iso_en`` four edges after that. ``STATUS.IN_STANDBY`` then reads 0.
#. Software may start the sites. They begin with cold caches and reach the full vector rate once their lookahead
   has filled. ``START`` to a site that is off or in standby is ignored.

The board must hold ``vdd_site_good`` low whenever ``VDD_SITE`` is not up. Any low on the pin, however short, is
taken as a power loss: ``iso_en`` rises at once, without a clock, the top puts the sites in standby and sets
``POWER_LOSS``, and the sites stay down until software clears it. A glitch on the pin therefore ends a run but
leaves no request, credit or site hung. The donghae-seq specification gives the sequence in its section Power and
standby.

Clocks
======

===========  ==========  =================  ================================================================
Clock        Period      Mode               Source
===========  ==========  =================  ================================================================
``clk_vec``  8.574 ns    func, standby      the formatter's 933 MHz timing reference divided by eight
``clk_vec``  40 ns       shift              tester clock for scan shift at 25 MHz
``clk_reg``  40 ns       func, standby      register port, asynchronous to ``clk_vec``
===========  ==========  =================  ================================================================

An eighth of 933 MHz is 116.625 MHz, and the block is constrained at 8.574 ns, the shorter reading of 116.6 MHz.
The divider is the chip's. Every vector port launches and captures on the rising edge of ``clk_vec``, and its budget
counts from the mean arrival of that edge at the block's registers, not from the ``clk_vec`` pin. That arrival is the
phase of the vector clock at the boundary. Between the pin and it lies the block's insertion delay, which the Liberty
views carry in every arc from the pin. The budgets therefore hold when the chip's registers on these paths are clocked
at the same mean arrival, so the chip balances its tree to the block's insertion delay as the views give it. Where
the formatter launches or captures on another edge of its 933 MHz reference, the chip's share of the path moves by
the number of reference periods (1.072 ns each) between that edge and the rising edge of ``clk_vec``.

``clk_reg`` clocks only the register port. The port is a four-phase handshake, so the host's clock need bear no
relation to ``clk_vec``. In test mode the register port takes ``clk_vec`` through a clock mux, and ``clk_reg`` clocks
nothing.

Resets
======

``rst_vec_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released through a two-flop synchroniser
in their own clock. Each is constrained to reach its synchroniser within one cycle of that clock (8.574 ns and 40
ns). ``rst_vec_n`` alone resets the ``clk_vec`` logic and the sites, after which the top powers the sites up by
itself if ``vdd_site_good`` is high. The pattern memory keeps its lines, but ``LOAD_LINE`` returns to 0. Every line
that the loader has taken and not yet written to its bank is lost, whole or half-assembled, and the source sends it
again.
``load_ready`` is low during the reset and two cycles after it, and a register access waits without an acknowledge
until the reset is over, with ``reg_req`` held by the host. ``rst_reg_n`` alone resets the ``clk_reg`` side of the
register port: ``reg_ack`` and ``reg_rdata`` fall, and an access already carried out is not undone. The donghae-seq
specification gives the rest in its section Resets.

Scan and BIST
=============

There are 40 scan chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are the top's and
chains ``8k+8`` to ``8k+15`` are site ``k``'s, so the sites' chains need ``VDD_SITE`` on. No chain leaves its
supply domain or its clock. For shift the tester holds ``test_mode`` and ``scan_en`` high, both resets released,
``vdd_site_good`` high, and clocks ``clk_vec`` at 25 MHz. In test mode the clock gates are transparent, ``iso_en``
is held low and every internal reset follows its pin, so shifting never clamps or clears a chain. Outside test
``test_mode`` and ``scan_en`` must be held low.

The memory macros are tested by a March C- BIST over the register port. The top's controller tests its eight
macros and each site's controller its two.

=======================  ===================  ================================
Register                 Field                Use
=======================  ===================  ================================
top ``CONTROL`` (0x001)  [16] ``BIST_START``  write 1 to start the top's BIST
top ``STATUS`` (0x002)   [12] ``BIST_BUSY``   the BIST runs
top ``STATUS`` (0x002)   [13] ``BIST_FAIL``   a mismatch was seen
top ``STATUS`` (0x002)   [14] ``BIST_DONE``   the BIST has finished
site ``BIST`` (0x09)     [0]                  write 1 to start the site's BIST
site ``STATUS`` (0x03)   [6] ``BIST_BUSY``    the BIST runs
site ``STATUS`` (0x03)   [7] ``BIST_DONE``    the BIST has finished
site ``STATUS`` (0x03)   [8] ``BIST_FAIL``    a mismatch was seen
=======================  ===================  ================================

A site register ``r`` of site ``K`` is at ``0x100*(K+1) + r``. A pass takes 5,124 cycles of ``clk_vec``. The top's
BIST overwrites the pattern memory, so the pattern is loaded again after it, and a site's BIST flushes its cache.

Timing views and budgets
========================

The Liberty views hold the block as one cell at three corners, each written in an OpenROAD session that loaded
that corner alone. With several corners loaded, the fast view would take the slow corner's clock to output and
hide hold misses at the chip.

=========  ==================  =======================================================================
Corner     Conditions          Parasitics
=========  ==================  =======================================================================
slow       1.08 V, 125 C       sign-off's extraction at maximum RC
typical    1.20 V, 25 C        sign-off's extraction at typical RC
fast       1.32 V, -40 C       sign-off's extraction at minimum RC
=========  ==================  =======================================================================

The views are written in the functional mode from constraints without the driving cell of the clock ports, which
would otherwise count into every arc, and without derates, since the chip applies its own. The sites are inside
the views through their own Liberty views. The supply nets appear in the views as inputs without arcs. The
input constraints are single values, taken with sign-off's ``sg13g2_buf_4`` driving each data input.

Sign-off held the block to the budgets below, as input and output delays against the mean clock arrival at the
registers, with 0 ns as the minimum delay in every case.

=============================================  =============  ===========  ==========  ===========
Ports                                          Modes          Clock        Input (ns)  Output (ns)
=============================================  =============  ===========  ==========  ===========
``siteK_code``, ``siteK_code_valid``           all            ``clk_vec``              4.3
``siteK_fail``                                 all            ``clk_vec``  3.9
``load_valid``, ``load_data``, ``load_ready``  all            ``clk_vec``  3.4         3.4
``reg_*``                                      func, standby  ``clk_reg``  16.0        16.0
``reg_*``                                      shift          ``clk_vec``  16.0        16.0
``scan_in``, ``scan_out``                      func, standby  ``clk_vec``  1.5         1.5
``scan_in``, ``scan_out``                      shift          ``clk_vec``  10.0        10.0
=============================================  =============  ===========  ==========  ===========

Every input is driven by ``sg13g2_buf_4`` and both clock ports by ``sg13g2_buf_8``. Every output drives 20 fF, and
the fanout limit is 8. The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, and the derates are 5%
early and late on cells and nets. ``vdd_site_good`` and both resets have no budget. Each is bounded to one cycle of
the clock that samples it.

Status
======

Both levels are signed off on run r35 (RTL of commit ``c1ed16c``, flow of commit ``04e9110``): the site,
``seq_site``, with SIGNOFF PASS and 29 checks passed, and the top, ``donghae_seq``, with SIGNOFF PASS and 30 checks
passed, in func, standby and shift at all three corners, DRC and LVS clean and no waiver. The project's own flat
timing across the hierarchy fails on r35 (func setup -0.092 ns, hold -0.020 ns at the fast corner);
``signoff/pending`` lists it. r35's ``make handoff`` gave HANDOFF PASS with 48 files, and the
views come from r35. Read on a stricter copy of the kit's antenna deck, with the metal and gates inside the sites
and SRAMs, r35's top GDS has two nets into the sites over the antenna ratio, ``u_site3/bus_data[118]`` at 396 and
``u_site0/bus_data[76]`` at 229 on Metal4 against 200, which ``check_antennas`` does not see; r35's build was not
kept, so that read was not repeated here. The flow that puts diodes at the blocks' inputs has made a signed-off site
(run r38), but no top yet (donghae-seq, Status). The table lists the top's figures, and the drop of each chip rail as the
hand-off measured it.

=============================  ==============================================================  =============
Item                           Figure                                                          Measured by
=============================  ==============================================================  =============
Top setup and hold             setup +0.022 ns (func, slow), hold +0.070 ns (fast); every      sign-off, r35
                               mode and corner met
Top DRC and LVS                clean, matched                                                  sign-off, r35
Top port registers             up to 0.432 ns from the mean arrival (limit 0.5 ns)             sign-off, r35
Top clock-pin slew             94 ps (limit 150 ps at the typical corner)                      sign-off, r35
Top slew, capacitance, fanout  pass                                                            sign-off, r35
Top antenna                    ``check_antennas``: no net over the ratio. Read with the        sign-off, r35
                               sites' and SRAMs' insides, 2 nets over (above)
Top ``VDD`` drop               0.385% (limit 0.6%)                                             sign-off, r35
Top ``VDD_SITE``, ``VSS``      0.133% and 0.470% (limit 0.6%)                                  sign-off, r35
Site setup and hold            setup +0.071 ns (slow), hold +0.070 ns (fast)                   sign-off, r35
Drop of ``VDD``                0.52% at 1.25 times full-load power (limit 2%)                  hand-off, r35
Drop of ``VDD_SITE``           0.92% at 1.25 times full-load power (limit 2%)                  hand-off, r35
Drop of ``VSS``                1.36% at 1.25 times full-load power (limit 2%)                  hand-off, r35
=============================  ==============================================================  =============

Each rail's figure is the top's drop and the site's own, each from its sign-off run in the workload's window, scaled
to 1.25 times the full-load power of the project's own power run on the idle-ratio check's dump (top x1.09, sites
x1.27 to x1.35). At the top, sign-off reads ``VDD_SITE`` and ``VSS`` at each site's centre, so the sum holds the
sites' straps' drop from both runs. ``build/handoff/ir/ir_summary.txt`` gives every term.

The GDS stage skips a cell that an earlier layout has filled, so a leaf cell that the top and the sites share is
written once.

At the slow corner ``clk_vec`` reaches the top's port registers 2.56 to 4.48 ns after the pin (1.17 to 2.03 ns at
the fast corner), by the clock report of run r21; in r09 it was 4.69 to 5.75 ns. In the views of r09,
``site0_code[0]`` leaves 7.77 ns after the ``clk_vec``
pin at the slow corner, 4.83 ns at the typical and 3.25 ns at the fast one, at the smallest load. Written without
the data inputs' driving cell, the slow view's hold constraints would be up to 0.45 ns larger (on ``scan_in``),
22 ps at the median.
