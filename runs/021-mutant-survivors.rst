Mutant survivors: directed cases and decided proofs
===================================================

The mutant checks of runs full4 and eco_full2 left these survivors, and no
run or proof had answered them:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Mutant
     - Draw
     - Change
   * - 92
     - ECO
     - ``sweep_done_itag == itag`` stuck at 1 for ITag 19, so any sweep's
       report marks ITag 19 swept
   * - 91
     - ECO
     - ``u_lookup.s1_tag_read`` stuck at 1, so the tag macros read in every
       cycle in which they do not write
   * - 98
     - both
     - ``s3_hold`` stuck at 1 in the hold queue's requeue term, so a replay
       that leaves also counts as requeued
   * - 21
     - both
     - the reset term of the fill response buffer's clock gate stuck off, so
       the buffer keeps its old response across a reset

Sweep report of another ITag (92)
---------------------------------

This is the serious one. ITag 19 could take another ITag's sweep report as
its own, drain and retire, and report its invalidation done while its range
was still in the cache. No run had an ITag's sweep still pending when
another ITag's sweep ended, so the model's rule that a read after
``mmu_done`` uses only fills asked for after the invalidation was never
exercised. The frozen draw caught the same compare of another ITag only by
chance, in random seed 4.

``+test=rules`` gains a case in which all 32 ITags are outstanding. A range
of 16 sets takes ITag 0 and one of all 256 sets ITag 1. The first completes
and retires while the second sweeps, and 31 more ranges then fill ITags 0
and 2 to 31: four sweeps queue behind the long one and the rest fall to a
full clear, with their lines in its last sets. ``ITAGS_BUSY`` must read 32
before two combined completions with all 32 vector bits arrive, while the
long sweep still runs. After each ``mmu_done``, a write and a read of the
line that the range held before its descriptor must miss and ask for a new
fill, and every done must have status 0. The model also checks that after a
report taken in its first cycle the next ``mmu_done`` comes at least three
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Bench of the ECO draw, ``+test=rules``
     - Result
   * - no mutant
     - BENCH PASS
   * - mutant 92
     - BENCH FAIL, 3 errors in the case, among them "line of ... ITag 19 hit
       after its mmu_done"
   * - the same compare stuck at 1 for each ITag 0 to 31, on local copies of
       the frozen and the ECO RTL
     - all 64 runs fail, only in the case

Hold queue (98)
---------------

The model now checks at every read of ``STATUS`` that ``HOLD_BUSY`` is at
most 32 and no more than the requests inside the block. A second case in
``+test=rules`` holds 11 missing keys against the 8 fill tags, answers one
fill at a time, queues hits behind a requeued write and lets four
descriptors overtake the fills of held writes. After each step it checks
``HOLD_BUSY`` and ``MSHRS_BUSY`` exactly, one fill for each of the 11 keys,
UR for both held writes that the last descriptor withdrew, and hit and miss
counters that count each request's first pass once. Two broken copies of the
hold queue fail it: one that clears the tail bit on a requeue, and one that
does not free the count on a posted release. The number of fills after an
overtake is checked only as a floor of 5, since a write still waiting for a
tag may ask once more and the interface gives no exact count.

Mutant 98 passes all 12 runs on both draws, because it changes only the
flag, verdict state and MSHR number of an entry that its replay frees. It is
now proved equal to the RTL in three steps, all by ``make mutant-proofs``:

1. With the replay flag masked where the replay head is not a valid entry
   (a view, ``tests/cases/proof_view_replay_flag.patch``), the hold queue
   alone is equal to its mutant, under the invariant that valid entries
   agree.
2. The view changes nothing in the block, with and without the mutant,
   because the lookup reads the flag only on a grant, whose head is a valid
   entry not in flight. Units that play no part are read as black boxes.
3. The equivalence checker proves each invariant before it uses it.

A view that hides a flag the lookup does read, and a requeue mutation that
does change an output, each fail as they should (``make
mutant-proofs-bad``). The ECO level has its own copy of the view.

Fill response buffer (21)
-------------------------

The buffer keeps a response from before a reset until the next one is
taken, and drives it onto the cache macros' write data while they do not
write. A view that masks each macro pin where the macro's model does not
read it (address while enabled, write data and mask while writing) is proved
against the four models. Under that view, with the fill, lookup, hold queue
and way pairs live, the proof still ended undecided (exit 2, after 550 to
640 s of a 900 s budget) in three set-ups: as described, with the fill
unit's MSHR-number output also viewed so that the hold queue could be a box,
and with and without invariant hints. In each the one unmatched point is the
latch inside the buffer's clock gate, which holds another value while
``rst_n`` is low and which a hint cannot name. A small design with the same
gate and mutation is proved automatically. No bench case shows a difference
at the outputs. Mutant 21 stays a survivor, with its undecided proof runnable
by name (``MUTANT_PROOFS=fill_buffer_gate``).

Tag reads (91)
--------------

The extra reads reach ``way_valid`` and ``way_hit`` and the registers loaded
from them in every cycle (``s3_hit``, the install ways and the sweep word),
but each of these is read only after a real tag read: ``s3_hit`` under
``s3_lookup``, the install ways under ``install_info_valid``, the sweep word
under ``rmw_read_q``. A read changes no macro content, and the write
enables, addresses and data are unchanged, so no output can differ. The
sign-off command set the same mutant aside in the frozen draw of run full4
as a read that no output uses; in the ECO draw its analysis did not finish.
A proof that built the four tag macros from their model and kept the units
that see no tag data as black boxes (454,000 cells, 127,000 of them
registers) ended undecided at budgets of 1,500 s and 3,600 s, with no
relation found between the registers. That set-up is not kept, and mutant 91
stays a survivor. Its extra reads would cost power but no function.
