Seashore-ATS design review
==========================

Before design work the architecture was reviewed against the requirements by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's hazards. Each finding was shown with a failing case,
and the specification was corrected. A second reading of the corrected
architecture found six more cases, listed in the second table. The protocol
models then gave five counterexamples, listed in the third table with the
fixes that the specification took.

The entries under "Covered by" name the tests and runs written for each
finding. Their results are kept in the run records, not here. The bench
cases ``case_r1`` to ``case_r9`` belong to the run ``+test=review``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A posted write of one requester misses and is in S3, not yet in the
       hold queue, while the requester's next posted write hits in S2. The
       S2 compare does not see the first, and the second leaves first.
     - serious
     - S2 compares the ordering ID with the request in S3 as well as with
       the held entries.
     - ``case_r1``, cycle model
   * - R2
     - The ingress register holds TLP X when a fill install takes the slot.
       The registered ``tl_rx_ready`` is still high, so TLP Y is accepted
       and X or Y is lost.
     - serious
     - A two-entry skid buffer at ingress, with the ready taken from its
       occupancy flop.
     - ``case_r2``
   * - R3
     - ``tl_rx_ready`` falls only when the hold queue is full. When entry 32
       is written in S3, four or five TLPs of the same requester are already
       in S2, S1, I0 or under the registered ready, and find no entry.
     - serious
     - Admission credits. The ready falls while the free entries do not
       cover all TLPs in flight before S3 plus the ready latency.
     - ``case_r3``
   * - R4
     - After reset one requester writes to nine regions. The ninth write
       finds no free MSHR and is held with no fill asked. Later writes merge
       into the eight MSHRs, which wait for their waiters, which wait behind
       the ninth, and the port hangs.
     - serious
     - An MSHR lives from request to install, and its waiters' permission
       bits are copied into their hold entries at the install. A held
       request without an MSHR is marked, and a freed MSHR goes to the
       oldest such entry.
     - ``case_r4`` (nine regions, and the 17-write sequence), message model
       with two MSHRs
   * - R5
     - Waiters replay one per slot from an installed line, and an
       overlapping invalidation is accepted in mid-drain. The MSHR has
       already returned its data, so the stale mark does nothing, and the
       remaining replays pass on the old permission, also after
       ``mmu_done``.
     - serious
     - A held request is released only on a verdict from a fill requested
       after every outstanding overlapping invalidation was sent. Replays
       pass the overlap check again, and the stale mark applies whether or
       not the response has returned.
     - ``case_r5``, message model
   * - R6
     - A write passes S2 before an Invalidate Request is sent and waits in
       the egress skid with ``mmu_eg_ready`` low. The completion arrives,
       ``mmu_done`` goes out, and software reuses the page before the write
       is delivered.
     - serious
     - An ITag retires only after egress has delivered every TLP that
       passed S2 before its request was sent. The second reading widened
       this to all TLPs accepted before retirement (done before drain).
     - ``case_r6``
   * - R7
     - An install reads a tag word holding way K, a sweep step then clears
       K, and the install writes back its old copy with K valid. After
       retirement a write hits the withdrawn permission. A sweep's write can
       also undo an install.
     - serious
     - A set in a read-modify-write is locked against another until its
       write, and the stale bit is checked again at the install's write.
     - ``case_r7``, cycle model with the set lock
   * - R8
     - A hit waits in I0 while an install (two slots) and three replays go
       first, and leaves after 10 cycles. A 256-set sweep ahead of ingress
       delays it by 256. A workload without fills would hide this.
     - serious
     - Ingress has the slot first, and others take it from a waiting TLP
       only while none has lost two slots. The workload reports the worst
       hit latency over a mixed phase.
     - ``case_r8``, ``hit_latency_cycles`` of the run ``+test=workload``
       (at most 7), and the per-hit assertion in each run
   * - R9
     - The block is reset alone while the IOMMU keeps running. A fill
       response from before the reset with tag 0 arrives after tag 0 was
       given to a new key, and its permissions are installed under the new
       key. Descriptors accepted before the reset get no done report.
     - serious
     - The fill response echoes its key, and a mismatch is dropped and
       counted. The IOMMU reissues descriptors to a port whose reset it has
       seen, as the integration notes require.
     - ``case_r9`` (reset in mid-traffic with a late fill response, then an
       access in the first cycle after reset)
   * - R10
     - With 14 um bank channels the rows inside the 2 um macro halos are
       10 um long, get no taps, and about 60% of them fail the tap rule.
     - serious
     - Way pairs abut at their backs, channels are 19 um, and the bank spans
       x 22 to 232. The channel between the register files is sized the same
       way.
     - CI floorplan check of taps in channel rows, and the tap rule of the
       early sign-off run
   * - m1
     - The kit's models of the four macros OR each write into the old word,
       drive X without a chip enable, or do not compile.
     - minor
     - A model of our own for each macro, named in the sign-off
       configuration. S2 uses read data only when S1 started a read.
     - each bench run, which uses these models
   * - m2
     - The poisoned-fill log needs 68 bits, more than one register holds.
     - minor
     - Three reserved addresses, which read as zero before the ECO.
     - the poisoned-fill test on the ECO netlist
   * - m3
     - A late completion for a timed-out ITag retires the ITag's next owner,
       and so does a completion from another requester with the same ITag
       number.
     - minor
     - Completions count only from the target requester ID. A timed-out
       ITag waits another timeout before reuse, and a timeout still waits
       for the sweep.
     - no dedicated case yet
   * - m4
     - Synchronous reset does not reach registers behind a clock gate whose
       enable ignores reset.
     - minor
     - Each clock gate's enable includes reset.
     - the four-state simulation after reset
   * - m5
     - Each overlapping invalidation marks a fill stale, so a steady stream
       of them can starve a held write.
     - minor
     - None. A fresh fill after each invalidation is what keeps a write off
       a withdrawn permission, so progress is stated as an assumption.
     - none, as it is an assumption
   * - m6
     - A four-phase register request still high after reset runs twice.
     - minor
     - None. Waiting for ``reg_req`` to fall first hangs a master that
       raised it during reset (second reading), so a request high after
       reset is served and may run twice.
     - ``case_reg_req_across_reset``
   * - m7
     - A timeout counted from descriptor acceptance can expire while
       ``tl_tx`` is held off or ``tl_rx`` is stalled.
     - minor
     - The timeout counts from the send on ``tl_tx``.
     - no dedicated case yet
   * - m8
     - The descriptor fields as first listed take 132 bits.
     - minor
     - Untranslated addresses of up to 57 bits and a physical range in the
       size-bit encoding fit 128 bits.
     - each bench run that sends descriptors
   * - m9
     - Macro M5 straps reach the grid only at the bank's edge, for about 15
       to 40% drop on a data column.
     - minor
     - M7 landing straps, with stacked vias through M6, onto each macro's
       M5 straps at the M8 pitch.
     - the grid and IR drop checks of sign-off
   * - m10
     - An insertion aim of 250 ps is below what this kit gave at this size.
     - minor
     - Aim at 320 ps. Insertion is recorded, and no budget depends on it.
     - our skew and insertion script

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 27 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Done before drain
     - A translated read that overlaps a range is not held, passes S2 after
       the Invalidate Request was sent, and waits in the egress skid.
       Retirement waits only for TLPs that passed S2 before the send, so
       ``mmu_done`` goes out before the read leaves with the old
       permission.
     - serious
     - Retirement waits for the drain of all TLPs accepted on ``tl_rx``
       before the cycle in which the count (or the timeout) and the sweep
       were both done.
     - ``case_done_drain``
   * - Completions overtaking held writes
     - An endpoint's posted write is held, and the endpoint then returns a
       completion. The hold matches on the Requester ID field, which in a
       completion names the original requester rather than the endpoint, so
       the completion passes the held write.
     - serious
     - Order is kept per ordering ID, which is header DW1 bits 31:16 of
       each TLP (the Requester ID of a request, the Completer ID of a
       completion).
     - ``case_completion_order_oid``
   * - Completion overtaking an older held completion
     - A completion held behind a posted write is still waiting for its
       replay after the write has left. A later completion of the same
       ordering ID finds no held posted request and passes it.
     - serious
     - A held completion blocks later completions of the same ordering ID.
     - ``case_completion_completion``
   * - Pre-reset fill with the same tag and key
     - After a reset of this block alone, a new fill for a key gets the tag
       that a fill for the same key had before the reset. The old response
       matches tag and echoed key and installs the old permission.
     - serious
     - The IOMMU discards all fills and responses from before the reset
       before it takes a new fill request.
     - ``case_reset_fill_same_key``
   * - Late completion after reset on a reused ITag
     - Right after reset ITag 0 goes to a new descriptor. The endpoint's
       completion for the ITag 0 of before the reset counts for the new
       invalidation and retires it early.
     - serious
     - After reset each ITag waits one full timeout before its first use,
       and ``mmu_desc_ready`` stays low until then.
     - ``case_reset_itag_quarantine``
   * - Register request pending across reset
     - A master raises ``reg_req`` during reset and holds it until
       ``reg_ack``. The block takes a request only after it has seen
       ``reg_req`` low, so neither side moves.
     - serious
     - A ``reg_req`` that is high in the first cycle after reset is served
       as a new request.
     - ``case_reg_req_across_reset``

