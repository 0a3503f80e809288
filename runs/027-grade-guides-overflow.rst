Guides from the first placement, and the route overflow
=======================================================

Run ``guides1`` set the stage register boxes just before the timing-driven
placement. Its global route ended 15 tracks over, on the register files'
M6 and at their pin edges, with 750,314 um of wire against 668,716 um for
the first grade layout. The ingress skid alone cost most of it (trial
``t_io``, the skid box only, 748,460 um and 25 tracks over; trial ``t_ni``,
every box but the skid, 696,991 um and 3 tracks).

A comparison of half-perimeter wire by net class between ``t_ni`` and
``t_io`` showed that the ``tl_rx`` nets saved 14,000 um but the scan enable
tree grew by 6,650 um and the flop output nets by about 17,000 um. The scan
chains and the ``scan_en`` tree are built after the first placement, by
place, and the boxes came only in the second, so the 366 skid registers had
been stitched among their south-east neighbours and then moved 200 um west.
The boxes are therefore set before the first placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) and released after the second. The pins
are placed between the two, so the skid box takes the ``tl_rx`` span from
the frozen DEF, where the grade's pins come from. With that (run
``guides2``) the wire fell to 721,776 um and the overflow to one track.

The last tracks over sat at the edges of the register-file columns (x 182,
207 and 213 um) in most runs, where M6 is the only horizontal layer. The
released layout had its last overflow in the channel between the columns,
which the released guides hold to 40%. Our box for the hold queue's entry
pointer and free count sat in that channel, so it moved just east of the
east column (x 215.2 to 223.2 um), still beside the files. The placer also
makes room for wires from 90% of the tracks rather than 100%
(``-routability_target_rc_metric 0.9``). Both were judged at global route.

Trials ran as ``make grade-layout GRADE_BUILD=build/grade_t_NAME THREADS=4``
with their script or setting on the command line. WNS at placement is at SS
with ideal clocks, after the tree once the tree's
repair has run, and routed from the flow's final report. Overflow is that of
the first global route's final congestion report. Runs ``t_ni2`` to ``a2``
have the second RTL patch of the grade, which registers the overlap query
in S1 beside the entries and sets a descriptor's ITag flags from the request
register. The others have the first.

=======================  ======  =======  ======  ========  ===========  ======
Run (build folder)       Place   Tree     Routed  Overflow  Wire (um)    Skew
=======================  ======  =======  ======  ========  ===========  ======
first layout             +3.3    +21.4    +20.6   3         668,716      33.4
guides1                  -27.2   -18.8    +11.2   15        750,314      49.6
t_ni, no skid box        -2.8    +14.0    +11.5   3         696,991      57.6
t_io, skid box only      -58.0   +2.2     -0.8    25        748,460      35.5
t_bi, larger skid box    -97.5   -7.4     +12.5   3         758,293      36.3
guides2, from the first  -97.9   -19.6    +22.1   1         721,776      50.0
t_ni2, no skid box       -62.2   -13.5    +9.0    14        695,752      30.1
r1, density 0.55         -83.3   +11.0    +23.7   2         737,748      31.9
r2, routability 0.9      +33.4   +2.1     +24.1   1         702,891      34.3
a1, allocation east      +8.5    -4.4     +7.8    1         704,046      37.3
a2, and routability 0.9  +28.2   +4.5     +26.6   0         703,983      29.7
=======================  ======  =======  ======  ========  ===========  ======

Skew is the flow's spread of register and SRAM clock arrivals at SS after the
routed clock tuning, in ps. Run ``a2`` is the first whose global route ends
with no overflow::

    Total          4187752       1058771           25.28%             0 /  0 /  0

The incremental routes after the timing repair at global route still leave
two gcell edges one track over the adjusted capacity, on the west register
file column, with free tracks there::

    2 gcell edges over the adjusted capacity by 2 tracks in all, each with free tracks
        bbox = (181.8300, 31.9200) - (182.4000, 32.4900) on Layer -

Detailed routing ended with no violations in every run that got there.

A lower density (0.55, run ``r1``) spread the cells but lengthened
the wire and left 2 tracks over, so it was not kept. One seed per row, and
the rows from ``r1`` on differ from the ones before in their RTL, so the
overflow differences of one or two tracks are within what another draw
gives.
