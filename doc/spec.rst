Seashore-ATS specification
==========================

Seashore-ATS decides which PCIe translated requests from an endpoint may
proceed into the root complex. Under scalable IOV an endpoint sends
pre-translated, PASID-tagged requests, and the block checks each one against
a cache of permissions that the IOMMU fills on demand. It also turns the
IOMMU's invalidation descriptors into Invalidate Requests to the endpoint and
tracks them, so that no write proceeds on a permission that an invalidation in
flight has withdrawn.

One instance sits in each x16 Gen5 root port of our 128-lane server
processor, eight to a chip. The transaction layer is on its west edge and the
root complex fabric toward the IOMMU is on its east edge. The block is one
flat ASAP7 design on one clock (``clk``), with about 50,000 standard cells by
our estimate and 17 SRAM macros. What is seen at its ports and registers is
specified in the Seashore-ATS interface. This document describes how the block
is built to meet it.

The RTL is not frozen yet. The sizes below are planning figures, and the
outline is fixed from the scan netlist at RTL freeze.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - 0.9 GHz (1.111 ns) at SS, 0.63 V, 100 C
   * - Scan shift
     - 100 MHz (10 ns) on the same clock
   * - Clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - Modes
     - ``func`` with ``scan_en`` held low, ``shift`` with ``scan_en`` held high
   * - Checked hits
     - one translated request per cycle (900 M/s)
   * - Hit latency
     - at most 7 cycles from the ingress register to the egress register, as
       the Seashore-ATS interface defines it in section Order
   * - Outline
     - 2:1 rectangle at 52% starting utilization, fixed at RTL freeze
   * - Keep-out
     - 24 x 20 um in the northeast corner
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - SLVT cells
     - at most 25% of all cells
   * - Static IR drop
     - at most 3% of the supply on each rail

The port budgets are given with the timing budgets below.

Full-rate 64-byte writes at x16 Gen5 arrive at about 670 M/s. The block checks
900 M/s, so about a quarter of the lookup slots are free for fills, replays
and sweeps.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Module
     - Job
     - Storage
   * - ``ats_ingress``
     - two-entry skid buffer on ``tl_rx``, and classifies each header as a
       translated request, an Invalidate Completion or other traffic
     - flops
   * - ``ats_lookup``
     - gives one lookup slot a cycle to ingress, a fill install, a replay or
       a sweep step, and forms the set index
     - flops
   * - ``ats_way_pair`` (four)
     - holds ways 2k and 2k+1 with their tag compare, page select and tag
       merge
     - one 256x128 and two 256x64 macros
   * - ``ats_fill``
     - eight MSHRs, fill requests and responses, install, poison count
     - flops
   * - ``ats_sweep``
     - clears the cache entries of an invalidation's range, and all sets
       after reset
     - flops
   * - ``ats_inv_tracker``
     - turns descriptors into Invalidate Requests on ITags, counts
       completions, times out and reports done
     - one 32x46 single-port macro, flops
   * - ``ats_overlap``
     - one range entry per ITag, compared with the request in one cycle
     - about 2,000 flop bits
   * - ``ats_hold_queue``
     - holds requests, keeps their order per ordering ID, releases replays
     - four 32x46 1R1W macros, flops
   * - ``ats_egress``
     - merges the pipeline output, marks denials for Unsupported Request,
       skid buffer
     - flops
   * - ``ats_regs``
     - control, status, counters and the error log on the register port
     - flops

Kit cells and macros are named only in the wrappers ``ats_sram_256x128``,
``ats_sram_256x64``, ``ats_sram_32x46``, ``ats_rf_32x46`` and
``ats_clock_gate``. The kit's simulation models of these macros OR each write
into the old word, drive X without a chip enable, or do not compile. We write
a model for each, named in the sign-off configuration, and S2 uses read data
only when S1 started a read.

The number of ITags (``NUM_ITAGS``, 16 to 32, planned 32) moves the size most,
because each ITag adds an overlap entry that each translated address is
compared with.

Cache organization
~~~~~~~~~~~~~~~~~~

The permission cache has 8 ways and 256 sets. It is keyed by requester ID,
PASID and the 128 KB region of a 48-bit physical address. A line holds read
and write bits for the 32 pages of its region (64 bits). Each tag macro word
holds the tags of two ways, and each data macro holds one way's lines. A tag
way has these fields.

============================== ====
Field                          Bits
============================== ====
valid                          1
requester ID                   16
PASID valid                    1
PASID                          20
region, address bits 47:25     23
spare                          3
============================== ====

