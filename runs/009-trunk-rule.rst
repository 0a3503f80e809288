Clock trunk rule
================

The router had written the clock trunk rule as taper on every net, which is
to say it did not keep it::

    [WARNING DRT-9973] Wires of wide rules on M5 M6 keep the least width and are written as taper,
      without the rule's spacing, since the cuts under them have to be as wide as the metal,
      or the layer's table of widths lacks theirs.
    [WARNING DRT-9919] 4775.8 um of wire of 107 nets could not keep their non-default rule away from pins

The rule asked for double width, and the kit's width tables have no double
width on M5 or M6 (M5 goes from 0.024 to 0.12 um). The rule now asks for
double spacing alone, at the default width. The router then kept it on all
but 46 um of the trunk wire, with no violation.

The whole run on this layout (out folder ``full3``, with ``--record``) passed
again::

    SIGNOFF PASS ats_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ========  ========
Figure                      008       this run
==========================  ========  ========
Setup WNS, SS (ns)          +0.0307   +0.0336
Hold WNS, FF (ns)           +0.0040   +0.0068
Static drop                 2.01 %    2.01 %
Power (mW)                  94.0      94.1
Placed cells                49,047    49,222
Clock skew, sign-off (ns)   0.056     0.061
Own clock skew, SS (ps)     70.1      72.5
==========================  ========  ========

Our own scripts on this layout: the routed floorplan check passed, the SLVT
share is 0% (RVT 39,018 cells, LVT 10,204), and the clock script failed at
72.5 ps of skew (57.4 ps among the registers, insertion 341.1 ps), which
stands on the pending list. Sign-off does not judge the trunk rule's
spacing, so the router's count above is the only check of it.
