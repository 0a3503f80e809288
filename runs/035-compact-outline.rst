Compact derivative: outline A against outline B
================================================

The derivative's plan gives two outlines that meet the 31,300 um2 die limit.
A keeps the frozen width and drops the core to 416 rows, so the bank, the
west strip and the grade's east strip keep their released places and the
band under the bank shrinks to 27.84 um. B is a 2:1 die with 18 um channels
and no west strip, which keeps a 34.32 um band but leaves only 8 VSS bumps
over the die. Both were taken to GDS from the same netlist (synthesis at
1,111 ps, 37,352 cells; 37,677 cells and 6,433.3 um2 after scan
replacement) with the same scripts, outline B by ``COMPACT_OUTLINE=B`` in
``build/compact_b``. The drop is sign-off's own power and ir checks on each
routed layout (``--only power,ir``, out folders ``compact_drop_a`` and
``compact_drop_b``), with the bump file generated from that layout.

Results
-------

============================== ===================== =====================
Figure                         A (run compact_a1)    B (run compact_b1)
============================== ===================== =====================
die                            268.272 x 116.64 um   246.24 x 123.12 um
die area                       31,291 um2 (-14.3%)   30,317 um2 (-17.0%)
starting utilization           61.2%                 63.1%
bumps over the die, VDD, VSS   15, 12                15, 8
setup WNS placed, SS, ideal    -33.2 ps              +44.3 ps
setup WNS routed (flow, SS)    +99.6 ps              +61.1 ps
global route overflow          2 first, 3 repaired   0 and 0
router DRC                     0                     0
global route wire              750,282 um            715,984 um
clock insertion, skew          308.6 ps, 29.3 ps     279.2 ps, 32.5 ps
static drop VDD (estimate)     3.057%                2.64%
static drop VSS (estimate)     2.30%                 3.848%
power (estimate)               95.8 mW               95.5 mW
============================== ===================== =====================

Sign-off's ir check on each::

    A  fail drop/VDD: 3.057 % (at most 3), 21.4 mV at u_hold_queue.g_bank[1].u_rf.u_rf (263.072, 69.408)
    B  fail drop/VSS: 3.8483 % (at most 3), 26.9 mV at u_hold_queue.g_bank[1].u_rf.u_rf (241.04, 75.12)

Reading
-------

In both outlines the drop is all at the hold queue's register files, which
draw about 5.6 mW each from a 6 x 17 um macro. Elsewhere A stays under 1.7%
on both rails. In A the west column of files stands under a VDD bump column
(x 234.1 um) and the east column under a VSS column (x 259.1 um), so each
file is fed one rail from straight above and the other from 21 to 29 um
away along M8. The east column's VDD, 29 um from its bumps, is the worst.
In B the nearest VSS column is at x 198.1 um, 41 to 46 um from the files,
since the 2:1 die keeps only four VSS columns, and its VSS drop is 0.85
points over the limit. No grid change within M8 and M9 makes up for that
distance, and the files cannot move west into the bank.

A's overflow lies on M2 and M4 in the band, at x 45.6, 132.2 and
191.5 um, one track over on a few gcell edges, all with free tracks. B's
taller band routes cleanly. A's setup margin is the larger one after
routing.

Decision
--------

Outline A is fixed. Its VDD drop is 0.06 points over and is a question of
the grid between one bump column and the next, while B's VSS drop follows
from the bumps that its outline loses. A also keeps the released bank and
strips, the frozen width and the south pins at their frozen places. A's
overflow is taken up at placement and in the grid (run record Compact
derivative: band routing and grid).

Not run: B was not taken further than this first layout, and neither
outline had a whole sign-off run.
