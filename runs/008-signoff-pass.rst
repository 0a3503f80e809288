Whole sign-off passes
=====================

The whole run on the layout of 007 (out folder ``full2``, with ``--record``)
gave the verdict ``SIGNOFF PASS ats_checker: 28 passed``, with frozen,
antenna, rebuilt, levels, faults and record not applicable. The record
check wrote ``runs/signoff.csv``. The mutants, which the bench's new cases
now catch, passed too::

    PASS  ir           2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1284 s
            note: 97039 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       10 of 10 items passed, 1308 s
    SIGNOFF PASS ats_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ========  ========
Figure                      004       this run
==========================  ========  ========
Setup WNS, SS (ns)          +0.0590   +0.0307
Hold WNS, FF (ns)           +0.0048   +0.0040
Static drop                 11.5 %    2.01 %
Power (mW)                  94.0      94.0
Placed cells                48,076    49,047
Cell area (um2)             7,265     7,352
Utilisation                 55.1 %    55.3 %
Clock skew, sign-off (ns)   0.066     0.056
Port skew, SS (ns)          0.042     0.030
==========================  ========  ========

Our own scripts ran on the same layout. The SLVT share is 0% (RVT 38,854
cells, LVT 10,193), and the routed floorplan check passed. The clock script
failed::

    FIGURE clock_insertion_ps 341.1
    FIGURE clock_skew_registers_ps 52.6
    FIGURE clock_skew_ps 70.1
    FAULT: skew 70.1 ps is above 40 ps

The late end is the registers behind clock gates (the hold queue entries'
gates, 368 ps), and the early end the SRAM chains, which were tuned on
placement estimates and land between 298 and 355 ps. This stands on the
pending list. The power and drop figures rest on the SRAMs' typical views
and the specification's macro powers, so they are estimates.
