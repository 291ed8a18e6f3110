=======================================================
r14: the loop stack at a loop end, and mutant survivors
=======================================================

A function run on the frozen RTL: the loop stack's behaviour where a fifth ``LOOP`` meets the end of the fourth level
is settled in the interface specification, the reference model follows it, and the ``register_port`` bench run gains
directed cases for it and for two mutant survivors. Nothing under ``rtl/`` changed. Sign-off ran
``--only bench,coverage,mutants`` at both levels on three cores.

The loop-stack edge
===================

The sequencer decodes a ``LOOP`` two cycles after issuing it, so with four levels held the decode can fall on the
very edge where the innermost level reaches its end on its last pass. ``site_sequencer`` then pops and pushes on that
edge (the new level takes entry 0) and sets ``STACK_ERROR`` only when no level ends there. The reference model
checked the depth in program order, at the ``LOOP``'s own address, two issues before the decode. In practice it never
gave a result for this edge: its nesting check came first and refused the program.

.. code-block:: text

   old model   donghae_seq.ProgramError: loop at 1214 does not end before its outer loop

We settled it the RTL's way, in a new section of the interface specification ("Loops and the stack error"), with a
row in its table of meeting requests. The delay rules already say that a ``LOOP`` takes effect when decoded, so the
stack depth that matters is the one on the decode edge, and a pop and a push on one edge never need a fifth entry.
The outcome depends on the cache, which the section states: if the end address misses on the decode edge, it is
issued later, four levels remain and the push is a stack error. Only a program that breaks the nesting rule reaches
the edge, because the new loop starts inside the fourth body and ends after it; the section says so, and defines the
outcome so that the status bits are defined. It also states that a halt leaves the loop stack, and so the pinned
lines, alone until the next ``start``, which the RTL does and the second mutant case below relies on.

The model now decides a ``LOOP`` or ``MATCH`` on its decode edge. If the innermost level ends on its last pass at the
instruction or within the two issues after it, the new level is pushed after that end and must nest in the level
below; a ``MATCH`` pushed this way marks the two vectors in flight as its match vectors, as the RTL does. Otherwise
it behaves as before, except that the full-stack check now comes before the nesting check, since a fifth level is an
error wherever it ends. A new argument ``held`` lists the stream positions whose issue a miss holds past the decode
edge. The other eleven cases regenerate byte for byte as before.

Directed cases
==============

All are in ``register_port``, so the bench keeps its twelve runs. Expected streams and status come from the model.

=======  ======================================================  ===============================================
Site     Case                                                    Expected
=======  ======================================================  ===============================================
1        fifth ``LOOP`` (C = 2) two vectors before the fourth     no error, the new level runs twice: 38 vectors,
         level's end, end address hits                            ``HALTED`` only
1        the same one vector earlier                             stack error, 14 vectors
2        a ``MATCH`` at the same edge, its first body vector a   no error, exit ``RT+5`` after that poll
         poll answered at once
1        the first case again, the end's line rewritten so that  stack error, 15 vectors
         its invalidate arrives just before the end is issued
0        halt on the last pass with the issue address on the     line 640 stays in way 0 of set 0; the replay has
         loop end, a fill into the pinned line's set on its way  ``REFILL_MAX`` 0 and no stall
=======  ======================================================  ===============================================

The rewrite is released by the bench's trigger when site 1 plays a chosen vector. Releases at vectors +0 to +6 of the
program all give the miss, +7 and +8 do not, so the bench fails there as it should; the case uses +3.

Each case was seen to fail on a wrong input. A copy of the old model with the depth check moved ahead of the nesting
check, which reports the error whenever four levels are held, gives::

   BENCH FAIL: site 1 played vector 1215 with no run started (cycle 12189, 104508.486 ns)

A model copy without the ``MATCH`` marking gives
``site 2 run 2 vector 25: expected address 1295, played 1300``. Scratch copies of the RTL with the two mutants put in
by hand gave ``site 1 STATUS 0x004 after run 3: HALTED, MATCH_TIMEOUT, STACK_ERROR expected 101`` and
``site 0 REFILL_MAX of the loop played again from the cache (register 0x108): expected 0x00000000, seen 0x00000006``.

