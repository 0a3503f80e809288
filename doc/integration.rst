Seashore-ATS integration notes
==============================

Seashore-ATS is placed once in each x16 Gen5 root port, eight times per chip.
It sits between the transaction layer, which meets its west edge, and the
root complex fabric toward the IOMMU, which meets its east edge. The register
port, clock, reset and scan pins are on the south edge. The ports and their
behaviour are specified in the Seashore-ATS interface, and the floorplan and
budgets in the Seashore-ATS specification.

The RTL is frozen at commit 7838a80, and the outline with it. The views
that we hand over are built from the routed layout, as described in
Hand-off views below. The 1.0 GHz speed grade drops into the same slot, and
the part of Hand-off views on it says what differs. The compact derivative
needs a slot of its smaller outline, which section The compact derivative
describes.

Placement in the root port
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 32 32 26

   * - Edge
     - Neighbour
     - Ports
     - Pin layers
   * - west
     - transaction layer
     - ``tl_rx``, ``tl_tx``
     - M4 and M6
   * - east
     - root complex fabric and IOMMU
     - ``mmu_eg``, ``mmu_desc``, ``mmu_done``, ``mmu_fill_req``,
       ``mmu_fill_rsp``
     - M4 and M6, below the keep-out
   * - south
     - register master, clock, reset and test
     - ``reg_*``, ``clk``, ``rst_n``, ``scan_*``
     - M5 and M7
   * - north
     - none
     - none
     -

The die is 268.272 x 136.08 um, derived in the Seashore-ATS specification,
section Area and outline. Outline, pin order and pin shapes stay fixed through
the ECO. Signals inside the block use M1 to M7, and M8 and M9 carry the power
mesh.

The ports are timed with the driver, load and budgets given in the
Seashore-ATS specification, section Timing budgets. A neighbour that drives
more weakly or loads more heavily than that needs a buffer on its side of the
edge. The budgets count from the mean clock arrival at this block's
registers, not from the ``clk`` pin. The root port should time its side of
each port against that arrival. In the frozen layout of run full7 it comes
338.8 ps after the ``clk`` pin at SS, 236.8 ps at TT and 179.3 ps at FF.

Keep-out
~~~~~~~~

The 24 x 20 um area in the northeast corner of the core is left for the root
port's process and thermal monitor. The block places no cells and no macros there,
and routes no signals on M1 to M5 across it. Signal wires on M6 and M7 may
cross it. Its place in each outline, and how the abstract leaves it open,
are given in Hand-off views.

Clock and reset
---------------

``clk`` is the only clock. It runs at 0.9 GHz (1.111 ns) in functional mode
and at 100 MHz (10 ns) for scan shift, and enters at the middle of the south
edge. The block has no asynchronous inputs and no divided clocks.

``rst_n`` is active low and sampled by ``clk`` like data, within the south
edge's budget. It must come from a register on ``clk`` or from the
root port's reset synchronizer, and must stay low for at least 16 cycles.

The block may be reset alone, in mid-traffic, while the transaction layer
and the IOMMU keep running. Reset drops all TLPs that the block has accepted
but not yet sent on ``mmu_eg``, with all outstanding fills and invalidations.
What the ports do during and after reset is given in the Seashore-ATS
interface, section Reset. In short, ``tl_rx_ready`` stays low for the
256-cycle sweep after reset, and ``mmu_desc_ready`` stays low for one full
timeout. With the reset value of TIMEOUT (8 ticks of 1,048,577 cycles) that
is up to about 9.3 ms.

Transaction layer
-----------------

The transaction layer must route every TLP from the endpoint through
``tl_rx``, in the order received, including Invalidate Completions. This block
counts and consumes the Invalidate Completions, and nothing else in the root
port may take them. The payload of a TLP stays in the root port's buffers,
and the handle on ``tl_rx_handle`` comes back unchanged on ``mmu_eg_handle``.
A reset of this block drops the TLPs that it has accepted and not sent on
``mmu_eg``, and their handles never come back. At each such reset the
transaction layer frees the payload of every handle that it has not seen on
``mmu_eg_handle``.

Invalidate Requests leave on ``tl_tx`` with their 8-byte payload, and the
transaction layer sends them to the endpoint. Their Requester ID comes from
the RC_ID register, so software must write the root port's ID there before
the IOMMU sends descriptors.

IOMMU
-----

