Poisoned-fill ECO on the frozen layout
======================================

The late change (Seashore-ATS specification, section Late change) was taken
as a script on the routed frozen layout of run full4. ``make eco-layout``
synthesizes the patched RTL with the frozen script, copies the changed
registers' fan-in cones into a copy of the frozen database, places and
routes the new cells with every frozen cell locked, repairs the touched
logic and finishes the database with the flow's own report and GDS merge.
The stage took 6.3 minutes on 3 threads (cone copy 146 s, place, repair and
route 211 s, finish 23 s).

What the stage touched
----------------------

The patched synthesis has 37,983 cells against the frozen 37,722. It adds
102 registers (32 hold-entry poison flags, the S1 and S2 poison flags and
the 68-bit log) and one clock gate, and changes the inputs of 45 registers.
Three of these were mended with one gate each on the layout's own nets. The
other cones were copied, with 1,663 of their nets proved equal and 278
complementary to nets of the layout, so 785 gates were copied. The read mux
of the registers (271 gates) and the deny terms of the lookup and egress
(171 gates) are the largest. Synthesis built a new read mux for the three
new addresses, so no net of the old one matched, and the deny terms are too
rare for the random patterns to pair. Inverters for complementary cut
points, repair buffers and the new gate's small tree make up the other 534
added cells.

=====================================  ==========
Instances (own count, fill excluded)   ECO
=====================================  ==========
added                                  1,425
removed (dead gates of the old logic)  220
resized                                0
moved                                  0
touched, of 49,140 frozen              1,645 (3.35%)
=====================================  ==========

Sign-off's frozen check reads the same 1,425 added and 220 removed, with
nothing moved outside the except list and 4,441 nets rerouted. So the ECO
misses the specification's bound of 2% of instances. It stands in
``signoff/pending`` as the goal ``eco_touched_pct`` and as our count check.

Only 154 of the 1,055 new logic cells lie in the ECO room (x 140 to 180,
y 14 to 49.44 um), which holds 24.6% density after the ECO. A new cell is
placed at the centre of the cells that it connects to, so the read mux went
to the register port and the log key runs from the fill logic to it
(``016-eco-cells.png``, ECO cells in red, the room in green).

.. image:: 016-eco-cells.png

The first ECO stage on this layout stitched each new flop into its nearest
scan chain, and our routed check failed on chains of 1,211 to 1,250 flops::

    FAULT: scan chain lengths differ by more than one: 1212 1250 1242 1214 1214 1242 1211 1211

The stage now traces the chains from ``scan_in`` through buffers and
inverters and gives each chain new flops until all are within one, so the
chains hold 1,224 and 1,225 flops.

Earlier stages on the layout before the merge copied 2,972 and then 1,058
new cells. What took the count down was proving nets equal or complementary
with the Z3 solver and reusing them. What still limits it is the read mux,
the deny terms and the repair in front of the copied logic. Patching the read
mux as the old data ORed with the three new addresses' data, and placing the
copied logic in the room rather than at its loads, are the next steps. They
were not tried.

Whole sign-off run ``eco_full1``
--------------------------------

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail eco_touched_pct: 3.3487 (at most 2) [open: ...]
    SIGNOFF OPEN ats_checker_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 frozen, full4   ECO, eco_full1
=====================================  ==============  ==============
Setup WNS, func SS (ps)                +30.6           +8.1
Setup WNS, func TT / FF (ps)           +160.3 / +229.4 +134.2 / +199.9
Hold WNS, FF / TT / SS, both modes     +12.0 / +24.2 / +4.7 / +13.2 /
(ps)                                   +33.7           +29.3
Shift setup WNS, SS (ns)               +8.92           +8.90
Router violations, DRC markers         0, 0            0, 0
Static IR drop                         2.80%           2.80%
Power (estimate, mW)                   94.6            94.8
Placed cells                           49,123          50,328
Sign-off clock skew (ps)               29.9            33.9
Own clock check skew, SRAM pins (ps)   32.8            36.8
Mutants, all and control               27/30, 19/20    28/30, 18/20
=====================================  ==============  ==============

The incremental global route of the ECO ends 9 tracks over the adjusted
capacity on 9 gcell edges, all with free tracks::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Detailed routing started from there, unlike the frozen layout's, and ended
with 0 violations. The ECO stage's own estimate after repair read -32.2 ps
of setup at SS,
where sign-off's extracted timing reads +8.1 ps. The ECO level's own checks
pass on its layout: routed floorplan and keep-out (ECO room 24.6%), clock
skew (36.8 ps, 32.8 ps among registers), SLVT share (0%), scan shift through
all eight chains, the four-state reset run, the poisoned-fill test (passes
on the ECO netlist, fails on the frozen one), and the equivalence checker's
proof of the ECO netlist against the patched RTL, from a reset of two
clocks. The count check fails as above.

The ECO level's draw of mutants leaves survivor 92 (a sweep-done compare
of ITag 19 held at 1) uncaught, besides 21, 23 and 98 of the frozen list.
No test for it was written.
