Functional mends: sweep wait, AtomicOps and DMWrs, poison flag and abstract
===========================================================================

Three functional defects were shown at the ports, and one in the hand-off
views. This record gives the cases that show them, the mends, the layouts of
all four levels that followed and their sign-off.

Defects and cases
-----------------

Each case was added to the bench and run by the sign-off bench check on the
RTL before the mend (``signoff run ... --only design,bench``) and after it.

============================== ============================ ==========================================
Case (run)                     Before the mend               After the mend
============================== ============================ ==========================================
case_retire_under_full_rate    3 errors: no ``mmu_done``     each ``mmu_done`` 18 to 39 cycles after
(review)                       2,001 cycles after the        its completion, worst hit latency 6
                               completion, for all three
case_atomic_and_dmwr (rules)   65 errors: a FetchAdd on a    passes on the frozen level, the ECO level
                               read-only line left with      and the grade
                               UR 0, no lookup, no fill
case_poisoned_overlap_window   44 errors in four rounds:     passes on the ECO level and the grade
(ECO level's poison)           writes granted
============================== ============================ ==========================================

Lines from the logs before the mend::

    ERROR 24023: case_retire_under_full_rate: no mmu_done 2001 cycles after the completion of descriptor done ID 37 rid 0900 pages 001200120+1 ITag 0
    ERROR 30826: case_atomic_and_dmwr, FetchAdd on a line granting read only, miss: translated AtomicOp 3DW handle f37 oid 2900 key 2900/-/000001a0 page 0 taken 30808 left with UR 0, expected 1
    ERROR 17879: passed with no allowed line granting it (4 lines): translated write 4DW handle 066 oid 2900 key 2900/-/002a00ff page 16 taken 17837

All twelve runs took 11.4 s of simulation on the frozen level, 12.7 s on the
ECO level and 10.8 s on the grade after the cases were added (12.4, 9.0 and
8.6 s before), in one sign-off bench run each on a shared machine.

One granted write in the ECO level's failing run was not taken in the two
cycles before a poisoned response: replays had delayed it into the cycles in
which the response was handled. The exposure is any write that reaches S3
then and is held for order, which the mend covers, since it loads the flag
from ``line_poison`` whatever the write's age.

Mends
-----

* Sweep wait (``ats_lookup``): a sweep or full-clear step that has waited 31
  cycles takes the slot ahead of installs, replays and ingress that is not
  urgent. The wait holds while an install keeps the request down.
* Classifier (``ats_ingress``, ``ats_lookup``, ``ats_fill``): Types 01100 to
  01110 and 11011 with data and AT 10 are translated requests with data; an
  AtomicOp (Type 011xx among them) needs both permission bits, in S2 and in
  the verdict from the fill buffer. The decode of Type 011xx also covers the
  reserved 01111, which the classifier never takes as translated.
* Poison flag (ECO patch and grade patch, ``ats_hold_queue``): loaded from
  ``line_poison`` at allocation, set by a requeue with it.
* Abstract (``flow/abstract_keepout.tcl``): the keep-out is cut out of the
  M1 to M5 obstructions, out to the die's north and east edges.

The requeue mutant's proofs at the ECO level and in the grade then needed
two changes, because the mutant now also sets the poison flag of the entry
that a leaving replay frees: the proof views mask the head's poison flag
while its entry is free, and the entry invariants include the flag. Without
the latter the ECO level's proof ended undecided after 1,095 s; with both,
``make eco-mutant-proofs`` and ``make grade-mutant-proofs`` end in exit 0.

Layouts
-------

Every level was laid out at 6 threads from commit d0712ed's inputs. The
flow's own figures at SS:

============ =============== ================================ ==========
Level        setup, routed   global route overflow            router DRC
============ =============== ================================ ==========
frozen       +37.2 ps        6 tracks on 6 M6 gcell edges,    0
                             all with free tracks
ECO          +26.4 ps        49 tracks on 49 edges after      0
             (estimate)      the first incremental route,
                             none reported after the repair
grade        +40.0 ps        0                                0
compact      +76.6 ps        0                                0
============ =============== ================================ ==========

The frozen overflow lies at x 209.8 to 212.0, y 14.8 to 17.1, just south of
the hold queue's register files; release 1.2's layout had none. It was left
to the detailed router, which routed it clean. No attempt was made to
remove it.

ECO stage
~~~~~~~~~

The first ECO on the new frozen layout touched 1.58% of the frozen
instances and met setup and hold, but sign-off's electrical check failed on
the slew of scan enable pins: the log register's 68 flops cluster around a
few chained neighbours, and each took its neighbour's SE net, behind a
frozen driver.

=============================== ============================ =================
ECO stage                       slew at sign-off (SS)        instances touched
=============================== ============================ =================
first run                       19 pins over, worst 374.6 ps 1.58%
repair with the 15% slew margin 25 pins over, worst 371.3 ps 1.53%
a buffer for each SE net with   pass                         1.57%
more than four new SE pins
=============================== ============================ =================

The limit is 320 ps. The margin did not help: the repair keeps the frozen
drivers as they are and did not buffer those nets. The buffered stage adds six BUFx4 cells.

Whole sign-off runs
-------------------

Each level was run whole with ``--record`` in the working tree, one at a
time, with CI on a clean clone of commit b99c0cf beside the first
two.

============= ============= ======== ======== ======= ===== ============ ===============
Run           Level         setup SS hold FF  shift   drop  mutants      result
============= ============= ======== ======== ======= ===== ============ ===============
full6         frozen        +35.6 ps +12.1 ps 8.45 ns 2.79% 27/30, 18/20 PASS, 28 checks
eco_full5     ECO           +28.1 ps +5.1 ps  8.44 ns 2.80% 27/30, 18/20 PASS, 29 checks
grade_full4   1.0 GHz grade +51.7 ps +11.0 ps 8.40 ns 2.63% 28/30, 18/20 PASS, 29 checks
compact_full2 compact       +84.3 ps +11.5 ps 8.57 ns 2.27% 28/30, 18/20 PASS, 29 checks
============= ============= ======== ======== ======= ===== ============ ===============

The runs took 38, 34, 49 and 50 minutes at 10 cores. The ECO touches 1.57%
of the frozen instances (``eco_touched_pct``), and every run's figures were
written to ``runs/signoff.csv``.

Own checks
----------

All pass on the four levels except the clock check of the frozen and ECO
levels:

=============== ========================== ======================== ============
Level           skew with the SRAM pins    skew among registers     insertion
=============== ========================== ======================== ============
frozen          40.4 ps (fail, aim 40)     34.9 ps                  340.7 ps
ECO             43.8 ps (fail)             41.4 ps                  344.3 ps
grade           27.3 ps                    24.9 ps                  273.8 ps
compact         29.9 ps                    25.6 ps                  277.3 ps
=============== ========================== ======================== ============

Release 1.2's frozen layout read 32.8 ps with the SRAM pins. The misses stand
in ``signoff/pending``. Since the ECO level's check stopped at the clock
check, its SLVT share, scan shift and four-state reset checks were run alone
and pass. The hand-off views of all four levels pass the hand-off check with
the keep-out open on M1 to M5, and ``handoff-check-bad`` fails on the
abstract that covers it. CI passed its 32 steps on a clean clone of commit
b99c0cf in 69 minutes.

Not run
-------

The eleven hand mutations of the ECO logic were not run again on the
mended patch. The new mutant survivors (30 of the frozen draw, the install
read's sweep term; 3 of the ECO draw, the poison flag's wake term of entry
30) got no test and no proof. No release run (``--release``, or ``make
signoff`` from a clean checkout) was made.
