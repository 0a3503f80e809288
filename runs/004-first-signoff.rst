First whole sign-off
====================

The first whole run (out folder ``full``) read the layout after the changes
of 003. Of 34 checks, 25 passed and five had nothing to judge. It failed on
static drop, on slew and on the missing record, and the mutants stayed open
on the pending list::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 11.096 % (at most 3), 77.7 mV at u_hold_queue.g_bank[3].u_rf.u_rf (210.12, 33.36)
            fail drop/VSS: 11.545 % (at most 3), 80.8 mV at u_hold_queue.g_bank[1].u_rf.u_rf (210.12, 15.792)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_inv_tracker.u_overlap.g_entry[2].u_gate.u_icg/SE 0.3231 ns (at most 0.32)
    OPEN  mutants      1 of 2 items passed
    ERROR record       runs/signoff.csv has no row for ats_checker

The drop sits on the register files. Sign-off adds the Liberty's internal
power of their two clock pins (about 4.8 mW at 0.9 GHz) to the 0.8 mW of the
specification, so each draws about 5.6 mW from 6 x 17 um. Its grid reached
the core's M7 through a single M6 strap and one via, which carried 8.3 mA.
The fix is in 005.

The slew misses are on the clock gates' test enable, a constant net under
case analysis in both modes, which no repair in the flow looks at. The
flow's estimate read it at 294 ps, sign-off at 323 ps. The fix is in 005
and 006.

==========================  ==========
Figure (this run)           value
==========================  ==========
Setup WNS, SS (ns)          +0.0590
Hold WNS, FF (ns)           +0.0048
Router and DRC markers      0 and 0
Static drop                 11.5 %
Power (mW)                  94.0
Placed cells                48,076
Cell area (um2)             7,265
Utilisation                 55.1 %
==========================  ==========

Placement, routing, grid, LVS, equivalence, the RTL check, gate simulation
and crossings passed on this layout. The SRAM views are typical only, so
every path and power figure that touches a macro is an estimate.