The set index is region bits 24:17 XOR a fold of the requester ID to 8 bits.
PASID stays out of the index, so the sets that an invalidation must sweep
depend only on its requester ID and range. For example, an invalidation of
1 MB covers eight 128 KB regions, and the sweep visits eight sets. A range of
more than 256 regions sweeps all 256 sets.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - I0
     - 0
     - ``tl_rx`` registered at the west edge, in the two-entry skid buffer
   * - S1
     - 1
     - classify, form the key and set index, arbitrate the slot, drive
       address and chip enable to all twelve cache macros
   * - S2
     - 2
     - The macros are read. In each pair's channel the tags compare while
       two permission bits are selected from each line. The eight ways are
       merged, the overlap table compares the address with all ranges, and
       the ordering ID is compared with the held entries and the request in
       S3. The hold decision is registered.
   * - S3
     - 3
     - permission verdict, UR mark, hold queue write, MSHR allocate or merge
   * - E
     - 4 and 5
     - egress skid buffer and the ``mmu_eg`` register

A hit leaves after 5 cycles. The page bits are selected from each line while
the tags compare, so only one hit bit and two permission bits per way meet at
the merge. Traffic that is not a translated request runs the same pipeline
without a cache read, which keeps each requester's TLPs in order.

Every port is registered at the edge. An input reaches a flop within a few
gates and an output leaves a flop. No ready fans into the pipeline in the
cycle it arrives. The ingress skid buffer and the egress skid buffer with
credits let a ready be registered before it stops anything, and no accepted
TLP is dropped.

Slot priority
~~~~~~~~~~~~~

Ingress has the lookup slot first. A fill install, a replay or a sweep step
may take the slot from a waiting TLP only while no TLP in the ingress register
has lost two slots. Otherwise they use idle slots. A fill install is a
read-modify-write of a tag word and takes two slots. A TLP therefore waits at
most two extra cycles in I0, and a hit leaves within 5 + 2 = 7 cycles.
``mmu_fill_rsp_ready`` falls while an install has no slot. With no fill,
replay or sweep pending, hits go at one a cycle.

Invalidations
-------------

The tracker accepts a descriptor when an ITag is free. In that cycle it loads
the Invalidate Request into the ``tl_tx`` register and writes the range into
the overlap table, so a translated write in S2 in the next cycle already
compares against it. At the same time it marks stale the MSHRs whose keys
overlap the range, whether or not their responses have come back, and queues a
sweep of the sets that the range covers.

Completions are counted per ITag up to the completion count (0 means 8), and
only from the ITag's target requester ID. The timeout counts from the cycle in
which ``tl_tx`` sends the request, not from acceptance, because ``tl_tx`` may
be held off. An ITag retires when all of these hold:

* its count is complete or it has timed out,
* the sweep of its range has finished,
* every TLP accepted on ``tl_rx`` before the cycle in which the two
  conditions above held has left on ``mmu_eg``, held ones included.

Retiring clears the overlap entry and sends ``mmu_done`` with its status.
The drain is needed because software reuses the pages once it sees
``mmu_done``. A translated read that overlaps the range is not held and may
still sit in the pipeline or the egress skid with the old permission, and a
write that passed S2 before the request was sent may be waiting on
``mmu_eg_ready``.

A timed-out ITag is not reused until the timeout has run once more, so that a
late completion finds no owner. A completion for an ITag that is not
outstanding is dropped and counted. Invalidate Completions never enter the
hold queue. The descriptor layout and the Invalidate Request encoding are
given in the Seashore-ATS interface, section Invalidations.

Holds and fills
---------------

A translated request that misses is held, and so is a translated write that
overlaps an outstanding invalidation. A held request is released only on a
verdict from a fill that was requested after every outstanding invalidation
that overlaps it was sent. A replay therefore passes S2 again, and is held
again when that rule fails. A held request depends only on the fill port and
never on later ingress traffic.

Later TLPs of the same ordering ID (header DW1 bits 31:16) wait behind a held
TLP as PCIe ordering requires, by the rules of the Seashore-ATS interface,
section Order. S2 compares the ordering ID with the held entries and also
with the request in S3, which is not yet written into the hold queue. Without
that bypass a hit directly behind a miss of the same requester would overtake
it.

``tl_rx_ready`` falls while the free hold entries do not cover all TLPs that
are accepted or in flight before S3, plus the ready latency. For example, with
two TLPs in the ingress skid, one each in S1 and S2, and one more accepted
under the registered ready, five free entries are needed to keep the ready
high.

