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