The rules behind these fixes are those of the Seashore-ATS interface,
sections Order, Fills, Invalidations and Reset, and of the Seashore-ATS
integration notes, section IOMMU.

Protocol model counterexamples
------------------------------

The runs behind these cases are described in the document Protocol model,
sections Findings and Broken copies. None of the five cases is in the
testbench yet.

.. list-table::
   :header-rows: 1
   :widths: 17 31 8 27 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``case_r9_reset_orphan_fill``
     - After a reset of this block alone, a fill response from before the
       reset matches the tag and key of a new request and is installed. It
       frees the MSHR, whose own response is then orphaned, and after a
       second reset that response installs a permission whose done report
       has already been sent (message model).
     - serious
     - The IOMMU discards every fill request and response from before the
       reset before it takes a new fill request (Seashore-ATS interface,
       section Reset). The model was not run with this rule.
     - case in +test=review
   * - ``case_r5_install_with_descriptor``
     - An install copies its permission into a waiting hold entry in the
       cycle in which a descriptor over the same range is taken. The entry
       keeps a verdict from a fill requested before the descriptor (cycle
       model with a check of the refill rule).
     - minor
     - Ownership rests on the retirement rule with the drain, which waits for
       the held request, and the message model passes without the refill
       rule. The RTL keeps the refill rule, and every descriptor sets the
       invalidation flag of every held entry, so a woken write that overlaps
       asks for a new fill.
     - case in +test=review
   * - ``case_r7_sweep_then_install``
     - With neither the set lock nor the empty slot after a
       read-modify-write, a sweep step clears a line in S3 while an install
       of the other key reads the same tag word in S2. The install writes
       the withdrawn line back after the ITag has retired (cycle model).
     - serious
     - One read-modify-write runs at a time and holds the lock from its read
       slot to its write slot, so no set is read while another is about to
       be written. Sweep reads also wait while an install is under way.
     - case in +test=review; cycle model with the lock
   * - ``case_r5_descriptor_during_fill``
     - A descriptor that does not mark the MSHRs of its range stale lets a
       response requested before it install the withdrawn permission after
       the completion and the sweep, and the held write passes on it
       (broken copy of the message model).
     - serious
     - A fill whose request went out before the cycle in which the
       descriptor is taken, and whose key overlaps the range, is stale
       whether or not its response has come back. Its response is not
       installed, and the MSHR asks again with the same tag.
     - case in +test=review; message model and its broken copy
   * - ``case_r1_held_write_then_hit``
     - Without the S3 bypass, a write held for an overlap is in S3 while the
       next write of the same requester hits in S2 after the ITag has
       retired, and the second write leaves first (broken copy of the cycle
       model).
     - serious
     - S2 compares the ordering ID with the request in S3 as well as with
       the held entries, as for R1.
     - case in +test=review; cycle model and its broken copy

