==============================================
r01: first synthesis and the lookahead depth
==============================================

The first synthesis of the full RTL gave the cell counts below, with ``flow/synth.tcl`` (Yosys, inferred clock
gates, ABC mapping for delay, slow-corner Liberty). Logic counts every cell but buffers, ties, macros and
partitions. The counts for ``LOOKAHEAD_LINES`` of 5 and 6 were made with the same script into separate build folders.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LOOKAHEAD_LINES``
     - Logic cells
     - Flops
     - Buffers
     - Plan
   * - seq_site
     - 4
     - 18,624
     - 4,676
     - 1,889
     - 17,000
   * - seq_site
     - 5
     - 19,457
     - 4,953
     - 2,011
     - 17,000
   * - seq_site
     - 6
     - 19,634
     - 5,232
     - 2,057
     - 17,000
   * - donghae_seq
     -
     - 6,044
     - 1,892
     - 376
     - 14,000

The counts are those of the RTL after the placement fixes of r03; before them the site had 18,275 logic cells at a
depth of 4. Every depth gives more cells than the plan's 17,000, so we keep the planned depth of four lines, which
comes nearest. The cover budget needs at least four (specification, section "Cover budget").

The site is about 10% over the plan. Of its cells, the compare unit takes about 5,600, mostly the 32-entry delay
buffer and its read multiplexer, and the cache about 5,300. The top is far below its plan of 14,000. We added no
logic to reach either figure. Both are well inside the size check's ceiling of 1.5 times the configured ``cells``.