An MSHR lives from its request to its install. At the install each waiter's
two permission bits are copied into its hold entry and the MSHR is freed, so
no MSHR waits on the order of its waiters. A held request that found no free
MSHR is marked as needing one, and a freed MSHR goes to the oldest such
entry. A fill response is taken only when its tag names an outstanding fill
and its echoed key equals that fill's key. Any other response is dropped and
counted. A stale response is not installed, and its MSHR asks again with the
same tag.

The sweep step and the fill install are read-modify-writes of a tag word,
because a word holds two ways and the macro has no write mask. A set whose
read-modify-write is between its read and its write is locked against the
other, and the stale bit is checked again at the install's write. An install
writes the way that already holds the key, else an invalid way, else the way
under the victim pointer. A hold entry is freed when its replay leaves for
egress.

Progress of a held write assumes that overlapping invalidations stop arriving
at some point, because each one forces a fresh fill.

Reset
-----

``rst_n`` is synchronous to ``clk``, because no ASAP7 scan flop has an
asynchronous reset. Reset clears all registers and drops all outstanding
fills, ITags and held TLPs. Every clock gate's enable includes reset, so gated
registers clear too. The sweep then clears all 256 sets, one a cycle, while
``tl_rx_ready`` and ``mmu_desc_ready`` stay low.

``mmu_desc_ready`` stays low for one full timeout after reset, because an
endpoint may still answer an invalidation from before the reset and its
completion must find no owner. A fill response that arrives after reset is
dropped and counted, since no fill is outstanding until the block asks for
one. The register port serves a ``reg_req`` that is high in the first cycle
after reset as a new request, because a master that raised it during reset
would otherwise wait forever. What the IOMMU must do after this block's reset
is given in the Seashore-ATS integration notes.

Late change
-----------

The frozen design counts poisoned fills in POISON_COUNT and installs them
like any other. The ECO, taken after sign-off, stops the install, denies the
waiting requests with UR, and logs the requester ID, PASID and region of the
last poisoned fill. The log needs 68 bits, so it takes the three registers
POISON_LOG_RID, POISON_LOG_PASID and POISON_LOG_REGION, which the frozen map
reserves and reads as zero. The install logic sits beside the data banks, and
its placement region is kept below 50% density so that the ECO, at most 2% of
instances, fits without moving neighbours. Outline, pins and targets stay as
frozen.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 22 22

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - tags
     - 4
     - 16.72 x 84
     - 5,617.9
   * - fakeram_256x64
     - lines
     - 8
     - 16.72 x 42
     - 5,617.9
   * - fakeram_32x46
     - tracker side state
     - 1
     - 6.08 x 11.2
     - 68.1
   * - fakeregfile_32x46
     - hold queue
     - 4
     - 6.08 x 16.8
     - 408.6
   * - Total
     -
     - 17
     -
     - 11,712.5

Of the 50,000 cells we expect about 7,000 scan flops at 0.36 um2 (SDFHx1),
which is about 2,550 um2. The other 43,000 are gates and buffers at about
0.09 um2 on average in this library, which adds about 3,900 um2. We plan on
about 6,400 um2 of cells.

At 52% starting utilization the core is (11,712.5 + 6,400) / 0.52, about
34,830 um2. As a 2:1 rectangle that is about 264 x 132 um (34,848 um2). The
die adds a small margin for the pins, about 2 um on each side, which gives
about 268 x 136 um. These figures hold until the outline is frozen from the scan
netlist at RTL freeze. Outside the macros the core has about 23,100 um2 for
6,400 um2 of cells, which leaves room for sparse channels and the ECO region.

Placement
~~~~~~~~~

Coordinates are in um from the lower left corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Contents
   * - cache bank
     - x 22 to 232, y 48 to 132, flush with the north core edge
     - the four way pairs side by side, with compare, page select and tag
       merge in their channels
   * - west strip
     - x 0 to 22
     - ingress skid and classifier, Invalidate Request register, completion
       intake
   * - south band
     - y 0 to 48
     - lookup and slot arbiter under the middle of the bank, overlap table,
       tracker with its macro west of the table, verdict logic, registers
       near their pins
   * - hold queue
     - east part of the south band
     - the four register files in two facing pairs
   * - east strip
     - x 232 to the east edge, below the keep-out
     - fill MSHRs, egress skid buffer, east port registers
   * - keep-out
     - x 240 to 264, y 112 to 132
     - no cells, no macros, no signal routing on M1 to M5

