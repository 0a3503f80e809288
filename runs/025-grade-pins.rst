Grade layout at the frozen pins
===============================

The grade must drop into the released slot, so its pins now take their
layer, shape and place from the frozen level's placed DEF
(``build/flow/3_place.def``) instead of the pin placer's constraints.
``flow/frozen_pins_1ghz.tcl`` reads the DEF's PINS section by port name and
``flow/pins_1ghz.tcl`` places every signal pin there as fixed, before the pin
placer runs. A missing DEF, a port that the DEF lacks or a frozen pin that
names no port stops the flow. We saw each of the first two stop it, on a
missing path and on a copy of the DEF without ``tl_rx_valid``::

    ERROR: frozen placed DEF /nonexistent/3_place.def is missing, so the pins have no places
    ERROR: port tl_rx_valid has no placed pin in /tmp/pintest/missing_port.def

On the grade's placed and routed DEFs all 1,022 signal pins have the same
name, layer, shape and origin as in the frozen DEF. Only the status differs,
since the frozen pins other than ``clk`` are PLACED and all of the grade's
are FIXED.

The first layout with the grade's RTL patch (per-pair S2 keys, reset taken
off the payload flops) and these pins kept the released placement guides
only. It closed, but the placer put the logic where the released layout had
it, not where the data flow wants it:

* the ingress skid in the south-east, 200 um from the ``tl_rx`` pins
  (x 158 to 223 um),
* 273 of way pair 0's cells in pair 1's channel and 409 of pair 3's in
  pair 2's,
* the hold queue's entries in the east strip (x 236 to 258, y 26 to 75 um),
  away from its register files,
* the S3 verdict registers spread from x 106 to 199 um.

Run ``build/grade_phys`` (``make grade-layout GRADE_BUILD=build/grade_phys
THREADS=4``, with the first RTL patch of the grade)::

    worst slack max 3.3        (placement, ideal clocks)
    worst slack max 21.44      (after the tree and its repair)
    global route overflow: 3 tracks on 3 gcell edges, none short of tracks
    detailed route: 0 violations
    worst slack max 20.64      (final report, SS)

=======================================  ==================
Figure                                   first grade layout
=======================================  ==================
Setup WNS at placement, SS (ps)          +3.3
Setup WNS after the tree, SS (ps)        +21.4
Global route overflow (tracks)           3
Global route wire (um)                   668,716
Setup WNS routed, SS (ps)                +20.6
Router DRC                               0
Hold buffers at the tree                 1,882
Utilization                              55.5%
=======================================  ==================

Sign-off's own extraction and the hold at FF of this layout were not checked.
The ECO room held 23.6% routed.
