Merged layout and zero global-route overflow
============================================

The placement caps (run records Placement guides and the ECO room, and
Global route overflow) and the clock work (Clock gate copies and SRAM chains
tuned after routing, and the two records after it) were merged and run
together. The first layout of the merge (the two branches
as they stood) ended global route with two tracks over on M6 at the
facing register files, at x 182 and 207 um, the pin edges of the hold
queue's register-file channel::

    violation type: Horizontal congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (206.9100, 23.3700) - (207.4800, 23.9400) on Layer -

The channel between the facing register files held 2,444 cells, most of
them not the hold queue's (top level, ingress, lookup and egress logic).
Their nets compete there with the register files' M4 pins and with the
nets that come down from M6 after crossing the group. A lower M6 reserve
(0.05 against 0.10) changed nothing, since the capacities round down. The
channel (x 188.08 to 207.08, y 8.016 to 41.616 um) is now held to 40%
density in global placement, like the ECO room and the passages. Its cells
fell to 1,346, and the first global route ended with no overflow::

    [INFO GRT-0096] Final congestion report:
    Total          4196576        979295           23.34%             0 /  0 /  0

The repairs at global route and before detailed routing re-route their
nets incrementally and store no congestion markers. Detailed routing then
started from zero overflow and ended with 0 violations. The layout built
with 6 and with 8 threads gave the same DEF.

Whole sign-off run ``full4`` (with ``--record``) on this layout::

    SIGNOFF PASS ats_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========  ==========  ==========
Figure                                 full3       place3      full4
=====================================  ==========  ==========  ==========
Global route overflow (tracks)         1,091       1           0
Setup WNS, func SS (ps)                +33.6       +54.9       +30.6
Setup WNS, func TT / FF (ps)           +163.1 /    n/a         +160.3 /
                                       +230.2                  +229.4
Hold WNS, FF / TT / SS, both modes     +6.8 /      +0.6 / n/a  +12.0 /
(ps)                                   +16.0 /                 +24.2 /
                                       +29.5                   +33.7
Shift setup WNS, SS (ns)               +8.92       n/a         +8.92
Own clock check skew, SRAM pins in     72.5        86.9        32.8
(ps)
Own clock check skew, registers (ps)   57.4        n/a         29.7
Sign-off clock skew (ps)               61          n/a         29.9
Insertion, own check mean (ps)         341.1       n/a         343.7
Static IR drop                         2.01%       2.80%       2.80%
ECO room density, routed               63.4%       20.8%       22.7%
Router violations                      0           0           0
Placed cells                           49,222      n/a         49,123
Power (estimate)                       94.1 mW     n/a         94.6 mW
=====================================  ==========  ==========  ==========

Own checks on this layout: routed floorplan check (ECO room 22.7%, no fault
in the keep-out), clock check (skew 32.8 ps, passes the 40 ps aim), SLVT
share 0%. The drop rose from 2.01% to 2.80% with the register files' straps
on the core's rows (Global route overflow), and it stays under the 3% limit with 0.2 points to
spare.