Speed grade
-----------

The plan of the 1.0 GHz speed grade was reviewed in the same way before its
work began, in one reading of the requirements, the block's plan and the
grade's plan that hunted every kind of fault. The plan was corrected as
below. The grade's rows of the Seashore-ATS specification, section Speed
grade at 1.0 GHz, follow the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Reset copies put on the register write data: a write in the first
       cycle after reset is acknowledged on ``rst_n`` and then cleared by the
       late copy, so a read returns the reset value. A port out of reset
       before its unit puts a pre-reset TLP on egress. A clock gate whose
       enable keeps ``rst_n`` while its flops take a copy resets them on
       fewer edges.
     - serious
     - The reset is shortened by taking it off data flops that a valid flag
       qualifies, not by delaying it. The registers, the fill response port
       and every port valid and ready keep ``rst_n``. Only units that nothing
       sees before the 256-set clear ends take a copy, the ports stay quiet
       until it releases, and each clock gate takes the reset of its flops.
     - ``+test=reset`` and ``+test=registers`` of the locked bench on the
       grade's RTL (``make grade-function``) and netlists (the grade's whole
       sign-off run, gatesim); the four-state reset check on the grade's RTL
       and routed netlist (``make grade-xcheck-rtl``, ``grade-checks``)
   * - G2
     - The grade as first planned had the frozen function: a poisoned fill
       response for a held write is installed, the write leaves without UR,
       and the log reads zero. A 1.0 GHz part would undo the late change.
     - serious
     - The grade starts from the ECO level's RTL and is judged by the ECO
       level's bench and model, locked.
     - ``+test=poison`` of the locked ECO bench on the grade's RTL and
       routed netlist (``make grade-function``, the grade's whole sign-off
       run)
   * - G3
     - The grade's changes edited shared RTL and the frozen constraints. A
       clean ``make signoff`` then synthesizes the frozen level from changed
       text, the ECO patch meets text it was not made against, and the ECO
       script's queries find another database.
     - serious
     - The released RTL, patches, constraints and layout scripts keep
       release 1.2's content. The grade's RTL change is a patch of its own
       after the ECO's, and its constraints and settings read the released
       files and set what differs. A shared script that takes a variable
       keeps the released default.
     - ``make released-check`` and ``released-check-bad`` in CI; the
       release run's comparison of the rebuilt released netlists and final
       DEFs with release 1.2's
   * - G4
     - The way pairs abut at their backs and fill the bank's width, so there
       is no room between them for the eight-way merge, which needs the
       overlap and requester ID results from the south band anyway.
     - minor
     - The per-way compare stays in the pair channels, and the merge and
       the hold decision sit at the top of the south band under the middle
       of the bank.
     - the grade's layout picture and the worst paths of its placement
       (run record Speed grade placement by data flow)
   * - G5
     - Judged by the frozen limits, a grade that loses one slot in ten
       passes at 900 M/s with the unscaled macro powers.
     - minor
     - The grade has its own locked limits: 1.000 ns, at least 1,000 M/s and
       the macro powers scaled to 1.0 GHz.
     - the grade's whole sign-off run, ``bench_hit_mps`` and ``ir``

