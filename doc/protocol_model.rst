Protocol model
==============

The fill, tracker, hold and replay protocol of ``ats_checker`` was model-checked
in Murphi before its RTL was written. We keep two models in ``murphi/``. The
message model (``message.m``) has the block, the IOMMU and one endpoint
exchanging TLPs, descriptors, Invalidate Requests and Completions, fills and
done reports. The cycle model (``pipeline.m``) runs the lookup pipeline clock by
clock with its tables, the S3 requester bypass and the set lock. Both are
checked by rumur (Debian package ``rumur``), whose C output is compiled with
``-O2 -mcx16`` and run on two threads.

``make model`` builds and runs both in ``build/model/`` and fails when a model
reports an error or has no result within five minutes. ``make model-bad`` runs a
broken copy of each (see `Broken copies`_) and fails unless each reports its
expected error. Neither runs in CI.

What every model checks
-----------------------

================ ==============================================================
Property         Check
================ ==============================================================
ownership        once the done report of a withdrawal has reached the IOMMU, no
                 copy of the withdrawn permission can still be used: no valid
                 cache line, held verdict, TLP in egress, fill response that an
                 MSHR would install, or tag word that a read-modify-write would
                 write back
data             a permission that has not been withdrawn since the IOMMU read
                 it equals the IOMMU table
order            checked at the egress port: no TLP leaves ahead of an earlier
                 posted request of its ordering ID, and no completion ahead of
                 an earlier completion of its ordering ID
deadlock         from every reachable state, a state with an empty hold queue,
                 vacant MSHRs, empty egress and all ITags free can be reached
unexpected input a fill response no MSHR waits for, an Invalidate Completion no
                 ITag waits for, a done report with no descriptor, and overflow
                 of the hold queue or egress are errors
================ ==============================================================

Withdrawn copies are tracked with a ghost bit. When the IOMMU withdraws a
permission, every copy of it then in the system (the cache, fill responses in
flight, verdicts in the hold queue, the pipeline and egress) is marked. The
mark is never read by the modelled design. Reading an undefined field is an
error in rumur, so idle fields are undefined both to keep the state count down
and to catch a read of a stale field.

Message model
-------------

The block takes one TLP at a time and decides it at once, as S2 and S3 would.
A hit leaves for egress with its verdict. A miss, or a request that overlaps an
outstanding invalidation, is held and asks for a fill, merging into an MSHR of
the same key or taking a vacant one, and otherwise waits for the next MSHR to
be freed (oldest first). Every later TLP of the same ordering ID waits behind a
held posted request, and a later completion also behind a held completion. A
held request replays once it has a verdict and nothing older of its ordering ID
blocks it. An order-only entry looks up the cache again at replay.

The tracker takes a descriptor when an ITag and the ``tl_tx`` register are
free. In that step it writes the overlap entry, marks every MSHR of the range
stale, drops the verdicts of held requests in the range (they ask for a new
fill) and queues the sweep. The Invalidate Request is sent in a later step.
When the completion is counted, or the ITag times out, the ITag takes a count of
the TLPs then in the block, held ones included, and retires once those have
left egress and its sweep has finished. A timed-out ITag, and every ITag after
reset, stays out of use until every completion that could still arrive for it
has arrived (one further timeout). The IOMMU withdraws and grants permissions
at any time, keeps at most one withdrawal of a key outstanding, and grants a
permission again only after the done report. The endpoint sends translated
writes and reads and completions of either requester ID, and answers an
Invalidate Request, or never does. A reset of the block alone drops all its
state. The IOMMU then reissues the descriptors it has no done report for, and
still answers the fills it had taken.

Size: two requester IDs with one region each (two keys), two MSHRs, two ITags,
two hold entries, one egress entry and a one-bit permission.

Cycle model
-----------

One rule firing is one clock edge, taking as inputs whether the endpoint
presents a write, ``mmu_eg_ready``, and which op wins the S1 slot. The IOMMU's
table changes and the ITag's completion come as events between edges.

=========== ===================================================================
Stage       Work in the model
=========== ===================================================================
I0          one ingress register, filled while the free hold entries exceed the
            TLPs in I0 to S3
S1          the slot: ingress, a fill install, a replay or a sweep step; a TLP or
            replay needs an egress credit, an install or sweep needs the set
            lock
S2          tag word and line read, overlap compare, requester compare against
            the held entries and against a write in S3 that is about to be held
            (the S3 bypass), hold decision
S3          verdict, hold write, MSHR allocate or merge, the write of an install
            or sweep step (the stale bit is checked again here)
E           two entries; ``mmu_eg_ready`` takes the head
=========== ===================================================================

