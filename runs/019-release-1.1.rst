Release 1.1: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=14`` ran on a clean clone of commit 9a5e638,
with an empty home folder and a read-only copy of the locked limits beside
it. It rebuilt the frozen layout (6 threads) and the ECO on it (3 threads)
to GDS, ran the whole sign-off of each level, then every own check of both
levels, and took 56 minutes. Both layouts came out equal to the
ones of runs full4 and eco_full2 (the same DEFs apart from their headers),
and each level's record check compared every recorded figure and passed
(16 items on the frozen level, 17 on the ECO level)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ats_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================  =====================================================
Own check                  Result
=========================  =====================================================
routed-check               pass, frozen: ECO room 22.7%; ECO: ECO room 24.0%
routed-check-bad           fails on the bad layout, as it should
clock-tree-check           pass, frozen 32.8 ps (29.7 ps among registers);
                           ECO 37.3 ps (33.6 ps)
clock-tree-check-bad       fails on the bad layout, as it should
slvt-check                 pass, 0% on both levels
slvt-check-bad             fails on the bad layout, as it should
final-scan-check           pass: shift through all eight chains, four-state
                           reset run; the same on the ECO netlist
xcheck-bad                 fails on the broken RTL, as it should
mutant-proofs              pass (survivors 30 and 22 proved equal)
mutant-proofs-bad          the non-equivalent mutation is found, as it should
eco-count                  pass: 736 of 49,140 frozen instances touched (1.50%)
eco-count-bad              fails on the bad ECO, as it should
eco-test-frozen            the poisoned-fill test fails on the frozen netlist
                           at the waiters of the first poisoned fill
eco-test-eco               the poisoned-fill test passes on the ECO netlist
eco-equivalence            the ECO netlist is proved equal to the patched RTL
eco-checks                 pass (routed, clock, SLVT, scan and reset checks
                           on the ECO level)
handoff                    views of both levels built and checked
handoff-check-bad          fails on the bad views, as it should
=========================  =====================================================

CI (``bash .ci/run`` on another clean clone of 9a5e638, with an empty home
folder) passed its 16 steps in 12 minutes.

``signoff run --release`` on the ECO level, in the working tree of the
release (out folder ``release_eco11``, the same layout), gives::

    SIGNOFF PASS ats_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen level's ``--release`` run was not made again: its design,
layout and configuration are those of release 1.0, whose ``--release`` run
gave SIGNOFF PASS (run record Release 1.0: both levels from a clean
checkout). Only the ECO level's configuration and the pending list, whose
two rows were the ECO's, changed since.