The reading recomputed and found to hold the time inside the block after the
port budgets (565, 405 and 365 ps), the expected slacks at 1.0 ns of the
released layout's worst classes (-80, -28 and -7 ps), 33.4 mW of macro power
and about 3.1% of static drop on the released grid. The released layout timed
at 1.0 ns missed by -105.7, -27.0 and -4.2 ps on those classes (run record
ECO level's layout timed at 1.0 GHz).

Compact derivative
------------------

The plan of the compact derivative was reviewed in the same way before its
layout began, in one reading of the requirements, the block's plan, the
grade's plan and the released floorplan, grid and bump scripts. It found four
serious faults and three minor ones, and the plan was corrected as below. The
Seashore-ATS specification, section Compact derivative, follows the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The first plan narrowed the way pairs to about 45 um, which leaves
       channel rows of 7.56 um between the 2 um halos, and rows under 14 um
       take no taps. With legal 18 um channels the bank is 205.76 um wide. A
       237.6 um core then has room beside it for neither the register files'
       31.16 um group nor the keep-out, and the 34.3 um band is too shallow
       for the group with its halos.
     - serious
     - The pairs keep their 19 um channels (18 um at the least), and the
       outline is derived from the bank, the register files' east strip
       under the keep-out and the bump rows. Two outlines were judged on
       their first layouts before one was fixed.
     - ``make compact-floorplan-check`` (no macro overlap, macros a halo
       apart, channel rows of at least 14 um with taps) and
       ``compact-floorplan-check-bad``; the global routes of runs
       compact_a1 and compact_b1
   * - C2
     - A 2:1 die of about 242 x 123 um keeps only 8 VSS pads over it,
       against 12 on the frozen die, and the register files in its east
       strip stand about 41 um from the nearest VSS column. The grade's
       files, 29 um from a VDD column, already read 2.64%, and the plan's
       margin on the 3% limit rested on no figure.
     - serious
     - The bump file is generated from the derivative's own layout, and the
       drop was run on both first layouts before the outline was fixed.
       Outline A keeps 15 VDD and 12 VSS pads, and the VSS pads that B loses
       weighed against it.
     - the drop of runs compact_a1 and compact_b1 and, with the wider mesh
       on the layout of record, of run compact_drop_a4 (2.27% VDD, 1.88%
       VSS), each the sign-off power and ir checks only; the ir check of the
       whole sign-off run compact_clean
   * - C3
     - The released ECO room and macro scripts are under the released-content
       check, so a variable added to either fails CI on every landing. Left
       as they are, the released room box reaches over the lowered bank and
       holds about 880 um2 of free rows, and a floorplan check of density
       alone passes a room 35% short.
     - serious
     - No released file changes. The derivative has its own ECO room and
       macro scripts, and the floorplan check reads the level's own room and
       fails below the frozen room's 1,365 um2 of free rows.
     - ``make released-check`` and ``released-check-bad``, which now also
       shows the check failing on a changed grade file; the short ECO room
       of ``compact-floorplan-check-bad``
   * - C4
     - A core sized at 64% from the frozen netlist's 6,352 um2 leaves out
       the grade RTL's 535 more scan flops. At about 6,455 um2 of cells the
       core needs 442 rows and the die is 30,049 um2, over the 30,000 um2
       first set as the limit, while the flush bank lets the core height
       move only in steps of 2.16 um.
     - serious
     - The limit is a die of at most 31,300 um2, 14% under the frozen die,
       which outline A (31,291 um2) and outline B (30,317 um2) both meet.
       The utilization is stated from this level's own scan-replaced
       netlist.
     - the size check and the ``die_area_um2`` figure (31,291.2 um2) of the
       whole sign-off run compact_clean
   * - c1
     - The released pin rule lets the ``mmu_*`` pins take the east edge up
       to the keep-out, beside the register files.
     - minor
     - The derivative's pin script ends the east pins 2 um under the lowest
       register file.
     - ``make compact-floorplan-check``, which faults an east pin above the
       lowest file, and its bad case
   * - c2
     - The released tree builder's RVT buffers gave 345 to 350 ps of
       insertion, and only the grade's LVT buffers met the 320 ps aim.
     - minor
     - The derivative builds its tree of the grade's LVT buffers, and both
       first layouts were checked with them.
     - the clock check on the routed layout (``make compact-checks``)
   * - c3
     - The pin order is held to the frozen placed DEF, which a clean clone
       lacks until the frozen level is built.
     - minor
     - Every compact target from ``compact-place`` on depends on ``place``,
       so ``make`` builds the frozen placement first, as for the grade.
     - ``make`` from a clean checkout, through the dependency on ``place``

The reading recomputed and found to hold the bank of 209.76 x 84.48 um, the
frozen band of 47.28 um, the die areas of outlines A and B, their bump counts,
and the register files' place below the keep-out and above the east pins in
both. Its count of 12 VSS bumps on the frozen die was checked against the
frozen level's generated bump file, which has 12. The Seashore-ATS
specification, section Power, gave 8 and was corrected.

Defects found at the ports
--------------------------

After the compact derivative, four defects were shown at the ports and in
the hand-off views, each with a failing case. Three were in the RTL and one
in the abstract, and every level was laid out again with the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 33 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - ``tl_rx`` offers a hit in every cycle with ``mmu_eg_ready`` high, and
       three descriptors of other requesters are taken and completed. A
       sweep step gets the slot only when it is idle, so no ``mmu_done``
       comes while the stream runs.
     - serious
     - A sweep or full-clear step that has waited 31 cycles takes the slot
       ahead of installs, replays and ingress that is not urgent
       (specification, Slot priority).
     - ``case_retire_under_full_rate`` of the review run
   * - P2
     - A translated FetchAdd, Swap, CAS or DMWr on a line without the write
       bit leaves with ``mmu_eg_ur`` 0, unchecked, since only Type 00000 was
       a memory request.
     - serious
     - AtomicOps and DMWrs with AT 10 are translated requests with data: a
       DMWr needs the write bit and an AtomicOp both bits, both are held for
       an overlap as writes, and both are non-posted.
     - ``case_atomic_and_dmwr`` of the rules run
   * - P3
     - ECO level: a write taken in the two cycles before a poisoned response
       to an overlapping write's fill is held for order, replays, hits the
       line from before the invalidation and is granted.
     - serious
     - The hold entry's poison flag is loaded from ``line_poison`` at
       allocation and set by a requeue with it, at the ECO level and in the
       grade.
     - ``case_poisoned_overlap_window`` of the ECO level's poison run
   * - P4
     - The abstract obstructs the whole outline on M1 to M9, so a root port
       cannot place the monitor in the keep-out or route its M1 to M5
       signals there.
     - serious
     - The abstract is written as before and the keep-out is then opened on
       M1 to M5, out to the die's north and east edges (integration notes,
       Hand-off views).
     - ``make handoff``, and ``handoff-check-bad``, whose abstract covers the
       keep-out

Budgets rechecked
-----------------

The review recomputed these budgets and found them to hold: the macro area of
11,712.5 um2, about 6,400 um2 of cells at 52% in a 264 x 132 um core, the pin
counts per edge on M4 and M6, the S2 read cycle, the install
read-modify-write, the overlap compare, the registered port paths, and a
static drop near 1.5% at about 1.3 W/mm2 with 50 um bumps. The Seashore-ATS
specification derives them.