The IOMMU must be told of this block's reset. After each such reset, it
must:

* reissue every descriptor that has had no ``mmu_done``,
* discard all fill requests and responses from before the reset, before it
  takes a new fill request.

The block drops invalidations in flight at reset, so only a reissue brings a
``mmu_done`` for them. A fill response from before the reset could carry the
same tag and key as a new request, and the block could not tell the two
apart, so the old one must not arrive.

The IOMMU must change its table for a range only before it sends the
descriptor for that range. The block assumes that any fill requested after
the Invalidate Request was sent returns the new permission, and a table
change made later would break that.

The IOMMU answers each fill request once, in any order, and a fill response
must never wait on ``mmu_eg``. Held requests wait only on fill responses, and
they can block ``mmu_eg`` traffic behind them. A response that waits on
``mmu_eg`` can therefore deadlock the port.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on the
south edge, described in the Seashore-ATS interface. A ``reg_req`` that is
high in the first cycle after this block's reset is served as a new request.
A request held high across the reset is therefore served after it, even if it
was served before, so a write may take effect twice.

Scan
----

The block has eight scan chains of equal length from ``scan_in[7:0]`` to
``scan_out[7:0]``, all on the south edge. ``scan_en`` high selects shift,
which runs at up to 100 MHz on ``clk``. ``scan_en`` must be held low in
functional mode. In shift, every clock gate is on and the SRAM chip enables
are blocked, so the macros are not tested by the chains.

The scan flops have inverting outputs, so each chain inverts at each stage,
and a chain of odd length delivers the complement of what was shifted in.
Chains are stitched by location after the first global placement, so their
order comes with the final netlist. Their lengths, and which of them invert,
are given in the Seashore-ATS specification, section Scan.

Power and IR drop
-----------------

The block's grid tops out in an M8 and M9 mesh over the whole block. It is
fed from the chip's bumps, taken as a 50 um array for each rail over the block
with 16 um pads. The static drop limit of the Seashore-ATS specification
counts from those bumps to the cells, at the workload's power.

In a hierarchy the IR-drop limit is shared between the levels, because their
drops add. The block's limit is its share. Drop in the package and the bumps,
and in any root port grid between the bumps and this block, adds to it and
must fit in the chip's allowance together with it. If the block is fed
through a root port grid rather than straight from the bumps, the two levels
share the limit and are analysed together.

The block's analysis feeds each rail only at the pads that lie wholly over
the block. The Seashore-ATS specification, section Power, gives how the
arrays are placed and the drop that the analysis reads, which is an estimate.

Hand-off views
--------------

We hand over one set of views for each of the frozen database, the ECO
database, the 1.0 GHz speed grade and the compact derivative. The ECO keeps
the outline, the pins and the targets, so its views replace the frozen ones
without changes in the root port. Every view of a
level comes from that level's routed database: ``build/flow/results`` for
the frozen layout and ``build/eco/flow/results`` for the ECO.

``make handoff`` writes every level into a folder of ``build/handoff``
named after it (``frozen``, ``eco``, ``grade`` and ``compact``), and checks
each. It stops with the name of the missing file while the ECO database has
not been built (``make eco``), so a missing level never passes unnoticed.
``make handoff-frozen`` and ``make handoff-eco`` build and check one level.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - File
     - View
     - Corner, mode
     - Made from
   * - ``ats_checker.gds``
     - layout
     - all
     - a copy of the finishing stage's merged GDS. The kit's SRAMs are
       abstract views without layout, so each appears as an empty cell of
       its name.
   * - ``ats_checker.v``
     - netlist
     - all
     - a copy of the final netlist, with scan stitched and without filler,
       decap and tap cells
   * - ``ats_checker.lef``
     - abstract
     - all
     - ``write_abstract_lef -bloat_occupied_layers``, with the keep-out
       then opened on M1 to M5 by ``flow/abstract_keepout.tcl``. It has
       the outline (268.272 x 136.08 um), the 1,022 signal pins by edge and
       layer, VDD and VSS on M9, obstructions over the whole outline on M6
       to M9, and obstructions on M1 to M5 over all of it but the keep-out's
       opening.
   * - ``ats_checker_ss.spef``, ``ats_checker_tt.spef``,
       ``ats_checker_ff.spef``
     - parasitics
     - SS, TT, FF
     - an extraction of the routed database with the platform's OpenRCX
       rules, one for each corner
   * - ``ats_checker_func_ss.lib``, ``ats_checker_func_tt.lib``,
       ``ats_checker_func_ff.lib``
     - timing model
     - SS, TT, FF, ``func``
     - ``write_timing_model`` with that corner's libraries and SPEF and the
       ``func`` constraints
   * - ``ats_checker_shift_ss.lib``, ``ats_checker_shift_tt.lib``,
       ``ats_checker_shift_ff.lib``
     - timing model
     - SS, TT, FF, ``shift``
     - the same with the ``shift`` constraints
   * - ``ats_checker_func.sdc``, ``ats_checker_shift.sdc``
     - constraints
     - ``func``, ``shift``
     - copies of the constraints of the two modes

