Placement guides and the ECO room
=================================

Run full3 placed the logic with no regions, bounds or padding. Its way pair
0 had about a third of its cells in pair 1's channel, pair 3 had more than
half of its own in pair 2's, the hold queue filled pair 3's channel, and the
ingress skid lay in the south band at x 174 to 222 um. The area beside the
data banks where the fill and install logic sits, which the late change
needs, was at 63% density after global route.

We tried the guides that the data flow suggests, each as a region and group
of cells found by their instance path (``g_pair[k].``, ``u_ingress.``,
``u_hold_queue.``, ``u_fill.``), and judged each at placement and global
route. The ECO room is the box x 140 to 180 um, y 14 to 49.44 um (in
``flow/eco_room.tcl``), under way pair 2's channel and data macros and west
of the hold queue. Its density is the standard-cell area inside the box over
the free row area inside it, 1,365.3 um2.

Results
-------

The first row is full3's flow rebuilt here, which gives its 1,091 tracks
again. WNS is at SS with ideal clocks after placement, and after the repairs
of the global route step with the tree. Overflow is that of the first global
route, over the adjusted capacity. All runs have full3's power grid and route
settings.

==================================  =========  ==========  ========  ==========  =========  ==========
Guides                              WNS place  HPWL (um)   Overflow  Wire (um)   WNS route  ECO room
==================================  =========  ==========  ========  ==========  =========  ==========
none (full3 again)                  -42.1      458,883     1,091     654,019     +3.4       58% / 63%
way pairs in their channels         -24.7      477,366     1,211     698,890     +30.3      56% / 62%
pairs, ingress in the west strip    -198.4     503,809     1,298     740,561     -31.8      53% / 63%
fill logic fenced in the room       -65.4      503,879     1,574     734,151     -59.2      35% / 41%
fill fenced, hold queue by its RFs  -269.1     591,598     6,778     912,637     -42.5      35% / 39%
fill fenced in x 120 to 180         -219.9     532,752     4,197     818,120     stopped    12% / n/a
pairs and a room cap of 35%         +0.3       504,231     1,504     744,663     -22.2      19% / 23%
room cap of 35% alone               +20.1      479,289     519       673,131     +27.9      21% / 24%
==================================  =========  ==========  ========  ==========  =========  ==========

The ECO room column gives the density after placement and after global
route. The three fill rows apply the guides in the timing-driven placement
only, the others in both global placements (the pins are placed from the
first of them). In the sixth row the route step stopped in its repairs. Two
more trials failed outright: every guide at once (WNS -444.8 ps, global route
stopped at 302,903 tracks over), and the same as SUGGESTED regions, which the
placer treated like INCLUSIVE ones (WNS -912.6 ps).

What the placer does with these guides:

* A fenced unit is spread over its whole region at the target density, so a
  unit that is smaller than its region gets longer paths inside it. The fill
  logic fenced in the room lost 60 to 220 ps on its own response buffer and
  MSHR compares and on the fill to hold queue paths.
* Fencing one unit moves the rest. With the fill logic fenced, the hold queue
  logic went from beside its register files to the south-west, and with the
  way pairs fenced, the hold queue moved to the east strip.
* With the ingress skid in the west strip the rest of the south band moved
  too, and the install path (from the fill buffer through
  ``u_lookup.s1_write_mode`` to every tag macro) came out 198 ps short.
* The hold queue held beside its register files crowds that corner, where
  the egress and ingress also sit, and the overflow there grew to 6,778
  tracks.
* A partial blockage with a density cap is honoured by the global placer, but
  the legalizer takes it as a full blockage (DPL-0036 with 2,545 cells left
  unplaced). ``flow/placement_release.tcl`` therefore removes it after global
  placement. The density that it set mostly holds through the later steps.

Only the density cap on the ECO room is kept. It gave the best timing and the
lowest overflow, and holds the room at 21% after placement. The placer then
puts most of the fill logic just west of and under the room (x 120 to 180,
y 2 to 49), beside it. The fences stay out, and the specification says where
the logic lies and why.

Final layout
------------

The final run (``place3``) adds the power grid and route changes of the
next record, among them two more density caps of the same kind, over the
rows under and over the hold queue's register files. Its routed floorplan
check reads::

    ECO room {140.0 14.0 180.0 49.44}: 2525 cells, 284.6 um2 over 1365.3 um2 of free rows, density 20.8%
    channel of g_pair[0].u_way_pair.u_tag.u_ram (x 38.72 to 57.72 um): 1944 cells, u_lookup 954, u_inv_tracker 429, top 334, g_pair[0] 227
    channel of g_pair[1].u_way_pair.u_tag.u_ram (x 91.16 to 110.16 um): 3005 cells, u_sweep 841, top 837, g_pair[1] 612, g_pair[0] 361, u_lookup 352, u_regs 2
    channel of g_pair[2].u_way_pair.u_tag.u_ram (x 143.60 to 162.60 um): 3334 cells, top 1413, g_pair[2] 618, u_lookup 483, g_pair[3] 434, u_fill 205, u_sweep 171, ...
    channel of g_pair[3].u_way_pair.u_tag.u_ram (x 196.04 to 215.04 um): 1332 cells, top 689, u_egress 199, g_pair[3] 181, u_lookup 134, u_hold_queue 129

========================================  ===========  ==========
Figure                                    full3        place3
========================================  ===========  ==========
WNS after placement, SS (ps)              -42.1        +20.7
HPWL after placement (um)                 458,883      467,103
ECO room density, routed                  63.4%        20.8%
Pair 0 cells in pair 1's channel          203          361
Pair 3 cells in pair 2's channel          383          434
Hold queue cells in pair 3's channel      1,362        129
Hold queue cells at x 240 to 266          n/a          3,843
Ingress logic, x (um), y below 25         160 to 240   160 to 240
========================================  ===========  ==========

The channel counts take a cell by its centre, so they differ a little from
the figures that the specification gave for full3 (235, 394 and about
1,500). The routed check fails above 50%, and the bad layout in
``tests/cases/routed_bad.def`` now also holds three flops on a short row in
the room (75.0%), which ``make routed-check-bad`` requires it to report.

Not done: each setting was placed once, with one seed, and an earlier record
found about 10 ps of run-to-run noise in placement WNS. The differences above
are far larger than that, but the small ones (such as pairs alone against no
guides) are not settled.
