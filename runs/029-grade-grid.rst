Register file straps of the 1.0 GHz grade
=========================================

The grade's first layouts kept the released power grid, and at the scaled
macro powers its static drop came out just over the 3% limit on both rails.
Sign-off's power and ir checks on the layout in ``build/grade_grid_rel``
(out folder ``signoff_rel``, ``--only power,ir``)::

    PASS  power        3 of 3 items passed, 1094 s
    FAIL  ir           0 of 2 items passed, 1528 s
            fail drop/VDD: 3.082 % (at most 3), 21.6 mV at u_hold_queue.g_bank[1].u_rf.u_rf (210.12, 16.56)
            fail drop/VSS: 3.0734 % (at most 3), 21.5 mV at u_hold_queue.g_bank[1].u_rf.u_rf (210.12, 15.792)
    figures: power_mw=106.65

This is the 3.1% that the plan expected from 2.80% at 0.9 GHz. An earlier
layout of the grade (``build/grade_grid``, out folder ``signoff_base``) gave
3.09% and 3.10% at the same place.

Cause
-----

The drop map has two parts. The first, and the larger, is local to the hold
queue's register files. All four lead the list on both rails (2.2 to 3.1%),
ahead of the tracker's side RAM (1.7%), the cache macros (1.1%) and every
standard cell (1.4% at most). A register file draws 6.4 mW at 1.0 GHz
(5.5 mW from Liberty at the workload's activity and 0.889 mW from the
limits), and the released grid brings it up from the M4 pins through
0.12 um M5 straps, then the three M6 straps of each net that lie on the
core's rows, and then a single M7 strap of each net over the macro. That
strap meets the M6 straps with three 3 x 2 via arrays, so the whole macro's
current passes 18 cuts of V6 and then runs up to 6 um along 0.288 um M6.

The second part is spread over the bottom of the south band, where cells
between and below the register files drop about 1.4% on VSS. The VSS bumps
lie at y 43 and 93 um, so these rows are up to 35 um from the nearest one,
and only the M8 and M9 mesh carries the current there. This part is why VSS
stays above VDD after the fix.

Fix
---

``flow/pdn_1ghz.tcl`` sources the released grid and adds straps to the
register files' own grids (the tracker's side RAM keeps its grid):

* M7 straps 0.544 um wide every 2.7 um, so two or three straps of each net
  cross every register file, with vias onto the M6 straps below (at the
  kit's 0.34 um cut pitch, as in the released grid) and the M8 straps above,
* a second M5 pair between the released ones, so each net has an M5 strap
  every 0.54 um across the macro.

Both layers run north to south. The M6 rows, which release 1.1 had to keep
free for the nets that cross the hold queue (run record Global route
overflow), are unchanged, and so are M8 and M9.

Before settling on this we solved the drop ourselves on the released frozen
layout with the grade's macro powers and its Liberty power scaled by 1.112,
with the same resistances and bump points as sign-off. That analysis gave
3.10% on the released grid, and it matched sign-off's 2.79% at 0.9 GHz. The
M7 straps alone gave 2.28% on VDD and 2.57% on VSS, and the M5 pair took them
to 2.02% and 2.34%. M7 straps 0.288 um wide, with fewer cuts at each crossing,
left 2.93% on VSS. Core M7 straps at half the pitch saved up to 0.15 points
for a tenth of M7 over the whole die, so they were not kept. M8 and M9
straps 2.0 um wide, the widest that the technology LEF allows, saved about
0.3 points more on both rails, but they would change the released grid
script.

Results
-------

The two layouts in the table were built from the same netlist and placement
settings and differ only in the grid. Sign-off's checks on the new one
(``build/grade_grid_v2``, out folder ``signoff_v2``,
``--only power,ir,grid,placement``)::

    PASS  placement    4 of 4 items passed, 60 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  power        3 of 3 items passed, 1183 s
    PASS  ir           2 of 2 items passed, 1354 s
            drop/VDD: 1.9993 % (at most 3), 14 mV at u_hold_queue.g_bank[1].u_rf.u_rf (210.12, 16.56)
            drop/VSS: 2.32 % (at most 3), 16.2 mV at u_hold_queue.g_bank[0].u_rf.u_rf (185.04, 15.792)

The macros check (out folder ``signoff_v2_macros``) passed too, with every
register file's supply pins on the grid.

=====================================  ==================  ==================
Figure                                 released grid       register file
                                                           straps
=====================================  ==================  ==================
Static drop, VDD                       3.08 %              2.00 %
Static drop, VSS                       3.07 %              2.32 %
Worst place                            register file 1     register file 1
                                       (VDD and VSS)       (VDD), 0 (VSS)
Worst standard cell, VSS               1.43 %              1.39 %
Power (mW)                             106.65              106.20
First global route overflow            15                  15
  of it on M2 / M4 / M6                6 / 9 / 0           3 / 12 / 0
Router violations                      0                   0
=====================================  ==================  ==================

The earlier layout gave the same picture: 3.09% and 3.10% with the released
grid, 2.01% and 2.33% with the new straps (``build/grade_grid_v1``, out
folder ``signoff_v1``, where placement, grid, power, ir and drc passed).

The global route overflow does not come from the grid. On each layout's
clock tree database with only the grid swapped, the first global route gave
15 tracks with the released grid and 13 with the new one on the layout of
the table, and 20 and 6 on the earlier layout. The layout of the table
overflows at x 67 to 153 um in the south band with either grid, away from
the register files and not on M6. The earlier layout, placed before the
grade's own placement settings, overflowed over the register files with
either grid. Both are left to the placement work.

What was not checked
--------------------

Sign-off's drc and routing checks passed on the new layout (out folder
``signoff_v2_drc``, ``--only drc,routing``), with no short, open or router
violation, and drc passed on the earlier layout too. None of the 76 windows
that drc drew on either layout lay over the register files, though. We ran
the flow's KLayout deck on M4 to M9 of the whole die of both layouts in the
table, and it found no marker outside the rules that stock blocks break.
Timing, clocks, electrical, antenna and lvs were not run on the new grid.
The drop rests on the SRAMs' typical-only views and the limits' macro
powers, so it is an estimate.