The abstract leaves the monitor's keep-out free of obstructions on M1 to
M5, so the root port can place the monitor there and route its signals on
those layers. The opening reaches the north and east edges of the die,
because the block routes nothing on M1 to M5 in the 2.16 um core margin
beside the keep-out either, and the monitor's wires can then leave the
corner without crossing the block. The flow takes the opening from the
routing obstructions that the floorplan puts there, so it follows the
outline of each level. Coordinates are in um from the die's lower left
corner, which is the abstract's origin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Keep-out
     - Open on M1 to M5 in the abstract
   * - frozen, ECO and 1.0 GHz grade, 268.272 x 136.08 um
     - x 242.112 to 266.112, y 113.92 to 133.92
     - x 242.112 to 268.272, y 113.92 to 136.08
   * - compact derivative, 268.272 x 116.64 um
     - x 242.112 to 266.112, y 94.48 to 114.48
     - x 242.112 to 268.272, y 94.48 to 116.64

M6 to M9 stay obstructed over the whole outline, the keep-out included.
At every level the M6 and M7 straps of the power grid and the M8 and M9
mesh cross the corner, and in the frozen, ECO and compact layouts signal
wires on M6 and M7 cross it as well. Below and west of the opening, M1 to
M5 stay obstructed.

The views of each level were made as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Database
     - Views
   * - frozen
     - the routed layout of commit ba5cd69, whose whole sign-off run is
       ``full7``
     - ``make handoff-frozen`` with the hand-off rules of commit df9c99f,
       constraints as of commit a0497fe
   * - ECO
     - the ECO stage's database in ``build/eco/flow/results`` on that
       layout, whose whole sign-off run is ``eco_full7``
     - ``make handoff-eco`` with the same rules and constraints
   * - 1.0 GHz grade and compact derivative
     - their layouts of the same commit, which equal those of commit
       d0712ed, whose whole sign-off runs are ``grade_full5`` and
       ``compact_full3``
     - ``make handoff-grade`` and ``make handoff-compact``, likewise

The 1.0 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``ats_checker_1ghz`` has the ECO level's function, ports and
reset behaviour at the ports, cycle for cycle, and the frozen outline,
keep-out, layers and pins. Its abstract is held to the frozen level's, with
the same size and all 1,022 pins equal, and its sign-off holds its ports,
pin places and order and outline to the frozen layout. A root port built for
the released levels takes it without changes but for the clock.

``make handoff-grade`` writes its views into ``build/handoff/grade`` from
``build/grade/flow/results`` and checks them at the 1,000 ps period. They
differ from the ECO level's as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Difference from the ECO level's
   * - ``ats_checker_func.sdc``
     - the released functional constraints with ``clk`` at 1,000 ps. The
       port budgets stay 400, 560 and 600 ps, counted from the mean clock
       arrival at the registers, so the root port's logic keeps its
       released budget.
   * - Liberty views
     - arcs of the grade's own layout. ``reg_ack`` follows the rising edge
       of ``clk`` by 444 ps at SS, 327 ps at TT and 261 ps at FF at the
       table's first point, against 455, 317 and 238 ps on the ECO level.
       The grade's clock tree is built of LVT buffers and reaches its
       registers in 273.8 ps at SS, against 340.9 ps on the ECO level.
   * - GDS, netlist, SPEF
     - the grade's own layout. The hold queue's register files stand in the
       east strip, between the last way pair and the east edge at y 60 to
       93.6 um, with more M5 and M7 straps over them. The M8 and M9 mesh,
       and so the bump feed points, are the released ones.

