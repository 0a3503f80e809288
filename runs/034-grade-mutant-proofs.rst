Mutant proofs of the grade
==========================

Release 1.3 left four mutants of the grade's draw without a test or a
decided proof: the fill buffer gate's reset term (17), entry 28's completion
wait flag reset to 1 (21), the S1 tag read held at 1 (91) and the requeue
term (102). ``make grade-mutant-proofs`` ran the proofs of 21 and 102 and
ended undecided at the replay view's proof in the block.

21 and 102
----------

The cause was the grade's reset, not the lookup's S2 address register that
the release 1.3 notes blamed. The hold queue takes a registered copy of
``rst_n``, one cycle late. A reset of one cycle can then leave a granted
replay in the lookup after the queue has cleared its entry, and the
released invariant (a replay in flight belongs to a valid, busy entry) is
false there. Likewise the queue's first cycle of reset can still run from
the power-up state.

The grade has hint kinds of its own in ``tools/proof_hints.py``:

* ``replay_reset_copy`` allows a stale replay while the queue holds no
  valid entry, no head and no pick and no TLP is ahead of it, and holds the
  lookup's stages free of TLPs while the reset copy is low;
* ``entries_reset_copy`` and ``entry_waits`` let each design start from
  the other's power-up values of the registers in which a free entry may
  differ. The checker still proves that every power-up leads
  into the relation.

The view is now proved in the block with each mutant that takes it; the
entry wait mutant had been missing from that list.

=============================================  ==========  =========
Proof (``make grade-mutant-proofs``)           Verdict     Time
=============================================  ==========  =========
replay view in the block, as it stands         equal       17.4 s
replay view in the block, with mutant 102      equal       17.6 s
replay view in the block, with mutant 21       equal       16.9 s
mutant 102, hold queue alone                   equal       15.1 s
mutant 21, hold queue alone                    equal       11.4 s
bad: requeue mutant that changes an output     differs     31.9 s
bad: a valid entry's wait flag set             differs     34.6 s
bad: a view that hides a flag the lookup reads differs     35.1 s
=============================================  ==========  =========

Each proof ran in reset mode from two cycles of reset, and each netlist was
also proved equal to its own RTL. The whole target took about two minutes
and now runs in CI and among the own checks. ``make mutant-proofs`` and
``mutant-proofs-bad`` pass with the released levels' command lists
unchanged.

17 and 91
---------

For 17 we tried a split: a fill buffer view that holds the buffer's outputs
at zero until the first response after a reset is taken, checked in the
block, and the fill unit alone under that view. The view could not mask by
the buffer's valid flag, since the poison log loads its key the cycle after
the check, when a dropped or retried response has already left the buffer.

======================================================  ==========  ==================
Set-up (fill unit alone, under the view)                Time        Verdict
======================================================  ==========  ==================
fill buffer invariants, no line for the gate's latch    10 m 52 s   undecided (651 s)
no hints                                                about 6 m   stopped, no verdict
invariants and a line for the latch                     about 11 m  stopped, no verdict
invariants, latch line, every register tied by name     13 m 42 s   undecided (821 s)
the same with the phase and valid equalities            10 m 52 s   undecided (652 s)
view checked in the block, as it stands                 about 15 m  stopped, no verdict
======================================================  ==========  ==================

The checker reported the gate's latch input as the point that differs,
paired by name, even with a conditional relation given for it. A seven-
register design with the same gate and mutation was proved without hints in
1.5 s. The set-up stays runnable by name
(``GRADE_MUTANT_PROOFS=buffer_gate_reset``) and is not in the default list.

No run was made for 91. Its tag macros read in every idle cycle, and a sound
proof has to model the tag macro's read register, since its chip enable
itself differs. In run ``grade_full3`` the sign-off command set 91 aside by
its own rule, without proof.

What was not checked
--------------------

17 and 91 have no test and no decided proof. No proof covers resets shorter
than two cycles. A one-cycle reset, far under the interface's 16, can let a
stale replay release into the queue and take its free count to 33. This was
read from the RTL while writing the invariants, and no bench case makes such
a reset.
