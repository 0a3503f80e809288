Release 1.3: three levels from a clean checkout
===============================================

``make signoff THREADS=6 SIGNOFF_JOBS=6`` ran on a clean clone of commit
29d2724, with an empty home folder and a read-only copy of the locked limits
beside it. It rebuilt the frozen layout, the ECO on it and the 1.0 GHz grade
to GDS, and ran the whole sign-off of each level. The commits after 29d2724
change only documents and records (the README, ``doc/``, ``runs/``), and the
clone was brought to commit 22ae078 before its grade run, so that the grade's
record check had the figures of run ``grade_full1`` to compare with. CI and
the grade's ``--release`` run shared the 15 cores with it for its first
hour.

The rebuilt released levels equal release 1.2's, file for file, where the
machine still held release 1.2's clean build:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - file
     - release 1.2
     - this run
   * - ``build/synth/ats_checker.v``
     - 3daabe4bc7490882
     - equal
   * - ``build/flow/6_final.def``
     - 5cfd1d55592b794c
     - equal
   * - ``build/eco/synth/ats_checker.v``
     - b8e617f5bc0f8a30
     - equal
   * - ``build/eco/flow/6_final.def``
     - 7a5d182d06932280
     - equal

(first 16 hex digits of each SHA-256). The GDS files differ, because the
merge writes its date into them. The grade's netlist and final DEF equal
those of the layout that ``grade_full1`` signed off.

Each level's whole run::

    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ats_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record checks of both equal to ``runs/signoff.csv`` (16 and 17
items). The grade's whole run on the same clone (``grade_clean``, started
beside ``make signoff``'s own grade run, with the same configuration) gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 68 minutes (4,063 s). ``make signoff``'s own grade run and its repeat of
the own checks were still running when this record was written.

The own checks ran beside the sign-off runs in the same checkout, in the
order of ``make signoff``, and all passed: released-check and its bad case, routed-check, clock-tree-check
and slvt-check with their bad cases, final-scan-check, xcheck-bad,
mutant-proofs and mutant-proofs-bad, eco-count and its bad case,
eco-test-frozen, eco-test-eco, eco-equivalence, eco-checks, grade-checks,
grade-xcheck-rtl, grade-equivalence, handoff and handoff-check-bad (23
steps, 1,069 s after the hand-off views and mutant proofs had been built
beside the runs). The grade's
``--release`` run (``release13_grade``, on the layout of ``grade_full1``,
which the clean checkout rebuilt to the same DEF) gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI passed its 24 steps on another clean clone of commit 9f77fb1, in
52 minutes while sharing the cores with the release runs (3,100 s)::

    24 passed, 0 failed

What was not done: the ``--release`` runs of the frozen and ECO levels were
not repeated, since their designs, layouts and configurations other than the
split of the shared sign-off file are release 1.2's; the grade's mutant
proofs (``make grade-mutant-proofs``) end undecided and are not part of
``make signoff``.
