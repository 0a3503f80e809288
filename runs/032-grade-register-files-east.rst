Register files in the east strip, and an LVT clock tree
=======================================================

The grade of release 1.3 routed cleanly at its first global route, but the
incremental routes after the repairs at global route left 2 gcell edges
2 tracks over the adjusted capacity, and its clock insertion was 339.4 ps
against the plan's aim of 320 ps. This record closes both.

Cause of the overflow
---------------------

Both edges lay on M6 over the west column of the hold queue's register
files, at x 187.0 to 187.5 um, where M6 is the only horizontal layer. The
global route's congestion report gives each of them a capacity of 8 tracks
and a usage of 9.

The two columns stood in the south band at x 182 to 213 um and y 8 to
41.6 um. The east pins of the fill, descriptor and egress ports span y 0.8
to 53.1 um, so their nets, and those between the lookup and the hold
queue's logic in the east strip, all crossed the files. In the release 1.3
layout 394 nets had an M6 wire across the middle of the west column, about
84% of its tracks after the reserve. The repairs' 1,432 hold buffers and
983 resized cells moved a few of those wires and tipped two edges over.

Attempts
--------

Each attempt was judged at global route, which takes under half a minute
on this design.

* Route the repaired design again in whole, in a hook after the stage's
  repairs, with the stage's own settings. The full route ended the same,
  2 tracks over on 2 edges, at x 187 um (trial ``grade_t_rr``).
* The same with 100 congestion iterations in place of 30. The router ended
  at its 24th iteration in both, reporting that every edge left over has
  free tracks, and the result was the same (trial ``grade_t_rr2``).
* Move the register files out of the band that the east pins' nets cross.
  ``flow/macros_1ghz.tcl`` places the released bank and tracker and then
  puts the two facing columns of register files between way pair 3 and the
  east core edge, at y 60 to 93.6 um, above the highest east pin below the
  keep-out, with the 19 um channel between them. The passages, the
  channel's density cap and the allocation box follow the files, and the
  released passages at their old place are taken off. Trial
  ``grade_t_east``: first route 0, and after the repairs 0. The
  incremental route after the timing repair started with 49 tracks over
  and cleared them, and the last incremental route of the stage reports no
  overflow, where the release 1.3 stage reported 2 tracks over on 2 edges
  at the same step. An excerpt of the release 1.3 stage log is kept in
  ``tools/logs/`` as the bad case of the check below.

The first two attempts changed nothing and were not kept. The third was
kept, and ``make grade-route-overflow`` (``tools/route_overflow.py``) now
reads the stage's log among the grade's own checks and fails on any overflow
that the last global route leaves. Its bad case is an excerpt of the release
1.3 stage log.