An install or sweep step reads the tag word in S2 and writes it in S3. The
macros are single-port, so the slot after an install or sweep step is left
empty (the install takes two slots). A descriptor is taken at the edge when an
ITag is free, and its overlap entry is seen by S2 from the next cycle. All
decisions at an edge use the flops as they were before it, so effects in the
same cycle do not see each other. Slot arbitration is free: any waiting op, or
none, may win any slot. This covers every arbiter the plan allows.

Size: two requester IDs with one region each, sharing one set of two ways held
as one tag word, one MSHR, one ITag with its overlap entry and sweep, two hold
entries, two egress entries and translated writes only. The IOMMU never grants
a permission again.

Results
-------

These are the last ``make model model-bad`` run, on two threads of a shared
machine.

========================== ========== ============= ======== =====================
Run                        States     Rules fired   Time (s) Result
========================== ========== ============= ======== =====================
message model              1,291,904  8,651,362     73       no error
cycle model                297,161    4,176,186     80       no error
message model, broken copy 63,759     230,363       1        error, as expected
cycle model, broken copy   80,730     949,335       3        error, as expected
========================== ========== ============= ======== =====================

Most of the cycle model's time goes into the deadlock check, which rumur does
after it has explored every state. Earlier runs took 66 to 73 s for each
model. The counts of a broken copy change from run to run, because the run
stops at the first error that either thread finds.

What the models leave out
-------------------------

Both models were cut until they ended within five minutes. The message model
with two regions a requester had explored 10 million states after 280 s and
was still growing. The cycle model with two MSHRs and two ITags, or with
completions as well as writes, explored 1.7 to 1.8 million states in 130 to
140 s, but its deadlock check was far from done after five minutes. With two
MSHRs and one ITag, 351,000 states were still unproven at five minutes.

- Message model: a second region a requester, multi-part Invalidate
  Completions (the count is always one), more than one egress entry, the
  pipeline stages, PASID, and Invalidate Completions sent by a function other
  than the target (so the requester ID check on completions is not exercised).
  An Invalidate Completion is assumed to arrive within one further timeout or
  never, and a block reset waits until every fill response from before the
  previous reset has arrived.
- Cycle model: completions and reads (the message model has them), a second
  MSHR and ITag, granting again, reset, the Invalidate Request and Completion
  traffic (the completion or timeout is an event at any edge), the second
  ingress skid entry, the registered ready (credits use the current
  occupancy), the lost-slot count of the arbiter, more than one set, and the
  7-cycle hit bound.
- Both: the IOMMU reads its table when a fill is requested, not later. A later
  read could only give a fresher permission. Poisoned fills and the register
  port are not modelled.

Findings
--------

Each finding below changes or adds a rule of the specification. They are
written so that the specification can take them as they stand.

1. **A fill response from before a reset can free an MSHR whose own request is
   still out.** This is a counterexample of the message model under the
   specification's reset rule, which drops a late response by its echoed key.
   A response from before the reset with the same tag and key as a request
   made after it is accepted. It installs and frees the MSHR, and the MSHR's
   own response is then orphaned. No later descriptor can mark it stale, and
   after a second reset it installs a permission whose done report has already
   been sent (2,120,785 states, 46 s). The model passes when the block sends
   no fill request for one full timeout after a reset and the IOMMU answers
   every fill request within one timeout. The specification takes a different
   rule instead, from a second reading of the plan: the IOMMU sees this block's
   reset and discards every fill request and response from before it before it
   takes a new fill request (Seashore-ATS interface, Reset). Under that rule no
   pre-reset response can reach the block once it asks for a fill. The model
   was not run with that rule, and the bench case below exercises it.

2. **A held verdict copied in the cycle a descriptor is taken is not dropped.**
   This is a counterexample of the cycle model with an added check of the
   refill rule (3,840 states). An install in S3 copies its permission into a waiting hold entry at the
   edge where a descriptor over the same range is taken. The descriptor's
   logic sees the entry as still waiting, so the entry keeps a verdict from a
   fill requested before the descriptor. Ownership still holds, because the
   ITag waits for every held request accepted before its completion, and the
   message model also passes with the refill rule removed altogether
   (1,545,949 states, 82 s). The specification should name the retirement
   rule, which includes held requests, as the rule that guarantees ownership,
   and the bench checks it. If the refill rule stays, an install must compare
   its key with a descriptor taken in the same cycle and, on a match, leave the
   verdicts it copies unusable.

3. **The set lock and the two-slot read-modify-write do the same job.** With
   the write in S3 and the next slot empty, a second read-modify-write can
   never read a set in the cycle another writes it, so the lock never engages.
   A run with the empty slot removed and the lock kept passes (346,553 states,
   92 s). A run with both removed fails in 8 s. A sweep step clears a line in
   S3 while an install of the other key reads the same tag word in S2, and the
   install writes the withdrawn line back after the ITag has retired. The
   specification should state the rule itself, that no read-modify-write of
   the tag word reads a set in the cycle another writes it. The single-port
   macros already force the empty slot, so the RTL needs no separate lock, and
   the bench asserts the rule.

