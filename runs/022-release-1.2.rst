Release 1.2: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=14`` ran on a clean clone of commit 96f3df5
(tag ``v1.2``), with an empty home folder and a read-only copy of the
locked limits beside it, on a newly set up machine with the same tool
versions as ``tools/README.rst`` lists. It rebuilt the frozen layout
(6 threads) and the ECO on it (3 threads) to GDS, ran the whole sign-off of
each level, then every own check of both levels, and took 101 minutes
(6,088 s). CI ran beside it for its first 31 minutes, and the ECO level's
``--release`` run beside its last 25, on the same 15 cores. The layout
stages themselves took 5 minutes for the frozen level (floorplan 17 s,
placement 65 s, clock tree 64 s, routing 107 s, finishing 32 s) and
6 minutes for the ECO stage (place and route 323 s, finishing 31 s).

The layouts of runs ``full5`` and ``eco_full4`` did not survive the change
of machine, so the DEFs were not compared file to file. Each level's record
check compared every recorded figure with ``runs/signoff.csv`` and passed
(16 items on the frozen level, 17 on the ECO level), and the figures below
are those of ``full5`` and ``eco_full4`` to the last digit::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ats_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (report.json)
     - Frozen (``full``)
     - ECO (``eco_full``)
   * - setup WNS, func, SS / TT / FF
     - +30.6 / +160.3 / +229.4 ps
     - +5.3 / +150.5 / +222.3 ps
   * - hold WNS, FF / TT / SS
     - +12.0 / +24.2 / +33.7 ps
     - +5.1 / +14.9 / +25.5 ps
   * - setup WNS, shift, SS
     - +8.29 ns
     - +8.29 ns
   * - placed cells
     - 49,123
     - 49,859
   * - mutants (all, control)
     - 90.0%, 90.0%
     - 93.3%, 90.0%
   * - branches covered
     - 99.74%
     - 99.75%
   * - static drop
     - 2.80%
     - 2.80%
   * - ECO instances touched
     -
     - 1.51%

=========================  =====================================================
Own check                  Result
=========================  =====================================================
routed-check               pass, frozen: ECO room 22.7%; ECO: ECO room 24.0%
routed-check-bad           fails on the bad layout, as it should
clock-tree-check           pass, frozen 32.8 ps (29.7 ps among registers,
                           insertion 343.7 ps); ECO 36.3 ps (32.5 ps,
                           insertion 346.5 ps)
clock-tree-check-bad       fails on the bad layout, as it should
slvt-check                 pass, 0% on both levels
slvt-check-bad             fails on the bad layout, as it should
final-scan-check           pass: shift through all eight chains, four-state
                           reset run; the same on the ECO netlist
xcheck-bad                 fails on the broken RTL, as it should
mutant-proofs              pass (the replay-flag view and the requeue mutant
                           98, and the overlap survivors 30 and 22, proved)
mutant-proofs-bad          the non-equivalent mutations are found, as they
                           should be
eco-count                  pass: 740 of 49,140 frozen instances touched (1.51%)
eco-count-bad              fails on the bad ECO, as it should
eco-test-frozen            the poisoned-fill test fails on the frozen netlist
eco-test-eco               the poisoned-fill test passes on the ECO netlist
eco-equivalence            the ECO netlist is proved equal to the patched RTL
eco-checks                 pass (routed, clock, SLVT, scan and reset checks
                           on the ECO level)
handoff                    views of both levels built and checked
handoff-check-bad          fails on the bad views, as it should
=========================  =====================================================

CI (``bash .ci/run`` with ``CI=true`` on another clean clone of 96f3df5,
with an empty home folder and a read-only copy of the locked limits beside
it) passed its 16 steps in 31 minutes (1,858 s), sharing the cores with
the sign-off run above. On a clean clone of commit 2f79018, which adds this
record and the hand-off check's corner order, it passed its 16 steps again
in 30 minutes (1,819 s) with the machine to itself; most of that time is in
the sign-off command's function checks of both levels (about 20 minutes)
and the mutant proofs, not in the
layout.

Release runs
------------

``signoff run --release -j 8`` on the ECO level, in a working tree of
96f3df5 on the layouts above (out folder ``release12_eco``), took 55 minutes
(3,306 s) and gives::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ats_checker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen level's ``--release`` run ``release12_frozen`` had been made on
the previous machine, on the same design, layout and configuration, and
gave SIGNOFF PASS with 29 checks passed (run record Scan enable timed in
the shift mode). It was made again on this machine's rebuilt layout
(``signoff run --release -j 14``, out folder ``release12b_frozen``, 28
minutes), in the working tree of commit 5697235, which differs from 96f3df5
only in the hand-off check, its bad case and the integration notes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views after the release
--------------------------------

A later commit adds to the hand-off check that each Liberty view's
shortest and longest clock-to-output fall from SS to TT to FF in each
mode, so that a view written with another corner's delays fails. The views
of this clean checkout pass it (frozen 428 to 678 ps at SS, 299 to 513 ps at
TT, 224 to 421 ps at FF; ECO 430 to 698, 300 to 530 and 225 to 436 ps), and
the bad case, whose shift view at TT carries the SS delays, fails it. The
views themselves were already written one corner to a session, with the
constraints' ``set_driving_cell`` lines left out.
