Power grid over the register files
==================================

Two changes to the power grid answer the drop of 004. The register files
and the tracker's side-state macro get a grid of their own, with M5 straps
every 1.08 um and M6 straps every 1.536 um, so each M6 strap meets the M7
strap of its net over the macro. The M8 and M9 mesh went from a 12.5 um to
a 6.25 um pitch, so every 16 um bump pad covers two straps of its net. The
bump feed points were generated again from the new DEF. The flow's own
drop analysis, with its default sources, fell from 17.7% to 1.85%.

The run (``--only slack,electrical,clocks,ir``, out folder ``grid2``) passed
the drop, but showed two new misses::

    fail slew/func/SS: 14 pins over; worst scan_en_buffer_1_31/A 0.4031 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.095328 ns (at most 0.05555),
         u_egress.g_slot[0].word_q[107]$_SDFF_PP0_/CLK at 0.4322, mean 0.3369; 271 of 6992 port registers over

The layout had moved with the new grid and a 15% slew margin for every
repair, and the top net of the scan_en buffer tree, which 004 had passed,
now read 403 ps at its far end. Like the test enables it is constant under
case analysis in both modes, so no repair in the flow sees its slew. The
egress registers sat behind a clock gate fed by a BUFx4 of the tree with
90 ps of delay, about 90 ps after the mean. Both are fixed in 006.

==========================  ========  ========
Figure                      004       this run
==========================  ========  ========
Static drop, VDD            11.1 %    2.02 %
Static drop, VSS            11.5 %    2.02 %
Setup WNS, SS (ns)          +0.0590   +0.0243
Hold WNS, FF (ns)           +0.0048   +0.0011
Port skew, SS (ns)          0.042     0.095
==========================  ========  ========

Other checks did not run.
