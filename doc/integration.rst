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
Hand-off views below.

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
each port against that arrival. In the layout of run full3 it comes 340.5 ps
after the ``clk`` pin at SS, 240.4 ps at TT and 183.9 ps at FF.

Keep-out
~~~~~~~~

The 24 x 20 um area in the northeast corner of the core is left for the root
port's process and thermal monitor. The block places no cells and no macros there,
and routes no signals on M1 to M5 across it. Signal wires on M6 and M7 may
cross it.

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

We hand over one set of views for the frozen database and another for the
ECO database. Both come from the routed database of their run, and the ECO
keeps the outline, the pins and the targets, so its views replace the frozen
ones without changes in the root port.

``make handoff`` writes the views of the routed layout into
``build/handoff``. It then checks that every view is there and not empty,
and that the signal pins of the LEF are exactly the ports of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - View
     - File
     - Made from
   * - GDS
     - ``ats_checker.gds``
     - a copy of the merged GDS of the finishing stage. The kit's SRAMs are
       abstract views without layout, so each appears as an empty cell of
       its name.
   * - netlist
     - ``ats_checker.v``
     - a copy of the final Verilog netlist, with scan stitched and without
       filler, decap and tap cells
   * - SPEF
     - ``ats_checker.spef``
     - a copy of the finishing stage's extraction with the platform's
       OpenRCX rules
   * - LEF
     - ``ats_checker.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database.
       It has the outline, the 1,022 signal pins by edge and layer, VDD and
       VSS on M9, and an obstruction over the whole outline on M1 to M9.
   * - Liberty
     - ``ats_checker_ss.lib``, ``ats_checker_tt.lib``,
       ``ats_checker_ff.lib``
     - ``write_timing_model`` at each corner, with the SPEF and the
       ``func`` constraints
   * - SDC
     - ``ats_checker_func.sdc``, ``ats_checker_shift.sdc``
     - copies of the constraints of the two modes

ASAP7 has a single set of RC rules, with no process corners for the wires,
so one SPEF serves SS, TT and FF. Only the cell delays change with the
corner, and they come from the Liberty of each corner.

Each Liberty view is written in a session with only its own corner's
libraries loaded (the RVT and LVT cells and the SRAMs). With several corners
in one session, every view would take the slow corner's clock-to-output and
hide hold misses at the root port. The sessions read a copy of the ``func``
constraints without the ``set_driving_cell`` lines, because the model would
count the clock port's driver into every arc (about 25 ps on ASAP7) and make
hold at the root port look better than it is. The clock is propagated
through the routed tree, so the arcs include this block's insertion delay.
As an example, ``reg_ack`` follows the rising edge of ``clk`` by 453 ps at
SS, 314 ps at TT and 235 ps at FF, at the smallest load of the table.

Note that both SDC files source the sign-off command's ``sdc.tcl``, which
sets the port budgets against the mean clock arrival, so it must be
installed where they are read.

Some things are not covered by the views. The Liberty views describe the
``func`` mode only, and there is no timing view of scan shift. Arcs through
the SRAMs rest on their typical-only model and are estimates. The views have
not been compared with flat timing of the block in the root port. The ECO
views follow once the ECO database exists.