The root port must hold the grade to the same reset rules (``rst_n`` low for
at least 16 cycles, the IOMMU told of each reset). Inside, the grade takes
the reset off payload flops and gives units that nothing sees before the
256-set clear a registered copy (the Seashore-ATS specification, section
Speed grade at 1.0 GHz). None of it shows at the ports.

Each Liberty view is written in a session of its own, with only its own
corner's libraries (the RVT and LVT cells and the SRAMs) and its own SPEF
loaded. With several corners in one session, every view would take the slow
corner's clock-to-output and hide hold misses at the root port. The sessions
read a copy of the mode's constraints without the ``set_driving_cell``
lines, because the model would count the clock port's driver into every arc
(about 25 ps on ASAP7) and make hold at the root port look better than it
is. The clock is propagated through the routed tree, so the arcs include
this block's insertion delay. As an example, ``reg_ack`` follows the rising
edge of ``clk`` by 452 ps at SS, 315 ps at TT and 237 ps at FF, at the
smallest load of the table, in both modes of the frozen level. On the ECO
level it is 455 ps at SS, 317 ps at TT and 238 ps at FF.

The ``shift`` views hold the same arcs as the ``func`` views, the scan
ports and the functional inputs alike, because the scan flops' Liberty has
setup and hold checks on the data input that no value of ``scan_en`` turns
off. They add setup and hold checks on ``scan_en`` itself, which the
``shift`` mode leaves free so that the switch between shift and capture is
timed. On the frozen level's views of release 1.2 the shared arcs differ
from the ``func`` views' by at most 0.5 ps, except the hold checks of
``mmu_fill_req_ready`` and ``mmu_desc_valid`` (up to 5.3 ps at SS), and
from release 1.1's ``shift`` views by at most 0.5 ps. What sets ``shift``
apart is the 10 ns period and the arcs on ``scan_en``, which the root port
takes from ``ats_checker_shift.sdc``. At the table's smallest slews they
are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``scan_en`` to ``clk``
     - SS
     - TT
     - FF
   * - setup, frozen level
     - 569 ps
     - 404 ps
     - 311 ps
   * - hold, frozen level
     - 174 ps
     - 128 ps
     - 103 ps
   * - setup, ECO level
     - 577 ps
     - 409 ps
     - 314 ps
   * - hold, ECO level
     - 180 ps
     - 133 ps
     - 107 ps

The hold check is large because the clock reaches the registers about
340 ps after the port, while the nearest scan flops see ``scan_en`` after
three buffers. The root port must hold ``scan_en`` that long after each
rising edge of ``clk`` at the port.

Note that the ``minimum_period`` arc on ``clk``
comes from the functional register paths in both modes, and says nothing
about the 10 ns shift clock. It is 1,027.4 ps at SS, 719.0 ps at TT and
595.2 ps at FF on the frozen level, and 1,056.1 ps, 740.1 ps and 605.6 ps on
the ECO level (``func``, estimates, see below).