4. **An invalidation counts from the cycle its descriptor is taken.** The
   specification releases a held request only on a verdict from a fill
   requested after every overlapping invalidation was sent. We read "sent" as
   the cycle in which the descriptor is taken and the overlap entry written,
   which is earlier than the Invalidate Request leaving on ``tl_tx``. Every
   stale mark and overlap compare uses that cycle, and the specification
   should say so.

5. **Retirement needs the acceptance order of every TLP.** Egress order differs
   from acceptance order, because replays leave after later hits. The models
   give each TLP its place in acceptance order, and an ITag records how many
   TLPs were in the block when its completions were counted or it timed out.
   It retires when all of those have left. The specification should say that
   every TLP carries an acceptance sequence number to egress, and that an ITag
   retires when egress has delivered every TLP numbered below the one it
   recorded.

6. **The S2 requester compare covers completions too.** A completion in S2
   must wait behind a held completion of its ordering ID and behind a
   completion in S3 about to be held, as a posted request does. The message
   model checks this order. The cycle model carries writes only.

7. **Invalidate Completions are admitted by the same ready as other TLPs.**
   ``tl_rx_ready`` falls for every TLP when the hold entries run short.
   Completions then wait, but held requests depend only on the fill port, so
   nothing waits in a loop. The deadlock check passes with this rule.

Decisions taken in the models
-----------------------------

- A descriptor is taken only while an ITag and the ``tl_tx`` register are both
  free.
- A descriptor marks stale only the MSHRs whose request has gone out. An MSHR
  still waiting to send asks after the descriptor anyway.
- A request held only for order asks for no fill. It looks up the cache when
  it replays, and is held again for a fill if it misses or overlaps.
- A freed MSHR serves the oldest held request that found none, and every
  other waiting request of that key merges into it. The RTL gives freed MSHRs
  to waiting requests in turn rather than oldest first, which neither model
  covers.
- There is at most one MSHR a key, which the message model checks.
- The IOMMU has at most one descriptor a key outstanding, and the cycle model
  has at most one waiting to be taken.

Bench cases
-----------

Each counterexample becomes a testbench case. The sequences below are the
model traces, written for the RTL.

================================= ============================================
Case                              Sequence and check
================================= ============================================
case_r9_reset_orphan_fill         Writes to key A and key B miss and ask for
                                  fills. Reset. A write to A asks again with
                                  the same tag. The pre-reset response for A
                                  arrives, then the IOMMU withdraws A and the
                                  invalidation completes. Reset again, with the
                                  second response for A still held back, then
                                  a write to A. Check that no fill is requested
                                  for one timeout after each reset, and that
                                  the last write gets UR.
case_r5_install_with_descriptor   A write to A misses. The IOMMU withdraws A
                                  while the install is in S2, and the
                                  descriptor over A is taken in the install's
                                  S3 cycle. Check that the write is delivered
                                  before the done report and, if the RTL keeps
                                  the refill rule, that it waits for a new
                                  fill and gets UR.
case_r7_sweep_then_install        A write to B installs B. A descriptor over B
                                  is taken. A write to A misses. The sweep step
                                  for B and the install for A go back to back
                                  on the same set. Check that B's line stays
                                  invalid after the done report.
case_r5_descriptor_during_fill    A write to B misses and its fill is answered
                                  with permission. The IOMMU withdraws B and
                                  the descriptor is taken before the response
                                  arrives. The completion returns and the sweep
                                  runs, then the response arrives. Check that
                                  it is not installed, that the write gets UR
                                  from a new fill, and that done follows it.
case_r1_held_write_then_hit       While an invalidation of B is outstanding,
                                  two writes of B enter back to back. The first
                                  is held for the overlap, and the ITag retires
                                  in the cycle between their S2 cycles. Check
                                  that the second, a hit, leaves after the
                                  first.
================================= ============================================

Broken copies
-------------

Each model is seen to fail once on a bad input. The patches in
``tests/cases/`` are applied to a copy in ``build/model/`` by ``make
model-bad``, and their second line names the error that run must report.

========================== =========================== ===========================
Patch                      Change                      Expected error
========================== =========================== ===========================
murphi_message_bad.patch   a descriptor no longer      the ownership invariant
                           marks the MSHRs of its      fails, in the sequence of
                           range stale                 case_r5_descriptor_during_fill
murphi_pipeline_bad.patch  the S2 requester compare    a write passes a held
                           no longer looks at S3       write of its requester, in
                                                       the sequence of
                                                       case_r1_held_write_then_hit
========================== =========================== ===========================