The cache macros all read on each lookup, and their data meet the tag compare
and way select within the read cycle. The check logic therefore sits among
them, in the channels, and only the merged result travels to the south band.

Cache bank
~~~~~~~~~~

Each way pair is laid out from west to east as its tag macro, a 19 um channel
and its two data macros stacked. The tag macro is mirrored (MY) so that its
pins face east into the channel, and the data macros are R0 with their pins
facing west into the same channel. A pair is 16.72 + 19 + 16.72 = 52.44 um
wide and 84 um tall. Four pairs take 209.76 um, from x 22 to about 232.
Neighbouring pairs abut at their backs, where the macros have no pins.

Macros are placed R0 or MY only, because their signal pins lie on M4 along
one side edge. Macro halos are 2 um, so a channel row is 15 um long. Rows
shorter than 14 um beside a macro get no tap cells, and a 14 um channel (10 um
rows) would fail the tap rule on most channel rows. The channel between the
facing pairs of register files is 19 um for the same reason. There the west
pair is mirrored (MY) so that both pairs face the channel, and the group is
6.08 + 19 + 6.08 = 31.16 um wide and 33.6 um tall.

Keep-out
~~~~~~~~

The root port's process and thermal monitor sits in a 24 x 20 um area in the
northeast corner of the core. The floorplan makes
it a placement blockage and a routing blockage for signals on M1 to M5, so it
takes no cells, no macros and no signal routing on those layers. The east
strip's logic and the east pins stay below it.

Pins
~~~~

The west and east edges carry pins on M4 and M6, which run horizontally, and
the south edge carries pins on M5 and M7, which run vertically. The north edge
has no pins, because the cache bank is flush with it. Pins are split evenly
between the two layers of an edge, and the table compares the pin count with
the edge length on the die (M4 and M5 pitch 0.048 um, M6 and M7 pitch
0.064 um).

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 10 14 20

   * - Edge
     - Ports
     - Pins
     - Layers
     - Length (um)
     - Spacing per layer
   * - west
     - ``tl_rx`` (175), ``tl_tx`` (227)
     - 402
     - M4, M6
     - 136
     - 0.68 um, 14 M4 or 10 M6 tracks
   * - east
     - ``mmu_eg`` (176), ``mmu_desc`` (130), ``mmu_done`` (11),
       ``mmu_fill_req`` (73), ``mmu_fill_rsp`` (138)
     - 528
     - M4, M6
     - 114, below the keep-out
     - 0.43 um, 9 M4 or 6 M6 tracks
   * - south
     - register port (73), ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out`` (19)
     - 92
     - M5, M7
     - 268
     - 5.8 um, 121 M5 or 91 M7 tracks

The east edge is the densest, at one pin in 9 M4 tracks, which leaves room
to spread pins next to their registers in the east strip. ``clk`` is placed
in the middle of the south edge and the register port near the registers.

Clock
-----

``clk`` enters at the middle of the south edge. The tree runs on M5 and M6
with a non-default rule. The SRAM clock pins hang on the register tree rather
than on a separate macro tree, so that the macros that launch S2's data and
the registers that capture it are balanced. We aim at 320 ps insertion and
40 ps skew, and our script measures and records both. No budget depends on
the insertion, because the port budgets count from the mean clock arrival at
the registers.

Clock gates (``ats_clock_gate`` on ICGx1) gate the overlap entries, the MSHRs,
the hold entries' state, the pipeline data registers and the configuration
registers. Their test enable is ``scan_en``. In ``shift`` mode ``scan_en``
turns all gates on, and the wrappers block the SRAM chip enables.

Scan
----

Each flop is a scan flop (SDFH). Its output is QN, so a chain inverts at
each stage, and a chain of odd length shifts out the complement of what went
in. Flops are swapped for scan flops by a database script after the
floorplan, and stitched by location after the first global placement into
eight chains of equal length, from ``scan_in`` on the south edge to
``scan_out``. ``scan_en`` gets a buffer tree. With about 7,000 flops a chain is
about 875 flops long, which takes about 8.8 us to load at 100 MHz.

Power
-----

The grid has these layers:

* M1 and M2 rails along the rows,
* M5 and M6 straps over the rows,
* an M8 horizontal and M9 vertical mesh over the whole block,
* M7 landing straps joining the mesh to the straps below.

Each macro's M4 supply pins are joined by M5 straps over the macro. M7
landing straps, with stacked vias through M6, drop onto those M5 straps at
the M8 pitch. Without them the macro straps would reach the grid only at the
bank's edge, and a data column would see 15 to 40% drop.

