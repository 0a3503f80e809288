Compact derivative: band routing and grid
==========================================

Outline A's first layout (run compact_a1) left its global route 2 tracks
over the adjusted capacity at the first route and 3 after the repairs, all
on gcell edges that still had free tracks, and the router's DRC was 0. The
route overflow check fails on any of it, so it had to go before detailed
routing could count.

Cause
-----

The congestion reports put every overflow on M2 and M4 in the band under the
bank, in three gcell columns: x 45.0 to 45.6, 131.7 to 132.2 and 190.9 to
191.5 um, at y 6 to 29 um. The edges there have a capacity of 15 to 20
tracks, against about 27 on their neighbours. Each column holds a pair of the
core's M5 straps (VDD at x 45.66, 132.06 and 191.46 um, with VSS beside it).
An M5 strap meets its own net's M2 rail every other row with a stack of vias
through M3 and M4, and with the VDD and VSS straps side by side both stacks
land in the same gcell, which then loses about a third of its M4 tracks. In
the released levels the band is 47.28 um tall and carries the same
east-west traffic with room to spare. In outline A it is 27.84 um tall, and
the nets between the east strip and the band's west half (the descriptor
port into the tracker, the fill unit's install buses to the channels)
tipped the weakest columns over. The nets in the report bear this out, among
them ``mmu_desc[22]``, ``mmu_desc[23]`` and the fill unit's.

Attempts
--------

Each trial ran the flow to detailed routing in a folder of its own from
the same netlist, at 6 threads, and was judged by the global route.

=========== ============================================= ======= ========
trial       change against compact_a1                      first   repaired
=========== ============================================= ======= ========
compact_a1  none                                           2       3
compact_t1  placer's routability target 0.85, not 0.9      2       2
compact_t2  placement density 0.56, not 0.60               7       5
compact_a2  ECO room in way pair 2's channel               6       5
compact_t4  M5 pairs every 5.7 um, one pair in one gcell   1       3
compact_t6  t4 with 100 congestion iterations, not 30      1       3
compact_t7  M5 straps of the two nets 2.7 um apart         2       1
compact_t8  t7 with the routability target 0.85           0       0
=========== ============================================= ======= ========

Spreading the whole placement (t2) and taking the room out of the band (a2)
made things worse, because the band's cells then crowded the same columns.
Moving the strap pairs onto the gcell grid (t4) helped only the first
route, and more rip-up iterations changed nothing, as on the grade. Setting
the two nets' straps apart (t7) moved the overflow off the M5 columns, to
x 129 and 132 um under the middle of the bank, where the merge and hold
decision gather the channels' results. With the placer also making room for
wires at 85% (t8) both the first route and every incremental route after
the repairs end with no overflow.

Fix
---

``flow/pdn_compact.tcl`` places the core's M5 straps of VDD and VSS 2.7 um
apart at the released 5.4 um pitch, so no gcell holds two via stacks, and
``flow/config_compact.mk`` sets the placer's routability target to 0.85.
The metal and vias of the grid are the same. No run measured the drop with
this change alone; run compact_drop_a4 measured it on the layout of record,
which also has the wider M8 and M9 mesh (run record Compact derivative:
whole sign-off and grid). A run compact_a3 was started for it, but the bump
file was rewritten under it, and its figures are not used.

Trial t8's global route totals 748,757 um of wire (752,067 um in t1), and
its placed setup WNS with ideal clocks is -19.2 ps (-33.2 ps in
compact_a1), which the repairs after the tree take up.

Not run: the trials other than t8 were not taken to a sign-off run, and no
trial measured the drop.