The ASAP7 platform has a single set of RC rules, with no process corners for
the wires, so the three SPEF files are extracted with the same rules and
are identical. Only the cell delays change with the corner, and they come
from the Liberty of each corner. The sign-off run ``full4`` read the same
wire capacitance (92.12 pF) at SS, TT and FF for the same reason. The SPEF
files hold all 51,033 nets of the frozen level and 51,769 of the ECO level
of release 1.2. On release 1.0's views they matched the finishing stage's
own ``6_final.spef`` of their level in every net's total capacitance (this
was not compared again on the ECO views of releases 1.1 and 1.2). In 48 nets (70 in
release 1.0's ECO) the resistance is split
differently between the branches. The largest change is on the three-pin
net ``u_lookup._00153_``, whose branch to a scan input has 39 ohm here and
0.8 ohm in the finishing stage's file. On every other net the resistance
differs by under 1 ohm in total.

``make handoff-check`` checks each level's views against each other. The
LEF, every Liberty view and every SPEF must have exactly the netlist's
ports, with the same directions, and the GDS must have one top cell named
``ats_checker`` with a label for every port. Each Liberty view must carry its
mode and corner in its library name and its corner's voltage and
temperature (0.63 V and 100 C at SS, 0.70 V and 25 C at TT, 0.77 V and 0 C
at FF), must mark ``clk`` as a clock, and must not be a copy of the other
mode's view. Its shortest and its longest clock-to-output (the first entry
of each rising-edge arc's table) must both fall from SS to TT to FF, so a
view that took a slower corner's delays fails. In both modes they are 418 to
656 ps at SS, 294 to 462 ps at TT and 223 to 355 ps at FF on the frozen
level, and 419 to 672 ps, 295 to 463 ps and 223 to 356 ps on the ECO level
(views of the layouts of commit ba5cd69). Every port has an arc, except those that a mode holds by case
analysis and the 118 that the netlist leaves without logic: 114 bits of
``tl_tx_hdr``, ``tl_tx_prefix`` and ``tl_tx_data`` driven by tie cells, and
the unused inputs ``reg_wdata[31:28]``. Each SDC must create ``clk`` with its
mode's period (1,111 ps or 10,000 ps), hold ``scan_en`` low in ``func``
and leave it free in ``shift``, and name
only ports that exist. The LEF must have obstructions on M1 to M9, and none
on M1 to M5 may overlap the keep-out, which the check takes from the
placement blockage of the level's routed DEF. The ECO level's LEF must also
have the frozen LEF's size and the same shapes for every pin, so that the
ECO's views drop into the root port in place of the frozen ones. On both levels every one of
these holds, and ``make handoff-check-bad`` shows the check failing on a set
of views with one fault of each kind.

Note that both SDC files source the sign-off command's ``sdc.tcl``, which
sets the port budgets against the mean clock arrival, so it must be
installed where they are read.

Some things are not covered by the views. The views have not been compared
with flat timing of the block in the root port. Every Liberty session of
both levels reports that no path runs from an input port into an SRAM or from an SRAM to
an output port, so the port arcs do not rest on the SRAMs' typical-only
model. The ``minimum_period`` arc counts paths between registers, SRAM reads
among them, so its figures above are estimates, as is every figure of the
specification that counts an SRAM's delay or power. The GDS holds no layout
of the SRAMs, which the root port takes from the SRAMs' own views.

The compact derivative
----------------------

The compact derivative ``ats_checker_compact`` is the 1.0 GHz grade's RTL at
the released 0.9 GHz clock (1.111 ns), laid out in a smaller outline for the
root-port slot of the next floorplan. Its function, ports and reset behaviour
at the ports are the grade's, and so the ECO level's, cycle for cycle (ID
revision 8'h02). Port budgets, drivers, loads, layers, reset and scan rules
are those given above. It does not fit the released slot.

The die is 268.272 x 116.64 um (31,291 um2), derived in the Seashore-ATS
specification, section Compact derivative. The keep-out is the same
24 x 20 um area in the northeast corner of the core, and Hand-off views
gives its place. Each port stays on its frozen edge and
layer and in the frozen order along that edge, and the pins are spread along
the new edges. A root port routed to the released levels therefore keeps the
order of its wires and changes only their lengths.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Ports
     - Pin places
   * - west
     - ``tl_rx``, ``tl_tx``
     - the frozen span stretched over y 0.78 to 115.86 um
   * - east
     - ``mmu_*``
     - y 0.78 to 58.86 um, every pin below the hold queue's register files,
       which stand under the keep-out
   * - south
     - ``reg_*``, ``clk``, ``rst_n``, ``scan_*``
     - within 0.26 um of the frozen places, ``clk`` at the middle of the edge
   * - north
     - none
     -

``make handoff-compact``, which ``make handoff`` includes, writes the same
views as for the other levels into ``build/handoff/compact`` from
``build/compact/flow/results``: the GDS, the LEF abstract, the netlist, the
SPEF of each corner, the Liberty views at SS, TT and FF for ``func`` and
``shift``, and the SDC of each mode. It checks them at the 1,111 ps period.
The SDC files are the released ``func`` and ``shift`` constraints as they
stand. The LEF is not held to the frozen one, because the outline and the pin
places are the derivative's own. The views were written and checked once on
the layout of record (``build/compact``, commit 09430d6), and the hand-off
check passed; they are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - 1.0 GHz grade
     - Compact derivative
   * - clock in ``func``
     - 1,000 ps
     - 1,111 ps, the released constraints
   * - outline
     - 268.272 x 136.08 um, as released
     - 268.272 x 116.64 um
   * - pin places
     - the frozen places
     - the frozen edges, layers and order, spread along the new edges
   * - power grid
     - the released M8 and M9 mesh and bump feed points
     - a mesh of 2.0 um straps, and feed points of its own outline (15 VDD
       and 12 VSS pads)
