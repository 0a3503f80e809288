First route
===========

The first layout that reached detailed routing left eight violations, and
the final report then stopped on the shorts::

    Violations left: 4 Metal Spacing on M4, 4 Short on M4.
      3 at ( 110.16 91.92 ) - ( 110.23 91.99 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9934] 2 pins can be entered only through a routing blockage or too near one
      (first: g_pair\[0\].u_way_pair.u_line_1.u_ram/rd_out[0]).
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

All eight sit where the two data macros of a way pair are stacked. The lower
macro's M4 obstruction reaches its top edge, and the upper macro's lowest
pin (``rd_out[0]``) lies 48 nm above its own bottom edge, beside its VSS
rail, so it had no legal way out. The lower data macro of each pair now
stands 0.48 um (ten M4 tracks) below the upper one, which stays flush with
the north core edge beside its tag macro.

==========================  ======  =====
Routing                     before  after
==========================  ======  =====
Router violations           8       0
Global route overflow       0       0
==========================  ======  =====

The design area before the fix was 19,130 um2 (55%), read from the flow.

Global routing reports gcell edges over the adjusted capacity, all with free
tracks, so the overflow counted here is 0. ASAP7 has no antenna rules, and
check_antennas found nothing either way.