The chip's bumps are taken as a 50 um array for each rail over the block,
with 16 um pads, and the drop is analysed with each rail fed at those points.
The drop limit (21 mV at the typical 0.7 V) applies at the workload's power,
with these macro powers.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - fakeram_256x64
     - 8
     - 1.8
     - 14.4
   * - fakeram_256x128
     - 4
     - 3.0
     - 12.0
   * - fakeregfile_32x46 (1R1W)
     - 4
     - 0.8
     - 3.2
   * - fakeram_32x46 (single-port)
     - 1
     - 0.5
     - 0.5
   * - Total
     - 17
     -
     - 30.1

At about 1.3 W/mm2 over the core, about 45 mW of which 30.1 mW is in the
macros, our hand estimate puts the drop near 1.5%, half the limit. The figure
that counts is the analysis at the workload's power.

Logic maps to RVT and LVT. Timing repair may use SLVT up to the cap in the
targets, which keeps the chip's leakage budget. The overlap check is the path
most likely to want SLVT, since it fans each translated address out to about
2,000 flop bits and decides in one cycle.

Timing budgets
--------------

S2 holds the two longest paths of the design. Both end at the registers that
hold the hit result and the hold decision. The setup budget is the period less
the setup uncertainty, 1,111 - 35 = 1,076 ps. From that we also take the 40 ps
of skew aimed at and about 25 ps for the 5% late derate on the logic and
wires, which leaves about 1,010 ps.

The cache path starts at the macro clock pin. The macros have a typical view
only (218 ps clock to read data), which is timed with a 10% derate at all
corners, so this path stays an estimate while the memories have no slow view.
Gate figures are about 35 ps a level, from the slow-corner RVT library at a
fanout of two to four.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cache path step
     - Estimate (ps)
   * - macro clock to read data, 218 ps plus 10%
     - 240
   * - tag compare of 61 bits, XNOR and a four-level AND tree (the 32 to 1
       page select runs in parallel)
     - 180
   * - hit AND permission bit
     - 35
   * - eight-way merge across the four channels, two levels
     - 70
   * - wire from the farthest channel to the verdict logic in the south band
     - 100
   * - verdict and hold decision
     - 70
   * - register setup
     - 40
   * - Total
     - 735

That leaves about 275 ps of the 1,010 ps. The overlap path starts at an S1
register and fans the address out to all entries.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Overlap path step
     - Estimate (ps)
   * - register clock to output
     - 100
   * - fanout of the address to all entries, four buffer levels
     - 150
   * - range and requester ID compare in each entry
     - 180
   * - OR over 32 entries, three levels
     - 100
   * - hold decision
     - 35
   * - register setup
     - 40
   * - Total
     - 605

The port budgets leave most of the cycle inside the block, since the ports
are registered at the edge. Each port is timed with a BUFx4_ASAP7_75t_R driver
and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Edge
     - Ports
     - Outside (ps)
     - Inside, from the mean clock arrival (ps)
   * - west
     - ``tl_*``
     - 400
     - 1,111 - 400 - 35 = 676
   * - east
     - ``mmu_*``
     - 560
     - 1,111 - 560 - 35 = 516
   * - south
     - ``reg_*``, ``rst_n``, ``scan_*``
     - 600
     - 1,111 - 600 - 35 = 476

An output path inside is a register's clock to output (about 100 ps) and a
buffer into the 5 fF load (about 50 ps). An input path is a buffer, a short
wire and the register's setup. The tightest edge, the south, keeps about
300 ps of margin on that count.

Verification
------------

The fill, tracker, hold and replay protocol is model-checked before its RTL
is written, as a message model and a cycle model of the lookup pipeline with
all its tables, the S3 bypass and the set lock. The other units go ahead in
parallel, hardest first (the way pair and the overlap check). At this
revision the models have not been run, and this document records none of
their findings.

A SystemVerilog reference model and a self-checking testbench are written from
this specification and the Seashore-ATS interface by someone other than the
RTL's author. The run ``+test=workload`` sustains hits with egress always
ready and reports ``FIGURE hit_mps`` over at least 1,000 steady cycles. It
then mixes in misses, fills, replays and sweeps, reports the worst
``FIGURE hit_latency_cycles`` over all its hits, and gives the activity for
power. Each run asserts the 7-cycle bound on every hit. Our scripts cover
a scan shift through each chain, a four-state simulation in which no control
output is unknown after reset, the SLVT share, utilization, the keep-out, pin
sides, macro orientation, skew and insertion.
