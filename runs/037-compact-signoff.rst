Compact derivative: whole sign-off and grid
===========================================

The compact derivative's layout of record is outline A with the band's
routing fix (run record Compact derivative: band routing and grid), built at
6 threads from commit 09430d6 in ``build/compact``. This record gives its
grid and drop before and after the mesh was widened, the clock buffer trial,
its own checks and its whole sign-off runs.

Grid and drop
-------------

The released M8 and M9 mesh of 1.6 um straps left the east column of register
files 26 to 29 um from the nearest VDD column with its current on M8. The
derivative's grid (``flow/pdn_compact.tcl``) widens the mesh to 2.0 um straps
at the same 6.25 um pitch, 1.125 um apart, and keeps the grade's straps over
the register files. Each drop below is from a sign-off run of the power and
ir checks only (``--only power,ir``), with the bump feed points generated
from the same layout, at the released macro powers; both rest on the SRAMs'
typical-only views and are estimates.

============================== ========= ========= =========
Run                            VDD       VSS       power
============================== ========= ========= =========
compact_a1, released mesh      3.057%    2.30%     95.8 mW
compact_drop_a4, wider mesh    2.27%     1.88%     95.783 mW
============================== ========= ========= =========

Run compact_a1 is outline A's first layout, and run compact_drop_a4 the layout
of record. The worst VDD point of compact_drop_a4 is at (263.072, 86.208) um,
over the east register files, where compact_a1's was too. The two layouts
differ also in their placement (the routability target and the M5 straps),
so the change in drop is not the mesh's alone. A run compact_a3 was started
between them, but its bump file was rewritten while it ran, and its figures
are not used.

Clock buffers
-------------

The tree of the layout of record is built of the grade's LVT buffers (BUFx12
and BUFx8). A trial with the released RVT buffers on the same placement
(``build/compact_rvt``, routed) was read with our clock check:

=========================== =============== ===============
Figure                      LVT (of record) RVT (trial)
=========================== =============== ===============
insertion at SS             296.0 ps        382.2 ps
skew, with the SRAM pins    31.1 ps         28.4 ps
setup WNS, routed (flow)    +74.4 ps        +68.7 ps
=========================== =============== ===============

The RVT tree misses the 320 ps aim, so the LVT buffers stay. The two were
compared on this one placement only.

Layout of record
----------------

The flow's reports at SS give a setup WNS of +74.4 ps routed, no hold
violations, 0 tracks of global route overflow at the first route and after
every repair, 748,757 um of global route wire and router DRC 0. The layout
has 49,152 cells: 47,114 RVT, 2,038 LVT and no SLVT.

Our own checks ran on it and passed: the routed floorplan check (65.3%
utilization against the 61.2% start, its ECO room at 22.1% with 1,443.1 um2
of free rows), the clock check (296.0 ps insertion, 31.1 ps skew, 29.0 ps
among registers), the SLVT share (0%), scan shift through all 8 chains of
1,278 to 1,279 flops with 0 mismatches, the four-state reset run, the route
overflow check, the equivalence of the placed netlist (EQUIVALENT) and the
hand-off views with their check. The bad case of the floorplan check, a short
ECO room, fails as it should.

Whole sign-off
--------------

Run compact_full1 was the whole sign-off with ``--record`` on the layout of
record (``-j 8``). It wrote its figures into ``runs/signoff.csv``. Its log
showed these checks passing before the machine it ran on was replaced and
its report was lost: lock, placement, size, grid, structure, design,
parasitics, electrical, corners, slack (36 of 36), crossings, frozen (2 of
2) and lvs. Its verdict is not known.

Run compact_clean repeats the whole sign-off, without ``--record``, on a
clean clone of commit 7dbff07 with an empty home folder, after ``make
layout`` and ``make compact-layout compact-bumps`` had rebuilt the frozen
layout (125 s) and the derivative's (138 s) at 6 threads. The rebuilt frozen
netlist and final DEF equal release 1.2's (SHA-256 3daabe4bc7490882 and
5cfd1d55592b794c, first 16 hex digits), and the generated bump file equals
the committed one. The derivative's final DEF is 7f14acdbee46ef68; the DEF
of run compact_full1 was lost with its machine, so the two were not compared.
Its result:

::

    PASS  bench        15 of 15 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1480 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ats_checker_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

in about 25 minutes, beside CI. Its figures equal those that compact_full1
recorded (16 of 16 within the record's 2%; die 31,291 um2, setup slack
+80.5 ps at SS, +205.4 at TT and +271.4 at FF, hold +11.6 ps at FF, shift
setup +8.49 ns at SS, 37,335 synthesized and 49,152 placed cells, 65.3%
utilization, 636,967 um of wire, 95.8 mW, drop 2.27% (15.9 mV) on the worse
rail, lines 100% and branches 99.7%, mutants 93.3% and 95.0% of the control
set, clock skew 29.6 ps).

CI passed its 32 steps on another clean clone of commit 7dbff07, the
derivative's lock, design, bench, placement, equivalence, early sign-off and
floorplan check with its bad case among them.

Not run: our own checks were not repeated on the clean clone's layout; the
``--release`` run of the derivative and ``make signoff`` over the four levels
were not made.
