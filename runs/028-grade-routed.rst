Grade routed with the data-flow placement
=========================================

Run ``grade_phys`` (``make grade-layout GRADE_BUILD=build/grade_phys
THREADS=4``, second RTL patch of the grade) has the frozen pins, the stage register
boxes set before the first placement and released after the second, the
hold queue's allocation just east of its register files, and the
routability target of 0.9. A second build from the same inputs
(``build/grade_t_confirm``) gave the same figures at every stage.

Where the logic lies after placement (cells taken by their centre, and ranges
that hold 80% of a unit):

==============================  =================================================
Unit                            Place
==============================  =================================================
ingress                         x 4 to 18, y 5 to 25, at the ``tl_rx`` pins
way pair 0                      553 of 581 cells in its own channel
way pair 1, 2                   577 of 584 and 631 of 634 in their own channels
way pair 3                      376 of 627 in its channel, 240 in pair 2's
S3 verdict registers            x 134, y 47 to 48, under the bank's middle
hold queue allocation           x 221 to 223, y 37 to 40, east of its files
hold queue entries              x 234 to 259, y 34 to 78
ECO room                        23.5% routed (2,590 cells, 320.8 um2)
==============================  =================================================

.. image:: 028-grade-layout.png

What leaves pair 3's channel is its read-modify-write word and tag
write-data mux, which follow the install data from the fill buffer west of
it. Its compare and page select stay with its key.

After the tree, before its repair, the worst ends were clock gate enables
(``u_fill.u_buffer_gate`` and ``u_egress.u_out_gate`` copies, -229.6 ps),
which the split gates' early clocks make tight; the repair took setup to
+4.5 ps. Global route::

    Total          4187752       1058771           25.28%             0 /  0 /  0
    total wire length 703,983 um
    after the repairs: 2 gcell edges over the adjusted capacity by 2 tracks in all, each with free tracks

The first global route ends with no overflow. The incremental routes after
the repairs at global route leave two gcell edges one track over the
adjusted capacity, at the west register-file column (x 182 and 187 um, y
32 um), where tracks are still free. Detailed routing ended with 0
violations, and so did the routing after the clock tuning. The routed wire
is busiest over the register-file columns (99% of the free tracks at x 207,
y 32 um) and under the tag macros of pairs 1 and 2.

.. image:: 028-grade-congestion.png

Sign-off's checks on this layout (``signoff run
build/grade_phys/signoff_final.toml --only
slack,electrical,clocks,placement,routing``, out folder
``build/grade_phys/signoff_final``; the configuration is a copy of the
grade's with this DEF)::

    PASS  placement    4 of 4 items passed, 33 s
    PASS  electrical   13 of 13 items passed, 510 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  clocks       10 of 10 items passed, 1389 s
    figures: ... wire_length_um=5.9277e+05 period_ns=1 setup_slack_ns=0.02167 hold_slack_ns=0.011921

=====================================  ===============  ===============
Figure                                 first layout     this run
=====================================  ===============  ===============
Setup WNS at placement, SS (ps)        +3.3             +28.2
Setup WNS after the tree, SS (ps)      +21.4            +4.5
Global route overflow, first route     3                0
Global route wire (um)                 668,716          703,983
Setup WNS routed, flow, SS (ps)        +20.6            +26.6
Setup WNS, sign-off, func SS (ps)      n/a              +21.7
Setup WNS, sign-off, func TT / FF      n/a              +123.5 / +178.1
Hold WNS, sign-off, func SS / TT / FF  n/a              +28.6 / +21.8 / +11.9
Shift mode, setup / hold, SS (ns)      n/a              +8.45 / +0.029
Router DRC                             0                0
Clock spread at SS, flow (ps)          33.4             29.7
Clock skew / port skew, sign-off (ps)  n/a              24.2 / 15.1
Clock latency, sign-off, SS (ps)       n/a              338.4
Cells (SLVT)                           47,732 (0)       49,377 (0)
Utilization                            55.5%            55.9%
=====================================  ===============  ===============

The worst setup ends at SS are port paths, from ``rst_n`` to the fill buffer's
clock gate copies (+21.7 ps) and the lookup's S1 write enables, then
``mmu_eg_ready`` to the egress output gate. The worst register path is the
tracker's 24-bit prescaler (+27.0 ps in the flow), then ``s2_op`` to the
hold queue's replay select (+37.0 ps). No SLVT cell was needed.

We also put each pair's read-modify-write word into its key column
(``build/grade_t_p1``) and did not keep it. Pair 3 then had 569 of its 627
cells in its own channel, but the first global route ended one track over,
with 707,187 um of wire against 703,983 um, and the routed setup WNS in the
flow was +20.6 ps.

The sign-off groups other than the five above were not run, among them ir
(the grade's power grid script was being changed during this run), drc and lvs. Figures
through a macro rest on the SRAMs' typical-only views and are estimates.
