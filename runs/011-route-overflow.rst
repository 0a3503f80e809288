Global route overflow
=====================

Run full3's global route ended 1,091 tracks over the adjusted capacity on
1,050 gcell edges, and detailed routing started from there. The layer table
and the map of the overflowing gcells (``011-congestion.png``, drawn by
``runs/congestion_map.py`` from the routed DEF and the router's congestion
report) show where::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              593546        117204           19.75%             3 /  0 / 198
    M4              625434        225333           36.03%             3 /  0 / 192
    M6              592014        225589           38.11%             2 /  0 / 694
    Total          4012475        964566           24.04%             8 /  3 / 1091
    [INFO GRT-9011] Tightest area (207.5, 11.4) (209.8, 13.7) um: 114% of what detailed routing can fill

.. image:: 011-congestion.png

The top panel is full3 and the bottom one run place3. Macros are grey, cells
blue by density, and overflowing gcells yellow to red. In full3, 794 of the
801 overflowing gcells are horizontal and lie on the two columns of hold
queue register files (x 182 to 188 and 207 to 213 um), or just above and
below them.

Cause
-----

The register files obstruct M1 to M4 over their whole area, so M6 is the only
horizontal layer across the two 6.08 um columns. Their own power grid ran M6
strap pairs 0.288 um wide every 1.536 um, which took about half of M6's
tracks there, on rows other than those of the core's M6 straps, which end at
the register files' halos. A wire crossing the group therefore met blocked
rows on the macros and other blocked rows between them. The blanket reserve
of 0.25 took a quarter of what was left. Across the columns run the south
band's east-west nets: the descriptor, done and fill ports from the east
pins to the tracker and the fill logic, and egress, register and lookup
nets. The channels between the facing macros and the macros' M4 pins were
not the cause, since the overflow sat on the macros, not at their pin edges.

Fix
---

Four changes, each judged at global route:

1. Placement density. The ECO room's density cap (previous record) moved the
   south band's logic and took the overflow from 1,091 to 519 tracks (M6
   332, M4 98, M2 87), still all on the register files.
2. The M6 reserve. M6 carries no cell pins and is the only horizontal layer
   over the macros, so ``flow/global_route_constraints.tcl`` now keeps 0.10
   of it in reserve instead of 0.25. It is set just before global route, so
   the placer's estimates keep 0.25. This took the overflow from 519 to 40.
3. The register files' M6 straps. ``flow/pdn.tcl`` now gives each row of
   narrow macros a grid whose M6 straps lie on the rows of the core's M6
   straps, 0.288 um wide every 5.4 um, so a crossing wire keeps one free row
   all the way. Three or four strap pairs still cross each register file and
   meet the M7 strap of each net.
4. Route passages. The rows under and over the register files (y 2.16 to
   8.016 and 41.616 to 49.44, x 180 to 215.16) are held to 10% density in
   global placement, so that crossing nets also have M2 and M4 there.

=====================================  ========  =========  =========  ======  =======  =======
Layout                                 Overflow  Wire (um)  WNS route  M6      M2/M4    Drop
=====================================  ========  =========  =========  ======  =======  =======
full3                                  1,091     654,019    +3.4       694     198/192  2.01%
1. ECO room density cap                519       673,131    +27.9      332     87/98    n/a
2. and M6 reserve 0.10                 40        669,121    +26.8      27      5/7      n/a
3a. and own straps every 3.072 um      13        660,391    +28.5      8       2/3      2.35%
3b. and own straps every 6.144 um      7         655,194    +23.6      6       1/0      n/a
3c. and 0.16 um wide (place2)          1         652,625    +31.8      1       0/0      4.49%
3d. straps on the core's rows          6         652,811    +18.2      2       0/4      n/a
4. and route passages (place3)         1         648,867    +18.2      1       0/0      2.80%
=====================================  ========  =========  =========  ======  =======  =======

Overflow is that of the first global route, WNS is at SS after the route
step's repairs, and the drop is sign-off's worst rail where it was run.
Run place2 reached one track too, but sign-off failed its drop (4.49% on
VDD and 3.49% on VSS at the register files, against 3%), so its straps were
not kept.

Tried and not kept, each on the layout of its row: a density cap of 40%
over the register files' corner (24 tracks against 13), the passages without
the straps on the core's rows (3 against 1), passages held to 0.1% (2 against
1) or widened to x 176 to 219 um (2 against 1), a reserve of 0.10 on M5 to M7
(21 against 13), of 0.20 on M2 to M4 (11 against 13), of 0.05 on M6 (no
change, since the capacities round down), of 0 on M6 (5, moved to M2 to
M4), strap pairs at 0.096 um spacing (4 against 1), 100 congestion rounds
instead of 30 (no change, the router stops gaining after 26), and other
draws of the router's seed (4 to 8 on 3b, 1 to 7 on place2, 2 to 4 on
place3).

What is left
------------

Run place3 ends global route one track over, on one gcell edge at the west
edge of the east register-file column::

    violation type: Horizontal congestion
        srcs: net:_04945_ net:_04952_ net:_06158_ net:net1564 net:net2500 net:net419 net:net7509 net:u_egress._1845_ net:u_lookup._00974_
        comment: capacity:8 usage:9 congestion:1
        bbox = (206.9100, 23.3700) - (207.4800, 23.9400) on Layer -
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

So the target of zero overflow is missed by one track, and detailed routing
still starts from it. The router finished with no violations. What limits it
is the number of south band nets that must cross the hold queue's register
files, where M6 is the only layer over the macros. The next steps would be
fewer nets crossing there (the east port pins above the bank, which the
frozen pins rule out) or logic placed so that fewer nets cross, which the
fences of the previous record did not achieve.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing,ir`` on each
layout, out folders ``place_check`` (3a), ``place_check2`` (place2) and
``place_check3`` (place3)::

    PASS  ir           2 of 2 items passed, 620 s
    figures: die_area_um2=36506 core_area_um2=34778 cell_area_um2=7343.3 wire_length_um=5.4233e+05 period_ns=1.111 setup_slack_ns=0.054853 hold_slack_ns=0.000582
    SIGNOFF PARTIAL ats_checker (not signed off): 6 passed; not run: lock, design, bench, ...

==========================  ========  ========  ========  ========
Figure                      full3     3a        place2    place3
==========================  ========  ========  ========  ========
Setup WNS, SS (ns)          +0.0336   +0.0589   +0.0395   +0.0549
Hold WNS, FF (ns)           +0.0068   +0.0088   +0.0083   +0.0006
Static drop, worst rail     2.01%     2.35%     4.49%     2.80%
Routed wire (um)            545,513   551,595   546,024   542,334
Router violations           0         0         0         0
Six checks                  pass      pass      ir fails  pass
==========================  ========  ========  ========  ========

Place3's worst hold path runs from ``reg_wdata[16]`` to ``u_regs.wdata_q[16]``,
whose budget counts from a reference register of the overlap table. That
register's clock arrives 18 ps before the capture flop's, which leaves 0.6 ps.
The margin of full3 (6.8 ps) is gone, and any later change of the tree or the
placement needs a new slack run. The drop rose from 2.01% to 2.80%, 0.2 points
below the limit. On place3 our own scripts give: the routed floorplan check
passes, the SLVT share is 0%, the placed netlist is proved equal to the RTL,
and the clock script fails at 86.9 ps of skew (full3 72.5 ps) with 327.3 ps
of insertion, which stays on the pending list. The whole sign-off was not
run on any of these layouts.
