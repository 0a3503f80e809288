Release 1.0: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=14`` ran on a clean clone of commit c127d50,
with an empty home folder and a read-only copy of the locked limits beside
it. It rebuilt the frozen layout (6 threads) and the ECO on it (3 threads)
to GDS, ran the whole sign-off of each level, then every own check of both
levels, and took 58 minutes. Both layouts came out equal to the ones of runs
full4 and eco_full1 (the same DEFs apart from their headers), and every
figure matched the record::

    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN ats_checker_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

=========================  =====================================================
Own check                  Result
=========================  =====================================================
routed-check               pass, frozen: ECO room 22.7%, chains 1,212 and 1,211;
                           ECO: ECO room 24.6%, chains 1,225 and 1,224
routed-check-bad           fails on the bad layout, as it should
clock-tree-check           pass, frozen 32.8 ps (29.7 ps among registers);
                           ECO 36.8 ps (32.8 ps)
clock-tree-check-bad       fails on the bad layout, as it should
slvt-check                 pass, 0% on both levels
slvt-check-bad             fails on the bad layout, as it should
final-scan-check           pass: shift through all eight chains, four-state
                           reset run; the same on the ECO netlist
xcheck-bad                 fails on the broken RTL, as it should
mutant-proofs              pass (survivors 30 and 22 proved equal)
mutant-proofs-bad          the non-equivalent mutation is found, as it should
eco-count                  FAIL: 1,645 of 49,140 frozen instances touched
                           (3.35%) against 2%, pending
eco-count-bad              fails on the bad ECO, as it should
eco-test-frozen            the poisoned-fill test fails on the frozen netlist
                           at the waiters of the first poisoned fill
eco-test-eco               the poisoned-fill test passes on the ECO netlist
eco-equivalence            the ECO netlist is proved equal to the patched RTL
eco-checks                 pass (routed, clock, SLVT, scan and reset checks
                           on the ECO level)
handoff                    views of both levels built and checked
handoff-check-bad          the bad views fail, as they should
=========================  =====================================================

``make signoff`` therefore ends with exit 2, on the count check alone.

The release bars were run on each level in the main checkout, on the same
layouts. On the frozen level ``signoff run signoff/ats_checker.toml
--release`` (run release_frozen) gave::

    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the ECO level ``signoff run signoff/ats_checker_eco.toml --release`` (run
release_eco) fails, as the release bars allow no open item::

    FAIL  goals        4 of 5 items passed, 0 s
            fail eco_touched_pct: 3.3487 (at most 2) [open: ...]
    SIGNOFF FAIL ats_checker_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone, with an empty home and the read-only
locked limits) passed 16 of 16 steps in 14 minutes on commit 6bc20c6, whose
code equals the release's.