The hold queue's logic now lies south-west of its files. The middle 80% of
its 4,981 cells lie at x 212 to 244 um, and by y at 18 to 46 um. The
allocation pointer and free count sit
in the channel at the foot of the files' pins. The way pair channels hold
what they held before (our routed check counts 395 cells of pair 3 in its
own channel and 173 in pair 2's).

Clock tree of LVT buffers
-------------------------

With the files moved, insertion rose to 349.8 ps (our clock script, trial
``grade_t_east``), because the tree reaches the files in the east strip.
The tree builder took the released RVT buffers. LVT buffers of the same
sizes (``CTS_BUF_LIST`` of ``flow/config_1ghz.mk``; ``tools/tools.mk`` now
passes a level's own list to the builder) gave, on the same placement (trial
``grade_t_lvt``, then ``build/grade`` with the same final DEF):

=====================================  ==================  ==================
Figure (SS)                            RVT tree            LVT tree
                                       (``grade_t_east``)  (``grade_t_lvt``)
=====================================  ==================  ==================
Insertion, our script                  349.8 ps            280.5 ps
Insertion range                        333.9 to 361.2 ps   268.6 to 302.3 ps
Skew with the SRAM pins                27.4 ps             33.7 ps
Skew among registers                   20.8 ps             30.1 ps
Setup WNS, sign-off ``func``           +23.6 ps            +42.4 ps
Hold WNS at FF, sign-off               +10.5 ps            +11.6 ps
Global route overflow, last route      0                   0
=====================================  ==================  ==================

Sign-off's figures in the table come from ``--only`` runs of slack,
electrical, clocks, ir, placement and macros (out folder ``t_east``) and of
slack, electrical, clocks and power (``t_lvt``). The skew stays under the
40 ps aim.

Whole run
---------

The layout in ``build/grade`` (commit 1bfc237, the same final DEF as trial
``grade_t_lvt``) went through the whole sign-off run ``grade_full3`` with
``--record``::

    SIGNOFF PASS ats_checker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7465.8 wire_length_um=6.0231e+05 power_mw=105.91 period_ns=1
             setup_slack_ns=0.042432 hold_slack_ns=0.011569 ...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``grade_full3``
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +42.4 ps
     - +134.9 ps
     - +183.8 ps
   * - hold WNS, ``func`` and ``shift``
     - +27.2 ps
     - +17.3 ps
     - +11.6 ps
   * - setup WNS, ``shift``
     - +8.68 ns
     - +8.86 ns
     - +8.97 ns

The worst setup end at SS is ``rst_n`` to ``u_lookup.s1_line_write[0]``, the
worst hold at FF a scan input of an MSHR key register. The static drop is
2.64% on VDD (18.5 mV at register file 1, x 263.1 um) and 1.88% on VSS
(13.1 mV at register file 2), at 105.9 mW, 92.5 mW of it in the macros, an
estimate. Sign-off's skew is 31.6 ps and its mean clock latency 281 ps.
Mutants: 28 of 30 and 19 of 20. The sign-off command set mutant 91 (the S1
tag read held at 1) aside by its rule, without proof, and drew another, so
17, 21 and 102 remain as survivors. 21 and 102 are proved equal to the RTL
by ``make grade-mutant-proofs``, which now passes (every proof ends in exit
0). Coverage: 100% of lines and 99.7% of branches.

Our own checks on the same layout all pass (``make grade-checks``,
``grade-equivalence``, ``handoff-grade``):

* floorplan and ECO room: 55.6% utilization, ECO room 21.8%, eight chains of
  1,278 or 1,279 flops, nothing in the keep-out;
* clock: insertion 280.5 ps (268.6 to 302.3), skew 33.7 ps with the SRAM
  pins and 30.1 ps among registers;
* SLVT: 0% (43,275 RVT and 5,140 LVT of 48,415);
* scan shift through all eight chains, and the four-state reset on the
  routed netlist;
* global route overflow left for detailed routing: none;
* equivalence of the placed netlist with the grade's RTL;
* the hand-off views at 1,000 ps (``reg_ack`` 474, 337 and 260 ps after the
  clock at SS, TT and FF, against 506, 350 and 263 ps in release 1.3).

=====================================  ==================  ==================
Figure                                 release 1.3         this layout
                                       (``grade_full1``)   (``grade_full3``)
=====================================  ==================  ==================
Setup WNS, SS                          +21.7 ps            +42.4 ps
Hold WNS, FF                           +11.9 ps            +11.6 ps
Overflow left for detailed routing     2 tracks            0
Insertion, our script                  339.4 ps            280.5 ps
Skew, our script                       29.1 ps             33.7 ps
Static drop, VDD and VSS               2.00 %, 2.31 %      2.64 %, 1.88 %
Power                                  106.0 mW            105.9 mW
Placed cells                           49,377              48,415
Wire                                   592,772 um          602,309 um
=====================================  ==================  ==================

Clean clone
-----------

On a clean clone of e1fc246 (commit of this record), ``make grade-layout``
rebuilt the grade's final DEF equal to the one of ``grade_full3``, and
``make layout`` rebuilt the frozen final DEF equal to main's. ``signoff run
--release`` on the grade then gave::

    SIGNOFF PASS ats_checker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check equal on 16 items (run ``release_grade``, 43 minutes).
A first ``--release`` run on the same clone, made before the frozen layout
was built, stopped its frozen check with ``frozen.start: there is no file
build/flow/6_final.def``, since the grade's pins are held to the frozen
final DEF, and passed its other 29 checks. CI (``.ci/run``, empty HOME,
read-only shared folder beside it) passed 26 of 26 steps on another clean
clone of e1fc246 in 45 minutes, alongside the release run.

What was not checked
--------------------

The static drop on VDD rose from 2.00% to 2.64% with the files moved (trial
``t_east``): the east column now lies about 29 um from the nearest column
of VDD bumps, at x 234 um, while the VSS bumps at x 259 um sit right beside
it, so VSS fell from 2.31% to 1.88%. The grid over the files was not
changed for their new place. The macro placement was tried at one place
only. The RVT and LVT trees were compared on one placement and one seed.
