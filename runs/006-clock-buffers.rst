Clock buffers and the scan enable cone
======================================

The tree builder now picks only BUFx12 and BUFx8, so no branch hangs on a
weak buffer whose delay the placement estimates underrate. After the clock
tree stage's repairs, the scan enable cone is routed globally on trial,
and repaired for slew with the case analysis lifted and the scan_en tree's
buffers freed. Our own clock script read the routed layout at SS, with the
SRAM clock pins::

    before (CTS_BUF_LIST with BUFx4): FIGURE clock_skew_registers_ps 128.4, FIGURE clock_skew_ps 139.7
    after:                            FIGURE clock_skew_registers_ps 52.0,  FIGURE clock_skew_ps 70.5

The script then counted 17 of the 21 SRAM clock pins, leaving out the
register files' read clocks; it counts all 21 since 008.

The run (``--only slack,electrical,clocks,ir``, out folder ``fix3``) passed
electrical, clocks and drop, and missed hold by 0.2 ps on one port path::

    fail hold/func/FF: -0.000222 ns (at least 0), mmu_fill_rsp_perm[3] to u_fill.buffer_perm[3]$_SDFF_PP0_/D

The port delays count from the register nearest the mean clock arrival. The
flow picked it once, in the clock tree stage, and sign-off picks it on the
final layout, where it was 33 ps earlier than this gated register at FF. The
fix is in 007.

==========================  ========  ========
Figure                      005       this run
==========================  ========  ========
Setup WNS, SS (ns)          +0.0243   +0.0429
Hold WNS, FF (ns)           +0.0011   -0.0002
Port skew, SS (ns)          0.095     0.030
Electrical items failed     6         0
Static drop                 2.02 %    2.01 %
==========================  ========  ========