Mutant survivors
================

Site, 21 (``running_q`` stuck at 1 in the pop of a counted loop end): the pop then also happens after a halt, when
the issue address was left on the end of a loop on its last pass, and the emptied stack clears the pinned bits before
the next ``start``. The new site 0 case makes the following fill into the pinned line's set pick that line's way,
and the replay then misses on it. Caught by ``test=register_port``.

Top, 4 (``issue_hit`` stuck at 1 in site 1's overflow select): the miss variant of the loop-stack edge is the only
input on which the two selects differ. The mutant halts without ``STACK_ERROR``. Caught by ``test=register_port``.

Top, 19 and 23 (the pipeline's clock gate always open) are equivalent. The gate's enable for a cycle is
``pipe_gate_next`` of the cycle before. When it is low, no queue entry, request, owed credit, merge, pipeline stage,
loader line or BIST is active and every site gate is closed, so the one edge that still passes after activity ends
leaves every pipeline register at a fixed point of its next-state logic (valid bits low, data registers behind their
valid enables, the arbiter's priorities moving only on a grant, the march controller idle). Every new input is
announced a cycle ahead: a site request needs the site's gate open, a loader line raises ``line_pending`` with its
first beat, and ``bist_start`` follows ``bist_pending`` by a cycle. Extra edges while the gate would be closed
therefore change no register and no output. In test mode the gate is transparent anyway.

Top, 22 (``u_site0.busy`` without its reset) is equivalent. Outside test mode the site reset is asserted only with
``iso_en`` high (power control raises the clamp a cycle before the reset and drops it four cycles after the release),
the clamp holds ``busy`` low, and the site clock runs through every reset (the root gate's enable resets to open, and
standby entry and power-up keep it open), so ``busy`` reloads ``busy_next``, which is low, before the clamp opens.
In test mode the clamp is off but the site reset follows ``rst_vec_n`` with the top's, and the only top registers that
can take the stale ``busy`` in the first cycle after a reset are the root gate enables, which are transparent in test
mode and feed the stale flags, which ``in_standby`` sets anyway after a reset.

For 19, 22 and 23 we also compared every top output (codes, valids, ``reg_ack``, ``reg_rdata``, ``load_ready``,
``scan_out``) at every ``clk_vec`` edge of all twelve runs between the design and scratch copies with
``pipe_active`` tied high and with ``busy`` unreset in every site, and of four runs (``resets``, ``standby``,
``power_glitch``, ``register_port``) from random initial values with seeds 3 and 7. All traces were identical. The
same comparison with a copy carrying mutant 4 differs from edge 14,730 of ``register_port`` on, where ``reg_rdata``
returns site 1's status, so it does see a changed output. That supports the arguments above but is not a proof.

Results
=======

=============================  =======================  =======================
Check                          before (r07, r09)        after
=============================  =======================  =======================
seq_site mutants, all          29 of 30 (96.7%)         30 of 30 (100%)
seq_site mutants, control      15 of 20 (75%)           15 of 20 (75%)
seq_site lines                 98.889% (534 of 540)     99.259% (536 of 540)
seq_site branches              98.819% (251 of 254)     99.213% (252 of 254)
donghae_seq mutants, all       26 of 30 (86.7%)         27 of 30 (90%)
donghae_seq mutants, control   18 of 20 (90%)           18 of 20 (90%)
donghae_seq lines              98.421% (935 of 950)     98.632% (937 of 950)
donghae_seq branches           98.416% (435 of 442)     98.643% (436 of 442)
=============================  =======================  =======================

The new cases also reach the branch where a push and a pop meet (``site_sequencer.sv:186``), which neither level
reached before. Every bench run passes at both levels, and ``bench_vector_rate_pct`` stays at 100. The twelve runs
took 23.8 s of simulation together in the site's run and 21.2 s in the top's (``rtl_simulation_s``; 18.7 and 21.2 s
before).

After these runs one comment in the bench was reworded, and the top's bench was run again: 16 of 16 items passed.

.. code-block:: text

   21,all,caught,test=register_port,"rtl/site_sequencer.sv:114: u_sequencer.running_q stuck at 1 in ..."
   4,all,caught,test=register_port,"rtl/site_sequencer.sv:125: u_site1.u_cache.issue_hit stuck at 1 as the ..."

Open and unchecked
==================

- 19, 22 and 23 remain survivors at the top, argued equivalent above; the argument is not proved by a tool.
- The control survivors were not worked on: 91, 96, 97, 102 and 106 at the site, 90 and 92 at the top.
- The model takes a miss only on the issue two places after the ``LOOP`` (``held``); a miss on the one in between,
  and the ``MATCH`` variant with a miss, are not modelled or run. A fourth level that reaches its end on a pass that
  is not its last, on the decode edge, is specified as a stack error but not run.
- The plan's sentence on a push onto a full stack is unchanged and reads the same way as the new section.
- While editing the specification's table of meeting requests we found it malformed (one case wider than its
  column) and widened the column.

Control survivors and the remaining stack cases
===============================================

A second pass on the same frozen RTL took the control survivors that the first pass left (91, 96, 97, 102 and 106
at the site, 90 and 92 at the top) and the loop-stack cases listed above as not run. Sign-off ran
``--only bench,coverage,mutants`` at both levels on three cores.

Survivors
---------

Site, 91 (``element == LAST_ELEMENT`` inverted as the condition that ends the march): the controller stops after
element 0, so it writes zeros once and never reads, and reports ``BIST_DONE`` without ``BIST_FAIL`` after those 512
writes. The bench only waited for the done bit. The ``bist`` run now times each pass, from the edge before its start
was written to the first status read that shows it over, against the plan's 5,128 cycles. The design gives 5,188 to
5,202 cycles at the sites (the reads are a few dozen cycles apart), and the mutant::

   BENCH FAIL: site 0 BIST over 583 cycles after its start, a pass takes 5128 (cycle 8483, 72731.300 ns)

Site, 96 (``send`` stuck at 1 as the enable of ``req_demand``): ``req_demand`` then follows ``send_demand`` in cycles
without a request instead of holding. The top reads ``req_demand`` only with ``req_valid``, so nothing at the top's
ports changes and no run of the top's bench can see it. The interface specification now states that ``req_demand``
and ``req_line`` hold the last request's values between requests, and a new port-level bench of the site
(``tb/seq_site_tb.sv``, an extra bench in the site's sign-off configuration) checks that in every cycle. It plays two
short runs: one from a flushed cache, and one from line 4 after an invalidate of that line, which makes exactly one
demand request and no request after it. The mutant::

   BENCH FAIL: req_demand 0 and req_line 4 changed with req_valid low, from 1 and 4 (cycle 71)

Site, 97 (``fill_first`` inverted as the enable of the victim pointer): the pointer of the set that ``fill_line``
points at is rewritten with the last fill's way plus one in every cycle outside a fill's first. With no full buffer
``fill_line`` is 0, so set 0's pointer follows whatever set was filled last. The fills of a sequential program move
all pointers in step, which hid it. The new site 0 case in ``late_returns`` fills set 0 from a flushed cache with
lines 832, 864, 896 and 928 (ways 0 to 3, pointer back at way 0), then runs from line 848, which fills set 16 and the
sets after it in way 0. Line 960 must then replace line 832 (the way at set 0's own pointer), so a run from 864 has
``REFILL_MAX`` 0 and the next run from 832 has 6. The mutant replaces 864 instead::

   BENCH FAIL: site 0 REFILL_MAX of line 864, kept in way 1 (register 0x108): expected 0x00000000, seen 0x00000006
   BENCH FAIL: site 0 REFILL_MAX of line 832, replaced by line 960 (register 0x108): expected 0x00000006, seen 0x00000000

Site, 102 (``refill_cycles > refill_max`` stuck at 1): ``REFILL_MAX`` keeps the last demand refill of a run instead
of the longest. Every run so far had one demand refill, or the last was the longest. ``late_returns`` now starts four
flushed sites on one edge again, each looping 16 times over two lines, and rewrites the loop top line of site 2,
which waits longest for its first line, while its loop runs (the loader holds the line's last beat until site 2
plays the loop top). The invalidate costs site 2 a second demand refill, alone and so six cycles, and the run checks
that the site stalled at least that long. ``REFILL_MAX`` must still show one each of 6 to 9 over the four sites::

   BENCH FAIL: site 2 REFILL_MAX 6 with four demands on one edge, one each of 6 to 9 expected

Site, 106 (``fill_vector_q == 1`` inverted in ``fill_first``) is equivalent. A fill is active only with
``fill_vector_q`` at 1, 2 or 3 (vector 0 is written on the start edge), so the mutant writes the fill's tag and moves
its set's pointer on the second and third fill cycles instead of the first, with the same values, because
``fill_line`` and ``fill_way_q`` are held for the whole fill. The tag of the filling way is read by nothing before
the fill finishes: every lookup is qualified by the valid bit, which the start edge cleared, and the filling way is
recognised by ``fill_line``. The tag is written before the valid bit is set on the third cycle. The pointer is read
only when a fill starts, and then only if the set has no invalid way. The one difference that outlasts a fill is a
fill cancelled or flushed in its first cycle: the design has moved the pointer and the mutant has not. That fill's
way is then invalid, so the set cannot be full again until some fill into it completes, and every completed fill
writes its way plus one in both. Whenever the pointer is read with the set full, both hold the same value. We also
compared a running hash of every top output, taken at every ``clk_vec`` edge, over all twelve runs between the
design and a copy carrying the mutant (assertions removed, as in the sign-off's mutant build, since the RTL's own
fill check fires on the mutant otherwise). The hashes were identical at every 2,000th edge and at the end of every
run. This supports the argument but is not a proof.

Top, 92 (bit 1 of ``count`` inverted in power-up's ``count + 1``) is equivalent, and proved. Power-up always starts
with ``count`` at 0 and reads it only as ``count == 2`` (release the site resets) and ``count == 6`` (open the
clamps and go on). The mutant counts 0, 3, 2, 1, 4, 7, 6, so both values come on the same edges as in the design, and
the state that follows power-up clears ``count``. Yosys's ``equiv_make`` with ``count`` unmatched, then
``equiv_simple -seq 12`` and ``equiv_induct -seq 12`` on ``top_power`` against a copy with the mutant (after
``async2sync``), proves every output and every other register equal::

   Found 41 $equiv cells in equiv:
     Of those cells 41 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script on a copy that inverts bit 0 instead (0, 2, 4, 6) leaves 5 cells unproven, among them
``site_reset`` and ``state``.

Top, 90 (bit 27 of site 2's ``CYCLE_COUNT`` stuck at 0) is a long counter. The bit is first set after 2^27 cycles
of a running or draining site, 1.15 s of ``clk_vec``, and the counter has no load. At the bench's 55 to 75 us of
simulated time per second of run time that is about five hours for one run, against 40 s for all runs together. It stays a
survivor.

Loop-stack cases
----------------

The model's ``held`` argument may now also name the vector right after the ``LOOP``. A miss there leaves only the
``LOOP``'s own address to end the innermost level before the decode edge. The interface specification's table gains
the fifth ``LOOP`` one vector before the end, with and without a miss. All new cases are in ``register_port``, with
expected streams and status from the model.

=======  ======================================================  ===============================================
Site     Case                                                    Expected
=======  ======================================================  ===============================================
1        fifth ``LOOP`` two vectors before the end of a fourth    stack error on the first pass, 16 vectors
         level with C = 2
1        fifth ``LOOP`` on the last vector of a line, the end     no error, 33 vectors
         two vectors on in the next line, hits
1        the same, with that line rewritten so that the vector    stack error, 16 vectors
         between misses
2        the ``MATCH`` of r14, after a run that brings it back    stack error, 15 vectors
         into the cache, with the end's line rewritten
1        fifth ``LOOP`` one vector before the end, which is the   no error, 37 vectors
         first vector of the next line, hits
1        the same, with that line rewritten so that the end       stack error, 16 vectors
         misses
=======  ======================================================  ===============================================

The RTL agrees with the specification in every case. The rewrites are released by the bench's trigger at vector +3
of the program. Other release points were also run: the miss lands for +0 to +7 with the vector between, +1 to +6
with the end one vector after the ``LOOP``, and +0 to +6 in the ``MATCH`` case. At the points tried outside these
(+8 to +11, +0 and +7 to +9, +7 to +9) the site plays on and the bench fails, as it should.

A model copy without the new ``held`` rule expects no error in the two site 1 runs with a rewrite, and the bench
fails on both (``site 1 STATUS 0x014 after run 6: HALTED, MATCH_TIMEOUT, STACK_ERROR expected 001``). The same with
``held`` dropped from the ``MATCH`` run gives ``site 2 run 4 did not finish: 15 of 38 vectors played``, and
expecting no error in the C = 2 case gives ``site 1 STATUS 0x014 after run 4``.

The run with the vector between missing cannot tell from the ports which of the two vectors of the rewritten line
missed, since either one leaves four levels on the decode edge. The window (a miss up to +7, so the invalidate acts
about ten vectors after the release) puts the miss of the +3 release on the vector between. The run with the end one
vector after the ``LOOP`` is the one that depends on the new rule: there a miss on the next vector makes the error
and a hit does not.

Results
-------

=============================  =======================  =======================
Check                          before (r14)             after
=============================  =======================  =======================
seq_site mutants, all          30 of 30 (100%)          30 of 30 (100%)
seq_site mutants, control      15 of 20 (75%)           19 of 20 (95%)
seq_site lines                 99.259% (536 of 540)     99.259% (536 of 540)
seq_site branches              99.213% (252 of 254)     99.213% (252 of 254)
seq_site simulation            23.8 s                   21.1 and 27.5 s
donghae_seq mutants, all       27 of 30 (90%)           27 of 30 (90%)
donghae_seq mutants, control   18 of 20 (90%)           18 of 20 (90%)
donghae_seq lines              98.632% (937 of 950)     98.632% (937 of 950)
donghae_seq branches           98.643% (436 of 442)     98.643% (436 of 442)
donghae_seq simulation         21.2 s                   24.4 and 26.4 s
=============================  =======================  =======================

Both levels were run twice on the final files, with the same results. Every bench run passes at both levels, and
``bench_vector_rate_pct`` stays at 100. The simulation times are ``rtl_simulation_s`` of the two runs, which moved
with the load on the machine, and all are within the 40 s. Sign-off notes that an extra bench does not count at a
release: by the top's bench alone the site's control figure is 18 of 20 (90%), since only the site bench catches 96.

.. code-block:: text

   91,control,caught,test=bist,"rtl/march_bist.sv:79: 'element == 3'(LAST_ELEMENT)' inverted as the condition ..."
   96,control,caught,seq_site_tb.test=requests,"rtl/site_lookahead.sv:220: u_lookahead.send stuck at 1 as ..."
   97,control,caught,test=late_returns,"rtl/site_cache.sv:271: u_cache.fill_first inverted as the condition ..."
   102,control,caught,test=late_returns,"rtl/site_regs.sv:133: 'refill_cycles > refill_max' stuck at 1, ..."
   106,control,survived,,"rtl/site_cache.sv:259: 'fill_vector_q == 2'd1' inverted in 'fill_active_q && ..."

Open and unchecked
------------------

- 106 at the site remains a survivor, argued equivalent and compared over the twelve runs, but not proved. A bounded
  check of the cache module alone against the mutant was too slow to reach a refill of a full set and was stopped.
- 92 at the top is proved equivalent by a Yosys script of our own on ``top_power`` (with ``async2sync``), which is
  not kept in the repository. Sign-off still counts it as a survivor, since its own proof did not finish.
- 90 at the top stays a survivor: no run within the time limit reaches bit 27 of the cycle counter.
- 19, 22 and 23 at the top are unchanged from the first pass.
- The site bench checks the request ports, the vectors and the status of two short runs. It was seen to fail on
  mutant 96 and on no other input.
