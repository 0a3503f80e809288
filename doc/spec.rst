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
flat ASAP7 design on one clock (``clk``), with about 38,000 standard cells
after synthesis and 17 SRAM macros. What is seen at its ports and registers
is specified in the Seashore-ATS interface. This document describes how the
block is built to meet it.

The RTL is frozen at commit 7838a80, and its files have not changed since.
From now on an RTL change needs a reason from a report, a review or a failing
test. The outline was fixed from the floorplan after scan replacement (see
Area and outline). The floorplan, clock and power sections describe the
layout as built, and its figures are under Results.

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
     - ``func`` with ``scan_en`` held low, and ``shift`` with ``scan_en`` free
       (see Scan)
   * - Checked hits
     - one translated request per cycle (900 M/s)
   * - Hit latency
     - at most 7 cycles from the ingress register to the egress register, as
       the Seashore-ATS interface defines it in section Order
   * - Outline
     - 2:1 rectangle at 52% starting utilization, frozen with the RTL (see
       Area and outline)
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
     - two-entry skid buffer on ``tl_rx``, classifies each header as a
       translated request (a memory read or write, an AtomicOp or a DMWr
       with AT 10), an Invalidate Completion or other traffic, and
       drives ``tl_rx_ready``
     - flops
   * - ``ats_lookup``
     - gives one lookup slot a cycle to ingress, a replay, a fill install or
       a sweep step, forms the set index, and runs S1 to S3 up to the
       verdict
     - flops
   * - ``ats_way_pair`` (four)
     - holds ways 2k and 2k+1 with their tag compare, page select and
       merge, and keeps the tag word of a read-modify-write until its write
     - one 256x128 and two 256x64 macros
   * - ``ats_fill``
     - eight MSHRs, the fill request register, a one-entry response buffer,
       the install, poison count
     - flops
   * - ``ats_sweep``
     - decodes each invalidation's range, queues up to four sweeps, and
       clears the whole cache after reset and when the queue is full
     - flops
   * - ``ats_inv_tracker``
     - takes descriptors, sends Invalidate Requests on ITags, counts
       completions, times out, waits for the drain and reports done
     - one 32x46 single-port macro, flops
   * - ``ats_overlap``
     - sits inside the tracker, holds one range entry per ITag and compares
       the S2 address with all of them in one cycle
     - about 1,950 flop bits
   * - ``ats_hold_queue``
     - holds up to 32 TLPs with their order pointers and picks replays
     - four 32x46 1R1W macros, flops
   * - ``ats_egress``
     - six-entry skid buffer and the ``mmu_eg`` register, reports each
       departure
     - flops
   * - ``ats_drain``
     - numbers each accepted TLP and tracks which numbers are still inside
     - flops
   * - ``ats_regs``
     - register port, configuration, status and counters
     - flops

The number of ITags (``NUM_ITAGS``, 16 to 32, planned 32) moves the size most,
because each ITag adds an overlap entry that each translated address is
compared with.

Macro wrappers and models
~~~~~~~~~~~~~~~~~~~~~~~~~

Kit cells and macros are named only in the wrappers ``ats_sram_256x128``,
``ats_sram_256x64``, ``ats_sram_32x46``, ``ats_rf_32x46`` and
``ats_clock_gate``. The wrappers connect the macro pins by name. A
single-port wrapper drives the chip enable as the request's chip enable
gated by ``scan_en`` low, and passes the write enable unchanged. The register
file wrapper blocks both its read and its write enable with ``scan_en``,
ties the write mask to all ones and clocks both ports from ``clk``. Shift
patterns pass through the address and data flops, and this keeps them out of
the macros.

The kit's simulation models of these macros OR each write into the old word,
drive X without a chip enable, or do not compile. We keep a model of each
macro of our own, named in the sign-off configuration. They behave as
follows.

=========================== ==================================================
Cycle                       Model behaviour
=========================== ==================================================
write (chip and write       the word is replaced, read data keep their value
enable high)
read (chip enable high,     read data take the addressed word at that edge
write enable low)
disabled                    read data keep their value
register file, read and     the read returns the old word
write of one address at
one edge
=========================== ==================================================

The models drive no X of their own, have no reset or initial contents, use no
system tasks or timing checks, and can be synthesized. S2 uses read data only
when S1 started a read, so a macro's held data are never mistaken for a new
read.

Cache organization
~~~~~~~~~~~~~~~~~~

The permission cache has 8 ways and 256 sets. It is keyed by requester ID,
PASID and the 128 KB region of a 48-bit physical address. Each tag macro word
holds the tags of two ways, way 2k in bits 63:0 and way 2k+1 in bits 127:64,
and each data macro holds one way's lines. A tag has these fields.

============================== ====== ====
Field                          Bits   Size
============================== ====== ====
valid                          63     1
requester ID                   62:47  16
PASID valid                    46     1
PASID (0 without a prefix)     45:26  20
region, address bits 47:25     25:3   23
spare, written 0               2:0    3
============================== ====== ====

A line holds read and write bits for the 32 pages of its region, the read bit
of page p in bit 2p and the write bit in bit 2p+1.

The set index is address bits 24:17 XOR the requester ID's high byte XOR its
low byte. For example, requester 0x0310 at address 0x0_1234_5000 has region
bits 24:17 of 0x1A and a requester fold of 0x03 XOR 0x10 = 0x13, so it uses
set 0x09. PASID stays out of the index, so the sets that an invalidation must
sweep depend only on its requester ID and range. An invalidation of 1 MB
covers eight regions and its sweep visits eight sets. A range of 256 regions
(32 MB) or more sweeps all 256 sets.

An install writes the way that already holds the key, else the lowest-numbered
invalid way, else the way under the victim pointer. There is one victim
pointer for the whole cache, and it advances on every install that evicts.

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
     - The TLP is in the two-entry ingress skid buffer. It is classified,
       its set index is formed, and it competes for the lookup slot.
   * - S1
     - 1
     - Set address and chip enables are registered at all twelve cache
       macros, which read at the end of the cycle. The address page and
       the check of the address against 2^48 are resolved for S2.
   * - S2
     - 2
     - In each pair's channel the tags compare while two permission bits
       are selected from each line. The eight ways are merged, the overlap
       table compares the address with all ranges, and the ordering ID is
       compared with the held entries and the request in S3. The hold
       decision is registered.
   * - S3
     - 3
     - Verdict and UR mark, hold queue write, MSHR allocate or merge, and
       the push into the egress buffer
   * - E
     - 4
     - egress buffer, and the load of the ``mmu_eg`` register
   * -
     - 5
     - ``mmu_eg_valid`` is high

A hit leaves after 5 cycles, counted from the cycle in which it is first in
the ingress register. The page bits are selected from each line while the
tags compare, so only one hit bit and two permission bits per way meet at the
merge. Traffic that is not a translated request runs the same pipeline
without a cache read, which keeps each requester's TLPs in order. Invalidate
Completions also take a slot and are consumed in S3.

Every port is registered at the edge, and every output leaves a flop or is a
constant. Most inputs reach a flop within a few gates. The descriptor port
reaches furthest, because its valid and fields go through the tracker's
acceptance to the ITag state, the overlap table's staging register and the
sweep unit's range register in the cycle they arrive.

Slot priority
~~~~~~~~~~~~~

Each cycle one user gets the lookup slot, in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Order
     - User
     - Condition
   * - 1
     - write of the read-modify-write under way (install or sweep step)
     - no urgent ingress TLP asks for the slot
   * - 2
     - read of a fill install
     - no read-modify-write is under way, and no urgent ingress TLP asks
   * - 3
     - replay from the hold queue
     - an egress credit is free, and no urgent ingress TLP asks
   * - 4
     - ingress TLP
     - an egress credit is free
   * - 5
     - sweep read or full-clear step
     - the slot is otherwise idle, no read-modify-write is under way, and no
       install is under way. A step that has waited 31 cycles moves ahead of
       users 2 to 4 and takes the slot when no urgent ingress TLP asks.

An ingress TLP is urgent when either entry of the skid buffer has waited two
cycles. The wait counts from the cycle the TLP entered the buffer, so a TLP
loses at most two slots, and a hit leaves within 5 + 2 = 7 cycles. With no
fill, replay or sweep pending, hits go at one a cycle.

The sweep's wait counts the cycles in which its next step asks for the slot
and does not get it, and holds while an install keeps the request down. With
``tl_rx`` offering a TLP in every cycle the slot is never idle, so without
the bound a sweep would never finish and its ITag would never retire. With
it, each step gets its read slot at most 32 cycles after it first asks, not
counting the cycles of an install, and its write slot then comes as user 1.

A fill install and a sweep step are read-modify-writes of a tag word, because
a word holds two ways and the macro has no write mask. The read slot takes
the lock, and the write slot, or the release of a sweep step that found
nothing to clear, gives it back. Only one read-modify-write runs at a time, so
no set is read while another read-modify-write is about to write it.

Egress and credits
~~~~~~~~~~~~~~~~~~

The egress skid buffer holds six TLPs. A TLP gets the slot only while the
buffer's count plus the TLPs in S1 to S3 is below six, so a low
``mmu_eg_ready`` never has to stop the pipeline. ``mmu_eg_ready`` is used in
the cycle it arrives only to load the ``mmu_eg`` register and pop the buffer,
and the arbiter sees a registered count. Each ``mmu_eg`` transfer is reported
in the next cycle with the TLP's sequence number, for the drain tracking and
the deny counter.

Admission
~~~~~~~~~

``tl_rx_ready`` is a flop. For the next cycle it is set only when all of
these hold:

* the sweep after reset has ended,
* the skid buffer will not be full,
* the free hold entries number at least the ingress TLPs in the skid buffer,
  in S1 to S3 and accepted in this cycle, plus one for a TLP that the ready
  may admit next cycle,
* the oldest TLP inside and the next sequence number are fewer than 96 apart,
  where the next number does not yet count the acceptance of this cycle.

For example, with one TLP in the skid buffer, one accepted in this cycle and
ingress TLPs in S1 and S3, the ready stays high only while at least five hold
entries are free. Replays do not count, because they already own their
entries. The last condition keeps the drain check from wrapping, because a
held read or a slow fill can keep one TLP inside while many others pass (see
Drain tracking).

Invalidations
-------------

Intake
~~~~~~

A descriptor is taken in the cycle T in which ``mmu_desc_valid`` and
``mmu_desc_ready`` are high. ``mmu_desc_ready`` is a flop, set for the next
cycle when the sweep after reset has ended, an ITag is free, no descriptor is
taken in this cycle, and the ``tl_tx`` register will be free. It is therefore
low in T+1 and stays low until the ``tl_tx`` register has been taken, so the
block takes at most one descriptor every two cycles. A descriptor gets the
lowest free ITag.

The ``tl_tx`` register sits behind one clock gate that is open while
``mmu_desc_ready`` is high. It follows the ``mmu_desc`` port while the ready
is high and holds from T until its transfer, so ``tl_tx_valid`` rises in T+1
and the data before that are meaningless. The RC_ID in the Invalidate Request
is the value at T. The constant fields of the Invalidate Request are tied in
the RTL and are not flops.

The ITag's target requester ID is copied from the ``tl_tx`` register into the
ITag in T+1, and its done ID is written into the side-state SRAM in T+1 (bits
7:0, the other bits written 0 and never read). Of each ITag's own state the
port's valid therefore reaches only the busy and quarantine flags, because the
other flags are cleared at retirement. The descriptor layout and the
Invalidate Request encoding are given in the Seashore-ATS interface, section
Invalidations.

Overlap table
~~~~~~~~~~~~~

At T the descriptor's requester ID, physical page and size bit are loaded
into an ungated staging register. In T+1 the staging register is compared
with the S2 address like an entry, and the entry of its ITag is written from
it through the entry's clock gate. From T+2 the entry itself matches. A
translated write in S2 at T+1 is therefore already held.

An entry holds a valid bit, the requester ID (16 bits), the page number of
the range's base (36 bits) and a span (6 bits), 59 flops in all. The span is
the number of low page bits that the size bit frees: 0 when PS is 0,
otherwise the position of the lowest zero in PADDR plus one, up to 36 (all
ones in PADDR is all of memory). An entry matches when it is valid, the
requester IDs are equal, and every page bit at or above the span is equal.
Keeping the span lets the query decode only six bits per entry, so the hold
decision fits in S2.

A clear at retirement stops the entry matching from the next cycle. The
tracker loads only free ITags, so a load never lands on a valid entry. When a
load and a clear of one ITag fall in the same cycle the load wins, and a
clear in T+1 of an ITag loaded at T still lets the staging register match in
T+1 but nothing after.

Start of an invalidation
~~~~~~~~~~~~~~~~~~~~~~~~

An invalidation counts from the cycle T in which its descriptor is taken.
Every rule that depends on the order of a fill and an invalidation uses that
cycle.

* A translated write whose S2 is in T+1 or later is held when it overlaps the
  range. A write that passed S2 by T keeps its verdict and is covered by the
  drain rule alone.
* A fill is stale when its key overlaps the range and its ``mmu_fill_req``
  transfer was before T. A transfer in T or later is fresh.
* The range is decoded for the fill unit in T+1 and used from T+2. No fill
  response is checked in T+1, so a response taken just then waits one cycle
  and sees the new range.
* A response that was checked and found fresh before T+2 is still installed.
  The sweep waits for that install, and the requests that it wakes count as
  not fresh, so a write among them that overlaps an outstanding invalidation
  asks for a new fill.

Fills and sweeps compare ranges at 128 KB region granularity, so a range
smaller than a region refetches the whole region.

Completions
~~~~~~~~~~~

An Invalidate Completion is counted in the tracker in the cycle after its S3
cycle, because the completion's ordering ID, ITag vector and count are
registered on entry before they fan out to the ITags. A vector bit counts for
an ITag that is outstanding, which means allocated, with its request sent on
``tl_tx``, and neither complete nor timed out, when the completion's ordering
ID equals the ITag's target requester ID. Every other bit is stray, including
bits for a completed ITag that waits for its sweep or drain, for an ITag whose
request is still in the ``tl_tx`` register, and all bits at or above
``NUM_ITAGS``.

Each ITag counts up to the completion count CC of the first completion that
counts, where CC 0 means 8. The stray bits of one completion reach
STRAY_COMPLETION_COUNT two cycles after it is counted, up to 32 at once.

Timeouts and quarantine
~~~~~~~~~~~~~~~~~~~~~~~

A 24-bit prescaler counts down from TIMEOUT.PERIOD and gives a tick every
PERIOD + 1 cycles. A write of TIMEOUT reloads it in the first cycle that sees
the new value. Each ITag has a 5-bit tick count, cleared in the cycle of its
``tl_tx`` transfer. The ITag times out in the first cycle in which the count
is at least TIMEOUT.TICKS and its completions are not complete. With TICKS 0
that is the cycle after the transfer. A completion that reaches CC in the
timeout cycle wins and the ITag completes with status 0. One that counts in
that cycle without reaching CC does not save it.

At the timeout the tick count restarts and keeps counting. A timed-out ITag
becomes free only when it has retired and more than TICKS ticks have passed
since its timeout, which is at least TICKS full periods. A late completion
for it is then stray.

Reset puts every ITag in quarantine with a tick count of 0. The prescaler
starts at zero, so the first tick comes in the first cycle after reset, and
the ITags are free after TICKS + 1 ticks. The quarantine compares with the
current TICKS, and a TIMEOUT write restarts the prescaler but keeps the ticks
counted, so software that writes TIMEOUT early after reset also sets the
length of the quarantine.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - TIMEOUT after reset
     - ``mmu_desc_ready`` first high
   * - the reset value, 0x0810_0000 (TICKS 8, PERIOD 1,048,576)
     - cycle 8 x 1,048,577 + 3 = 8,388,619, about 9.3 ms
   * - written in cycle 1 with TICKS 2, PERIOD 499
     - cycle 1,006, which is the restart in cycle 2 plus two periods of 500
       cycles and four cycles

Cycles count from the first cycle after reset as 0, and the ready never
rises before cycle 256, when the sweep after reset ends. We checked these two
figures in a short directed simulation of the RTL.

Drain tracking
~~~~~~~~~~~~~~

``ats_drain`` gives each TLP accepted on ``tl_rx`` a 7-bit sequence number
and sets its bit in a 128-bit presence vector. The bit clears when the TLP's
``mmu_eg`` transfer is reported, or when it is consumed in S3 as an
Invalidate Completion. The oldest pointer steps over cleared numbers, up to
two a cycle, so it may trail the true oldest TLP by a few cycles, which only
delays a retirement. Egress order differs from acceptance order, because
replays leave after later hits, and the sequence number travels with each TLP
through the hold queue and the egress buffer for that reason.

In the first cycle in which an ITag is both resolved (complete or timed out)
and swept, it records the next sequence number as its snapshot. From the
next cycle it is drained when the block is empty, or when the distance from
the snapshot to the next sequence number, modulo 128, is at least the number
of TLPs inside (next minus oldest). The tracker uses registered copies of the
next number, the count inside and the empty flag. The test equals "the
oldest TLP is at or past the snapshot" while at most 100 TLPs are inside,
also when the oldest pointer jumps. For example, with a snapshot of 40, next
50 and oldest 45, the distance 10 covers the 5 inside, and the ITag is
drained. With oldest 38 it waits. A TLP accepted in the snapshot cycle is not
waited for. The admission limit of 96 keeps the count inside at 97 or fewer.

Retirement
~~~~~~~~~~

An ITag retires when it is drained. Retirements are taken lowest ITag first
and one at a time. In the retirement cycle R the overlap entry is cleared, the
ITag is freed or put in quarantine, and the side-state SRAM is read for the
done ID. ``mmu_done_valid`` rises in R+2, and the next retirement waits until
that report has been taken, so with ``mmu_done_ready`` high there is at most
one retirement every three cycles. A retirement read also waits out a cycle
in which the SRAM writes a new done ID. The ITag can be given out again from
R+1, before its done report has been taken.

A timed-out ITag is counted in TIMEOUT_COUNT at its retirement, together with
its done report of status 1, not at the moment of the timeout. This gives at
most one such event per cycle. The ITag's flags, completion count and drain
state are cleared at retirement, not at acceptance. ITAGS_BUSY counts ITags
from acceptance to retirement and leaves out those in quarantine.

The drain is needed because software reuses the pages once it sees
``mmu_done``. A translated read that overlaps the range is not held and may
still sit in the pipeline or the egress buffer with the old permission, and a
write that passed S2 before the descriptor was taken may still be waiting on
``mmu_eg_ready``.

Sweeps and full clears
----------------------

In T+1 the sweep unit holds the started invalidation and decodes its range to
regions, and in T+2 it queues a sweep. The queue holds four. A sweep visits
every set that the range's regions map to, which is 2^k sets when k of the
region bits 24:17 are free, and all 256 when the range spans 256 regions or
more. In each set it reads the tag word in an idle slot, or after 31 cycles of
waiting in a slot taken from ingress that is not urgent (see Slot priority),
clears every way whose requester ID equals the descriptor's and whose region
lies in the range, whatever its PASID, and writes back only the words that
changed. A set with nothing to clear releases the lock without a write.

An invalidation that finds four sweeps queued, or a full clear waiting, is
covered by a full clear instead. A full clear writes zero to both tag words of
every set, which clears every way of every requester, one set a slot. It
starts when no sweep is active, absorbs the ITags of the sweeps still queued,
and reports all of them when it ends. The sweep after reset is the same full
clear.

No sweep read and no full-clear step is issued while a fill install is under
way, because an install whose response was checked before the invalidation
could otherwise write its line back after the sweep had passed that set. Done
reports go to the tracker one a cycle, lowest ITag first, and the tracker
ignores one for an ITag that is not allocated. SWEEP_BUSY is high
while any of this is pending, the sweep after reset included.

Holds and fills
---------------

Hold decision
~~~~~~~~~~~~~

A lookup is made for a translated request when CONTROL.ATS_ENABLE is 1 and its
address is below 2^48. Any other translated request gets UR in S2 without a
lookup or a fill and is never held for a miss or an overlap, though it can
wait behind a held TLP of its ordering ID. ATS_ENABLE and the address are
judged on the pass on which the TLP leaves.

A request that was looked up is held for its own sake unless it hits and its
line is fresh. A read's line is always fresh. A write's line is fresh when it
overlaps no outstanding invalidation, or when it is a replay whose
invalidation flag is clear and no descriptor was taken in the cycles of its
replay. A request held for its own sake needs a fill. A TLP is also held for
order when S2 finds an older held TLP that PCIe ordering puts ahead of it (see
Order pointers). A held request depends only on the fill port and never on
later ingress traffic.

In S3 a request that missed only because the fill of its own key is being
installed takes its verdict from the response buffer instead. This holds from
the cycle after the response is checked until one cycle after the install's
macro write, provided no descriptor was taken in the two cycles before and
none over its key since the check. Such a request leaves as a hit would,
unless ordering holds it.

Hold queue
~~~~~~~~~~

The hold queue has 32 entries. The TLP (header, prefix, prefix valid and
handle, 173 bits), its sequence number and four class bits are written in S3
into the four 32x46 register files, 184 bits across four words. The state of
each entry is kept in flops.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Entry state
     - Meaning
   * - ready
     - has a verdict source, or needs none (held for order only)
   * - attached
     - waits for the install of the MSHR it is attached to
   * - waiting
     - needs a fill and found no MSHR
   * - invalidation flag
     - an invalidation may have started since its line was fresh
   * - order pointers
     - the youngest older held posted request and, for a completion, the
       youngest older held completion of its ordering ID
   * - tail bits
     - the entry is the youngest held posted request, or completion, of its
       ordering ID

A new entry goes into the lowest free entry, found a cycle ahead. The
invalidation flag is set when the entry needs a fill, when its TLP was not
looked up, or when a descriptor was taken in its S2 cycle. While the entry is
held, every descriptor taken sets it, whatever its range. An install copies
its own flag into the entries it wakes, and that flag is set when a descriptor
was taken in the two cycles before or one over its key since the response was
checked. Every replay reads the cache again, and for a write that overlaps an
outstanding invalidation the hit counts only while the flag is clear. A hold
entry is freed when its replay leaves S3 for egress.

Order pointers
~~~~~~~~~~~~~~

S2 compares the ordering ID (header DW1 bits 31:16) of an ingress TLP with the
held entries whose posted tail bit is set and, for a completion, with those
whose completion tail bit is set. Each ordering ID has at most one of each,
so at most one entry matches. S2 also compares with the request in S3, which
is held in this cycle but not written yet. Without that bypass a hit directly
behind a miss of the same requester would overtake it.

When the TLP is held, its pointers are set to the matching entry, or to the
entry just written for the S3 match. A posted TLP takes over the posted tail
bit, and a completion the completion tail bit. A pointer clears when the
entry it names is freed, and an entry is blocked while either pointer is set.
A held read is nobody's tail, so it blocks nothing. The rules of Seashore-ATS
interface, section Order, follow from this chain: a TLP behind a held posted
request of its ordering ID waits for the youngest one, which waits for the
one before.

Replays
~~~~~~~

An entry can replay when it is not in flight and is either ready and not
blocked, or waiting while an MSHR is free or ATS_ENABLE is 0. One candidate is
picked a cycle ahead, round robin, and its words are read from the register
files into the replay head, which competes for the slot. A replay passes S2
again. It is held again in the same entry when its verdict is still missing,
and otherwise leaves for egress.

A held request whose verdict comes from an install re-reads the cache line at
its replay. That is the line of its own key written by that fill or a later
one. If an invalidation has started since the install and the request is a
write that now overlaps an outstanding invalidation, it is held again and asks
for a new fill. If the line was evicted meanwhile, it asks for a new fill.
Progress of a held write therefore assumes that overlapping invalidations stop
arriving at some point, because each one forces a fresh fill.

MSHRs and fill requests
~~~~~~~~~~~~~~~~~~~~~~~

An MSHR holds a key (requester ID, PASID valid, PASID and region, 68 bits)
and lives from its request to its install. A request that needs a fill in S3
attaches to the MSHR of its key, or allocates a free one. An MSHR whose
install writes in this very cycle is being freed, so a request of its key
finds none and waits for a free MSHR. The fill request register takes the
lowest MSHR that still has to ask, one request at a time.

A held request that finds no free MSHR is marked as waiting. While any entry
waits, new ingress misses do not allocate a freed MSHR. They merge into an
existing MSHR of their key or wait too. Waiting entries are retried round
robin, not strictly oldest first, and with ATS_ENABLE 0 a waiting entry is
retried at once and leaves with UR.

Fill responses
~~~~~~~~~~~~~~

The response buffer holds one response. ``mmu_fill_rsp_ready`` is a flop, low
from the cycle after a transfer until the response is dropped, found stale or
installed, and high again one cycle later. The response is checked in the
first cycle of a full buffer, or one cycle later when a descriptor was taken
just before.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Response
     - Action
     - Counted in
   * - fresh, and its tag names an MSHR that is valid and has sent its
       request but had no answer yet, with a key equal to the echoed key
     - installed
     - FILL_COUNT, at the install
   * - stale, but otherwise as above
     - dropped, and the MSHR asks again with the same tag
     - none
   * - any other
     - dropped
     - FILL_DROP_COUNT

Every checked response with ``mmu_fill_rsp_poison`` high is counted in
POISON_COUNT, dropped and stale ones included. An MSHR is marked stale when a
descriptor's range, decoded in T+2, overlaps its key and its request went out
before T. A stale mark is not applied to the MSHR whose install is under way,
because its response is past its check. An MSHR whose request has not gone
out yet asks after the descriptor anyway.

Installs
~~~~~~~~

An install takes a read slot for the set's tag words, chooses its way when the
tags come back in S3, and takes a write slot, which writes the tag word with
the new tag in its half and the line into the chosen way's data macro. In the
cycle after the write slot, when the macros write, the MSHR is freed, each
attached hold entry becomes ready with the install's invalidation flag, and
FILL_COUNT counts. With free slots, the macro write comes about seven cycles
after the response transfer, and the ready returns two cycles after it.

Registers
---------

The register inputs are sampled at the edge. A request is served in the first
cycle in which the sampled ``reg_req`` is high and ``reg_ack`` is low, so a
request that rises in cycle 0 is served in cycle 1 and ``reg_ack`` is high
from cycle 2. ``reg_ack`` falls one cycle after the sampled ``reg_req`` is
low. ``reg_rdata`` is loaded only on a read and holds otherwise. TIMEOUT
keeps bits 27:0, CONTROL bit 0 and RC_ID bits 15:0, so ``reg_wdata[31:28]``
is never used.

Events are registered once in ``ats_regs`` before they reach their counters,
and a clear wins over an event that reaches its counter in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Event
   * - HIT_COUNT
     - S3 of a TLP's first pass, when a lookup was made and it hit or took
       the verdict of its key's install. A write held for an overlap counts
       as a hit.
   * - MISS_COUNT
     - S3 of a TLP's first pass, when a lookup was made and it missed
   * - DENY_COUNT
     - the ``mmu_eg`` transfer of a TLP with ``mmu_eg_ur`` high, reported
       one cycle later
   * - FILL_COUNT
     - the cycle in which an install writes the macros
   * - POISON_COUNT
     - the check of a response with poison high
   * - FILL_DROP_COUNT
     - the check of a response that is dropped by tag or key
   * - STRAY_COMPLETION_COUNT
     - the stray bits of a completion, two cycles after it is counted
   * - TIMEOUT_COUNT
     - the retirement of a timed-out ITag

A TIMEOUT write restarts the prescaler with a pulse in the first cycle that
sees the new value. CONTROL, RC_ID and TIMEOUT, each counter and the read
data register have a clock gate each.

Reset
-----

``rst_n`` is synchronous to ``clk``, because no ASAP7 scan flop has an
asynchronous reset. A cycle is in reset when the edge that starts it sampled
``rst_n`` low. Every ready is then low. Every flop holds its reset value from
the first cycle in reset, and the gated registers of three units from the
second (see Clock gates in reset). The first cycle after reset, cycle 0,
starts at the first edge that samples ``rst_n`` high. Reset drops all
outstanding fills, ITags and held TLPs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Event
   * - last cycle in reset
     - ``rst_n`` is already high at the input, and the first full-clear step
       (set 0) gets the slot
   * - 0
     - ``mmu_fill_rsp_ready`` is high, every valid is low, and the first
       timeout tick comes
   * - 0 to 254
     - sets 1 to 255 are cleared, one a cycle
   * - 256
     - ``tl_rx_ready`` is high, and so is ``mmu_desc_ready`` when the ITags'
       quarantine has ended
   * - 8,388,619
     - ``mmu_desc_ready`` is high when TIMEOUT keeps its reset value (see
       Timeouts and quarantine)

``mmu_desc_ready`` stays low for one full timeout after reset, because an
endpoint may still answer an invalidation from before the reset and its
completion must find no owner. A fill response that arrives after reset is
dropped and counted, since no fill is outstanding until the block asks for
one. The IOMMU discards every fill request and response from before the reset
before it takes a new fill request, so no old response can match a new
request's tag and key. The register port serves a ``reg_req`` that is high in
the first cycle after reset as a new request, because a master that raised it
during reset would otherwise wait forever. What the IOMMU must do after this
block's reset is given in the Seashore-ATS integration notes.

Clock gates in reset
~~~~~~~~~~~~~~~~~~~~

Every clock gate's enable includes reset, so gated registers clear too. In
``ats_inv_tracker``, ``ats_overlap`` and ``ats_regs`` every gate enable and
every gated register's data come from flops only, reset included. Each of
these modules keeps a registered copy of reset (``in_reset``) for that. A
cycle-based simulator such as Verilator can let an enable that follows an
input port take its new value at the same edge, and a gate's latch then keeps
the old enable while its registers take the new data. The gated registers of
these three modules therefore clear one cycle after ``rst_n`` falls and are
still clear in the first cycle after reset. ``rst_n`` is held low for at
least 16 cycles, so none of this is visible. The other units put ``rst_n`` and
port handshakes into their gate enables directly, and the testbench drives
every input at the falling edge of ``clk``.

Late change
-----------

The frozen design counts poisoned fills in POISON_COUNT and installs them
like any other. The ECO, taken after sign-off, stops the install, denies the
requests that wait on the fill, and logs the requester ID, PASID and region
of the last poisoned response in POISON_LOG_RID, POISON_LOG_PASID and
POISON_LOG_REGION, which the frozen map reserves and reads as zero. The key
needs 68 bits, more than one register holds. What the ECO level does at its
ports and registers, including every case in which a poisoned response meets
another event, is given in the Seashore-ATS interface, section Poisoned-fill
ECO. Outline, pins and targets stay as frozen, and the ECO may touch at most
2% of the instances.

The frozen RTL stays as it is, so that the build still makes the frozen
database. The ECO's RTL is the frozen RTL with a patch applied to a copy
(``make eco-src``), and the ECO itself is a script on the routed frozen
database that adds the changed logic and leaves the rest in place. We kept
the change to a few units and to registers whose inputs are already near
each other, so that the script copies small cones.

The patch is written for that script. Where the ECO changes a frozen
register's input, the patched RTL leaves the frozen expression as it was and
puts the change beside it in a kept wire (``(* keep *)``): the poisoned skip
of the install sequence and the idle phase with a poisoned response, the S2
denial of a poisoned replay, the UR of a lookup served by the poisoned line,
the new revision bit and the log read data. The script then puts the frozen
input through an AND or OR gate with that wire, which the solver proves equal
to the patched input, and builds only the wire's own logic. Where the frozen
input ends in an AND gate with the synchronous reset, which comes late through
its buffer tree, the new gate goes in front of that AND's other input, so that
the reset's paths keep their length. The poisoned skip is built from a kept
copy of the frozen next phase, whose low bit the script finds in the layout.
The hold-queue flags and the fill event register's input take the reset in
their own copied gates, and the script connects each new load of the reset's
tree to the tree net nearby with the most setup slack. The ECO's cells go into
the ECO room, a box beside the data banks next to the fill and install logic
(see Placement), which is kept below 50% density so that the ECO fits without
moving neighbours.

Design
~~~~~~

The check of a response is unchanged, so a poisoned response that is dropped
or stale is handled as before. Only the install of a fresh response changes
when its poison bit, kept in the response buffer, is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - ``ats_fill``
     - A poisoned response that passes the check goes straight to the commit
       cycle, without the read and write slots, so the cache macros are
       never written. The commit frees the MSHR and wakes its hold entries
       as an install does, and the buffer is released in the next cycle.
       The victim pointer does not move, and FILL_COUNT does not count.
       While a poisoned response waits in the idle phase, the victim select
       (``target_victim``) is cleared; only the poisoned commit reads it
       before the next install's WAIT phase loads it again.
       While the response is handled, a request that meets its line in S3
       (see Hold decision) is marked to leave denied (``line_poison``).
   * - ``ats_egress``
     - The UR bit of a slot is also set by ``line_poison``, so that such a
       request leaves with UR as a request denied by its permissions does.
   * - ``ats_hold_queue``
     - Each entry gets a poison flag, set by a wake from a poisoned commit
       and cleared by the reset. At allocation the flag is loaded from
       ``line_poison``, and a requeue with ``line_poison`` sets it, so that a
       request that met the poisoned line in S3 but is held for order stays
       denied. The flag of the replay head goes out with the replay.
   * - ``ats_lookup``
     - The flag travels with the replay through S1 and S2. In S2 it clears
       the lookup enable, so that the replay is not held for a fill and asks
       for none, and it sets UR. A woken entry is never blocked, so the
       replay leaves.
   * - ``ats_regs``
     - A 68-bit log register behind its own clock gate is loaded from the
       response buffer in the cycle in which POISON_COUNT's event register
       is high. Its enable and data come from flops, as section Clock gates
       in reset requires for this unit. The log register has no reset; a
       valid flag, cleared by the reset and set with the first load, makes
       the three log addresses read zero until then. The read data take the
       three new addresses, and the ID revision becomes 8'h02.

The poisoned commit comes in the cycle after the check, and the replays of
the woken entries compete for the slot from the cycle after that. A request
in S3 that misses in the two cycles of the commit and the release sees the
response as "being installed" and leaves denied, as a request that meets an
ordinary install takes its verdict from it. When it is held for order behind
an older held TLP of its ordering ID, it keeps the denial in its entry's
poison flag, because its replay would otherwise look up the cache again and
could hit the line from before an invalidation that the sweep has not yet
cleared.

The flag enters S2 through the lookup enable, which is decoded from flops,
and not through the tag compare or the permission bits, so it stays off the
cache path of Timing budgets. The response buffer already holds the key for
the log, and the log loads a cycle after the check, when the buffer cannot
have been refilled.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Registers
     - Flops
     - Change
   * - hold entry poison flags
     - 32
     - new
   * - S1 and S2 poison flags
     - 2
     - new
   * - poisoned-fill log and its valid flag
     - 69
     - new, the log with one clock gate
   * - fill phase, victim select
     - 4
     - next state
   * - S3 fill, hold, lookup and UR
     - 4
     - input logic
   * - fill event register
     - 1
     - input logic
   * - register read data
     - 32
     - input logic
   * - UR bit of the egress slots and register
     - 7
     - input logic

The ECO level's routed layout (run eco_full7) is generated by
``make picture`` in the same way as the frozen one. The ECO's new gates
(``eco_cell_*`` and ``eco_patch_*``) are magenta, and its new registers carry
the names of their units.

.. image:: layout_eco.png
   :alt: Routed ECO layout with cells by unit and the ECO's gates in magenta

Verification
~~~~~~~~~~~~

The reference model and the testbench take the change as patches too. The
model denies the requests taken up to a poisoned response that passes its
check, installs nothing for it, and holds every read of the log registers to
the timing of the Seashore-ATS interface. The ECO level has its own design
description with the frozen bench runs. Sign-off takes at most twelve runs, so
the ECO level's ``+test=poison`` is the poisoned-fill test, in place of the
frozen poison run. It is written from the interface, section Poisoned-fill
ECO. It checks one poisoned response with several waiting reads and writes of
one requester, a later request to the key, which must ask for a new fill, a
poisoned response to a stale fill, a poisoned fill while an invalidation
overlaps the key and one with an invalidation taken after the check, two
poisoned fills in a row, a log read in each cycle around the write of the log,
a request of the key taken in each of the cycles just before the response, a
poisoned fill in a full set, after which the next install must evict the way
under the unmoved victim pointer, a reset while a poisoned response is
handled, and a read of each log register in the first cycle after reset. It
goes on with random traffic in which 40% of the responses are poisoned, then
writes taken in the two cycles before a poisoned response while they overlap
an outstanding invalidation, a full hold queue of 32 requests of one key on a
single fill whose response is poisoned, and writes of a key that wait for a
fill tag and replay into the cycles in which the key's poisoned response is
handled, so that they are held again. Every request in the last two cases
must leave with UR 1.

Its cases across a reset were written from the interface's sections Reset
and Fills. A poisoned response to a fill with three waiting requests is
offered first in reset cycle 0, 8 or 19 and held valid through the release,
or offered in the last cycle before the reset, while the block still holds
the response before it, so that it stays on the port through the reset. Poisoned responses with no
fill outstanding are offered first in cycles 0 to 3 after the reset, one
pair back to back across it, and one unpoisoned response across it for
contrast. Each case checks that nothing is taken while reset is asserted,
that the response is taken in the first cycle it is offered after the
reset, that nothing is installed (the key misses later and asks for exactly
one fill), that no waiter from before the reset leaves, and that the poison
count, the dropped-fill count and the three log registers read as the
interface gives them. ``+test=poison_reset`` runs these cases alone. The
testbench does not observe a transfer in the last cycle before a reset, so
no case lets one happen there.

The test must fail on the frozen RTL and netlist and pass on the ECO's.
``make eco-test-frozen`` and ``make eco-test-frozen-rtl`` pass only when it
fails on the frozen design at the waiters of the first poisoned fill, and
``make eco-test-eco`` and ``make eco-test-rtl`` when it passes on the ECO
level. The ECO level has its own sign-off configuration with the same
limits.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - whole sign-off run eco_full7 of the ECO level, bench
     - all 12 runs pass, 11.4 s of simulation, ``hit_mps`` 900 and
       ``hit_latency_cycles`` 7 as frozen
   * - the same run, coverage and mutants
     - 100% of lines and 99.8% of branches, 28 of 30 mutants and 18 of 20
       in control logic caught. The four survivors lie in frozen code.
   * - ``make eco-hand-mutations``
     - each of the twelve mutations fails at least one run, and the
       unmutated RTL passes all three
   * - ``make eco-test-rtl``
     - passes
   * - ``make eco-test-frozen-rtl`` and ``make eco-test-frozen``
     - the test fails on the frozen RTL and the frozen routed netlist at the
       waiters of the first poisoned fill, as it should

The ECO netlist's run belongs to the ECO stage and is not listed here.

``make eco-hand-mutations`` applies twelve mutations of the ECO logic to the
patched RTL and runs each through the poison, random (seed 1) and registers
runs: the poisoned line's UR (in the fill unit and in the egress slots), the
skipped install, the victim select, FILL_COUNT, the log's clock gate, the S2
lookup mask, the S2 UR term, the poison flag's load at allocation and its
set at a requeue, and the log's valid flag (its reset, and its use in the
read data). Each must fail at least one run, and the unmutated RTL must pass
all three. The cases of requests just before the response and of a full set
were added, on an earlier form of the patch, for the line mask and the
victim pointer, which the test missed before, and the case of writes held
again for the requeue's set, which no run reached before.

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

The outline was frozen from the floorplan after scan replacement, where the
netlist holds 38,118 standard cells (taps aside) with 6,352 um2 of area. The
core takes cells and macros at 52% starting utilization:

* (6,352 + 11,712.5) / 0.52 = 18,065 / 0.52, about 34,740 um2,
* as a 2:1 rectangle, 263.6 x 131.8 um,
* rounded to the site and row grid, 4,888 sites of 0.054 um by 488 rows of
  0.27 um, which is 263.952 x 131.76 um (34,778 um2, 51.9% starting
  utilization).

The die adds a margin of 2.16 um (eight rows) on each side for the pins, and
measures 268.272 x 136.08 um (36,506 um2). Outside the macros the core has
about 23,000 um2 for 6,352 um2 of cells, which leaves room for sparse
channels and the ECO room.

Placement
~~~~~~~~~

Coordinates are in um from the lower left corner of the die, as in the
layout database. The core starts at 2.16 um on both axes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Contents
   * - cache bank
     - x 22 to 231.76, y 49.44 to 133.92, flush with the north core edge
     - the four way pairs side by side, with compare, page select and tag
       merge in their channels
   * - west strip
     - x 2.16 to 22
     - part of the overlap table and the lookup
   * - south band
     - y 2.16 to 49.44
     - registers, tracker and overlap table in the west, next to the
       register port, then the lookup, drain, fill and ingress logic
   * - tracker macro
     - x 40, y 12, mirrored
     - side state, west of the tracker logic
   * - hold queue
     - x 182 to 213.16, y 8.016 to 41.616
     - the four register files in two facing pairs
   * - east strip
     - x 231.76 to the core's east edge, below the keep-out
     - part of the egress and hold queue logic
   * - keep-out
     - x 242.112 to 266.112, y 113.92 to 133.92
     - no cells, no macros, no signal routing on M1 to M5

The cache macros all read on each lookup, and their data meet the tag compare
and way select within the read cycle. The check logic therefore sits among
them, in the channels, and only the merged result travels to the south band.

Placement is guided only by three partial blockages, which hold the global
placer to a density cap in a box. The legalizer takes any blockage as a full
one, so they are removed after global placement, and the later steps keep
roughly the density that they left.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - Blockage
     - Box (um)
     - Cap
     - Purpose
   * - ECO room
     - x 140 to 180, y 14 to 49.44
     - 35%
     - room for the late change beside the data banks
   * - passage under the register files
     - x 180 to 215.16, y 2.16 to 8.016
     - 10%
     - M2 and M4 for nets that cross the hold queue
   * - passage over the register files
     - x 180 to 215.16, y 41.616 to 49.44
     - 10%
     - as above

The ECO room lies under way pair 2's channel and data macros and west of the
hold queue, where the fill and install logic had settled without guides. Its
box is set once in ``flow/eco_room.tcl``, which the placement and the routed
floorplan check both read. Its density is the area of the standard cells
inside the box over the free row area inside it (1,365.3 um2), and the
routed check fails above 50%. In run place3 it is 20.8% (2,525 cells, 284.6
um2), so the late change has about 400 um2 before it reaches 50%. The
register files obstruct M1 to M4, so M6 is the only horizontal layer across
them, and the passages give the south band's east-west nets M2 and M4 just
below and above them.

The logic has no regions. We placed each unit in a region of its own (the way
pairs in their channels, the ingress skid in the west strip next to the
``tl_`` pins, the hold queue beside its register files, the fill and install
logic in the ECO room), and each cost timing or routing, as the placement
record shows. A fenced unit is spread over its whole region, so the fill logic
in the ECO room lost 60 ps inside itself and on its way to the hold queue.
With the ingress in the west strip the rest of the south band moved too, and
the install path to every tag macro came out 198 ps short. The hold queue
beside its register files crowded that corner, where the egress and ingress
also sit, and the global route overflowed there by 6,778 tracks. The placer
therefore keeps its own choice, which in run place3 is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Where it lies, and why
   * - way pairs
     - In the channels, but pair 0 has 361 of its 615 cells in pair 1's
       channel and pair 3 has 434 of 619 in pair 2's. Channel 0 is taken by
       the lookup (954 cells) and the overlap table (429), and the tag merge
       that the pairs feed lies in channels 1 and 2.
   * - ingress skid
     - South band, x 160 to 240 and y below 25, around the hold queue's
       register files, as in run full3. ``tl_rx`` crosses most of the die
       from the west pins to its first flop, and meets timing at sign-off.
   * - hold queue
     - East strip and the south-east corner (3,843 of 4,741 cells at x 240
       to 266, y 25 to 92), next to the egress and the east pins, with 186
       cells in its register files' channel and 129 in pair 3's.
   * - fill and install
     - South band, x 100 to 180, west of and partly in the ECO room, with
       205 cells in pair 2's channel and 128 in the east strip by the fill
       port.
   * - egress
     - South-east, x 160 to 266 and y below 50, by the east pins.
   * - tracker, overlap table
     - South band, x 0 to 120, around the tracker macro, and the west part
       of channel 0.
   * - registers
     - South-west corner, x 0 to 40, by the register port.

The channel counts take each cell by its centre and come from the routed
floorplan check, which lists the cells of every channel by unit.

The picture shows the routed frozen layout of run full7 with its cells
coloured by unit. It is generated by ``make picture``
(``doc/layout_picture.py``) from the routed DEF, which gives the cells,
macros, pins and keep-out, while the ECO room's box comes from
``flow/eco_room.tcl``, because the partial blockage that marked it is gone
after global placement. A cell's unit is the first part of its instance name
(``u_inv_tracker.u_overlap`` for the overlap table, and the drain with the
tracker and the sweep). The greys are the clock tree, the buffers and gates
of repair and of the port and scan enable buffering, the filler, tap and end
cap cells, and the 4,979 cells that synthesis left in the top module with no
unit in their names. Each pin group has a lane of its own outside its edge.

.. image:: layout.png
   :alt: Routed frozen layout with cells by unit, SRAM macros, keep-out, ECO room and pins

Cache bank
~~~~~~~~~~

Each way pair is laid out from west to east as its tag macro, a 19 um channel
and its two data macros stacked. The tag macro is mirrored (MY) so that its
pins face east into the channel, and the data macros are R0 with their pins
facing west into the same channel. A pair is 16.72 + 19 + 16.72 = 52.44 um
wide. Four pairs take 209.76 um, from x 22 to 231.76. Neighbouring pairs abut
at their backs, where the macros have no pins.

The tag macro and the upper data macro are flush with the north core edge.
The lower data macro stands 0.48 um (ten M4 tracks) below the upper one, so
the data column is 84.48 um tall and the bank's bottom edge is at y 49.44.
When the two data macros abutted, the lower one's M4 obstruction reached its
top edge, and the upper one's lowest pin (``rd_out[0]``, 48 nm above its
bottom edge) had no legal way out, so the router left shorts there.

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

``clk`` enters at the middle of the south edge. The tree builder works with
BUFx12 and BUFx8 only. A branch on a weaker buffer came late on the routed
layout, because the placement estimates underrate such a buffer's delay. The
tree is routed on M5 and M6, and its trunk nets, which reach no register
directly, get a non-default rule of double spacing at the default width. The
kit's width tables have no double width on M5 or M6 (M5 goes from 0.024 to
0.12 um), and the router drops a rule whose width is off the table, spacing
and all. With the spacing rule alone it kept the rule on all but 46 um of the
trunk wire. Sign-off does not check this spacing.

The tree builder gets a skew bound of 20 ps. Without one it spends skew on
timing and balances the subtrees behind clock gates against the rest only in
whole buffer steps, which left the egress slots 23 ps after the latest
ungated register. It keeps 50 ps of any bound for what legalizing and routing
may add, so every bound below that gives the same plainly balanced tree.

Before the tree is built, every clock gate with more than 32 registers is
split. Its registers are grouped by place, each group gets a copy of the gate
with the same enable and test enable, and the copy stands at the centre of
its group. 62 of the 138 gates are split into 202, so the layout has 278
gates, and nearly every gated group hangs one buffer level below its gate,
as the ungated leaves do. For example, each egress slot's gate, which clocks
181 registers over 96 x 38 um, becomes six gates of 19 to 48 registers.

The 21 SRAM clock pins hang on the register tree rather than on a separate
macro tree, so that the macros that launch S2's data and the registers that
capture it are balanced. They are taken off ``clk`` before the tree is built
and put back afterwards, each on a short chain of BUFx8 cells (one every
30 um at most) from a net of the ungated register tree, with the last buffer
just outside the macro's halo by its pin. The tap is picked by trial timing.
A rough model ranks the points of the tree, the eight best are built in place
and timed, and the chain that lands nearest the target is kept. The last
buffer's size is then tuned the same way. A tap takes at most two chains,
because a leaf net that once carried all eight register file chains became
so slow that the five clock gates on it came 15 to 25 ps late. The target is
the mean register arrival less 10 ps, which eases both the read path out of
the macros and the hold checks at their inputs.

These choices rest on placement estimates, and the routed wires move the
arrivals by up to 30 ps, so the clock is tuned once more after detailed
routing, on extracted wires (``flow/clock_tune.tcl``).

1. Each register group (the registers on one leaf net) whose mean arrival is
   more than 8 ps from the mean of all registers tries every size for the
   cell above it, where that cell drives only leaf buffers, and then for its
   own driver. Buffers go from BUFx4 to BUFx24 and gates from ICGx1 to
   ICGx5. The size that brings the group nearest the mean is kept, as long as
   the registers' clock slew stays within 45 ps at SS. The changed nets are
   routed again, which moved some groups by up to 10 ps, and the groups are
   sized once more on the new wires. In the final layout 209 cells were
   resized in the first round and 41 in the second, 240 cells in all, 24
   of them gates.
2. Each SRAM chain tries every buffer size from BUFx2 to BUFx16f, and a chain
   that stays more than 5 ps early gets one more buffer beside its last. Four
   chains have the extra buffer.
3. The changed nets are routed again. The step has moved clocks after the
   last hold repair, and with them the register that the port delays count
   from, so the constraints are read again and hold is repaired on the
   extracted wires with a 4 ps margin (608 buffers in the final layout). Slew
   and capacitance are then repaired on the routed wires, and the changes
   routed.

The constraints are read again after the tree is built, and again before the
repairs at global routing. The port delays count from the register nearest
the mean clock arrival, and that register moves as cells are placed and
resized after the tree, so reading them again picks it as sign-off will. The
``scan_en`` and test-enable trees are repaired at the clock tree stage too
(see Scan).

We aimed at 320 ps insertion and 40 ps skew. Our clock script measures both
at SS on the routed layout, with the SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure (frozen layout of run full7)
     - Aim
     - Measured
   * - insertion, mean
     - 320 ps
     - 338.7 ps (326.4 to 357.6 ps)
   * - skew, our script, with the SRAM pins
     - 40 ps
     - 31.3 ps
   * - skew, our script, registers only
     - 40 ps
     - 29.2 ps
   * - skew, sign-off
     -
     - 28.9 ps

The skew meets its aim. The insertion is 19 ps over its aim, because the
balanced tree is a level deeper than the first one, with 1,046 buffers in
the final layout against 572. No budget depends on the insertion, because the port budgets
count from the mean clock arrival at the registers. How the skew came down
from 72.5 ps is told in the run records of the gate copies, the skew bound
and the register groups, and how the layout of the mended RTL lost and
regained it in the run record Frozen clock tree: SRAM chains spread over
their taps, and a second sizing round.

Clock gates (``ats_clock_gate`` on ICGx1) sit in front of the wide
registers that load seldom. Their test enable is ``scan_en``. In ``shift``
mode ``scan_en`` turns all gates on, and the wrappers block the SRAM chip
enables. With 32 ITags the RTL has 138 gates, which the layout splits into
278 (see above).

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Unit
     - Gated registers
     - Gates
   * - ``ats_ingress``
     - the two skid entries
     - 2
   * - ``ats_lookup``
     - TLP data of S1, S2 and S3
     - 3
   * - ``ats_way_pair``
     - the tag word of a read-modify-write, one a pair
     - 4
   * - ``ats_egress``
     - six buffer slots and the ``mmu_eg`` data register
     - 7
   * - ``ats_fill``
     - the response buffer and the eight MSHR keys
     - 9
   * - ``ats_hold_queue``
     - the ordering ID of each entry
     - 32
   * - ``ats_sweep``
     - four queue slots
     - 4
   * - ``ats_inv_tracker``
     - the ``tl_tx`` register and each ITag's target requester ID
     - 33
   * - ``ats_overlap``
     - one entry each
     - 32
   * - ``ats_regs``
     - CONTROL, RC_ID, TIMEOUT, eight counters and the read data
     - 12

Scan
----

Each flop is a scan flop (SDFH). Its output is QN, so a chain inverts at
each stage, and a chain of odd length shifts out the complement of what went
in. Flops are swapped for scan flops by a database script after the
floorplan, and stitched by location after the first global placement into
eight chains from ``scan_in`` on the south edge to ``scan_out``. The final
netlist has 9,694 scan flops, in six chains of 1,212 and two of 1,211, and
the two odd chains invert. A load takes 1,212 cycles, about 12.1 us at
100 MHz.

``scan_en`` gets a buffer tree. The flow times the ``func`` mode only, where
case analysis holds ``scan_en`` and the clock gates' test enables low, so no
repair in the flow sees their slew, which sign-off still holds to the limit,
and placement estimates read these long nets about a third faster than the
routed wires. At the clock tree stage the cone is routed globally on trial
and repaired for slew with the case analysis lifted and the ``scan_en``
tree's buffers freed.

Sign-off times two modes on the one clock. The ``shift`` mode leaves
``scan_en`` free, so that a scan test's whole sequence is timed at the shift
clock: the shift itself, the capture, and the switch of ``scan_en`` between
them. Its arcs run from the ``scan_en`` port, with the south edge's budget
of 600 ps, through the buffer tree to the select pin of every scan flop, to
the test enable of every clock gate, and through the SRAM wrappers' enable
blocks to the macros' chip enables.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Mode
     - Period
     - Held by case analysis
     - Timed
   * - ``func``
     - 1,111 ps
     - ``scan_en`` low
     - every functional path, and the scan inputs' own setup and hold
       checks, which the scan flops' Liberty keeps at any ``scan_en``
   * - ``shift``
     - 10,000 ps
     - nothing
     - the functional and shift paths, and every path from ``scan_en``

The capture in ``shift`` runs at the shift clock too. A tester that
captures at the functional clock relies on the ``func`` mode's timing of
the same paths, and on ``scan_en`` settling within one shift period.

Power
-----

The grid has these layers:

* M1 and M2 rails along the rows,
* M5, M6 and M7 straps over the rows, a VDD and VSS pair every 5.4 um,
* an M8 horizontal and M9 vertical mesh over the whole block, a pair every
  6.25 um.

At that M7 pitch both nets cross even the 6 um wide register files and the
tracker macro. The mesh pitch puts two straps of each net under every 16 um
bump pad in both directions.

Over each cache macro, M5 straps every 2.7 um join the macro's M4 supply
rails, and M6 landing pieces every 12.5 um carry stacked vias up to the M7
straps that cross the macro. Without them the macro straps would reach the
grid only at the bank's edge, and a data column would see 15 to 40% drop.

The four register files and the tracker macro get a denser grid, with M5
straps every 1.08 um and M6 straps that meet the M7 strap of each net over
the macro. The M6 straps lie on the rows of the core's M6 straps, a pair
every 5.4 um, because M6 is the only horizontal layer across these macros
and the south band's nets cross the hold queue's register files there. At
their first pitch of 1.536 um they took half of M6 over the register files,
and the global route overflowed on them. The analysis adds each register
file's Liberty clock power, about 4.8 mW at 0.9 GHz, to the 0.8 mW of the
table below, so each draws about 5.6 mW from about 6 x 17 um. With the cache
macros' grid each reached M7 through a single via, and with that grid and a
12.5 um mesh the first whole sign-off read 11.5% drop there.

The chip's bumps are taken as a 50 um array for each rail, VDD centred on the
block and VSS offset by half a pitch both ways, with 16 um pads. The pads
that lie wholly over the block, 15 for VDD and 12 for VSS, feed their rail at
three points along each M9 strap under them. These feed points are generated
from the final DEF at each build, so they follow the mesh. The drop limit
(21 mV at the typical 0.7 V) applies at the workload's power, with these
macro powers added to what the macros' Liberty views state.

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

Run full3 reads a static drop of 2.01% (14.1 mV) on VSS and 1.81% on VDD,
both at a register file of the hold queue. Run place3, whose register files
have fewer M6 straps (see above), reads 2.80% (19.6 mV) on both rails, in a
sign-off run of the drop, timing, placement and routing checks only. That is
0.2 points below the limit. Because of the Liberty power, the
macros draw far more than the table's 30.1 mW (see Results). The SRAM views
are typical only, so the drop and the power are estimates.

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

The descriptor port is the exception among the inputs, because its valid and
fields reach the ITag state, the overlap staging register and the sweep
unit's range register through the tracker's acceptance logic. A first
synthesis of the tracker, the overlap table and the registers alone, at the
slow corner with RVT and LVT cells and no layout, used guessed budgets at the
internal ports (100 ps in, 300 ps for the overlap hit, 400 ps for other
outputs). The overlap table met by 15 ps, with its hit about 506 ps after the
edge, and the registers met by 1 ps. The tracker missed by 4 ps on the path
from the descriptor port through its acceptance logic to the sweep unit, and
met elsewhere. These figures come from before the layout, and the routed
block's slack is given in Results.

Speed grade at 1.0 GHz
----------------------

The speed grade ``ats_checker_1ghz`` is the ECO level at a 1,000 ps core
clock. Its ports, pins, outline, keep-out, layers, port budgets,
uncertainty and derates are the released ones, and its function at the ports
is the ECO level's, cycle for cycle, ID revision 8'h02 included, for every
valid and ready and for every data line while its valid is high. Data lines
whose valid is low may differ, since the grade takes the reset off the egress
slots and the fill request's key (interface, section Handshakes). It is laid
out afresh from its own copy of the RTL: the frozen RTL with the ECO's patch
and then the grade's own patch. The two released levels keep their RTL,
patches, constraints and layout scripts.

Budgets
~~~~~~~

Only the period moves, so each stage loses 111 ps. The port budgets stay in
picoseconds, because the neighbours' logic does not get faster with our
clock.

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
     - 1,000 - 400 - 35 = 565
   * - east
     - ``mmu_*``
     - 560
     - 1,000 - 560 - 35 = 405
   * - south
     - ``reg_*``, ``rst_n``, ``scan_*``
     - 600
     - 1,000 - 600 - 35 = 365

A register-to-register path has 1,000 - 35 = 965 ps, and with the 40 ps of
skew aimed at and about 25 ps of late derate, about 900 ps. The cache path
of Timing budgets, 735 ps with the macro's read at 240 ps, then keeps about
165 ps. The grade takes two of its steps out of the S2 cycle: each way pair
registers its own copy of the key and a decoded page select in S1, so the
compare and the page select start at flops in the pair's channel rather than
at the lookup's S2 registers and the install key's select. The overlap path,
605 ps, keeps about 295 ps, and the table also registers its own copy of the
query in S1, beside its entries. The compare and the hold decision still
close in the one S2 cycle.

Reset in the grade
~~~~~~~~~~~~~~~~~~

At 0.9 GHz ``rst_n`` reached 9,726 flops directly, through 12 to 16 cells
with hold buffers, and at 1.0 GHz it left only 365 ps for that. The grade
shortens the reset by taking it off flops, never by delaying it where the
ports can see the difference:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Flops
   * - ``rst_n``
     - the registers and their port sampling flags, the fill response port,
       its buffer's flags and the drop count, every port valid and ready,
       the lookup's operation and read flags, the MSHRs' state, the sweep's
       clear of the 256 sets, the ITags' timeout prescaler, and the egress
       prefix valid and UR, the fill request's PASID valid and the done
       status, which the four-state reset check reads. The registered
       ``in_reset`` of the tracker, the overlap table and the registers
       stays as released (see Clock gates in reset).
   * - registered copy
     - units that no port or register can tell from reset until the
       256-set clear ends: the hold queue, the sequence numbers, the
       sweep's job queue, jobs, flush bookkeeping and done reports, and the
       tracker's ITags, completion vector, counts and retirement
   * - none
     - payloads that a valid flag qualifies: the register port's direction,
       address and write data, the ingress skid entries, the lookup's TLP
       data in S1 to S3 and the key copies of the way pairs and the overlap
       table, the read-modify-write words, the fill response's key and
       permissions, the MSHR keys, the fill request's key, the egress slots
       and output word, the invalidation range registers and queue words,
       the overlap entries' ranges and the ITags' requester IDs

A unit on the copy is held in reset one cycle longer, at the edge that
starts cycle 0, and it enters reset one edge late. Its next state at that
edge would be its reset state anyway, because every input it sees in the
last cycle in reset comes from units in reset. Every port valid and ready
stays on ``rst_n``, so nothing of such a unit reaches a port before its copy
has released. Each clock gate takes the reset of the flops behind it, and a
gate whose flops take no reset has no reset term. Ports still count as in
the released levels: a register write served in cycle 0 is written on
``rst_n`` flops and reads back in the next request, and ``tl_rx_ready``
first rises in cycle 256.

The descriptor port's valid now meets only a few flops: the ready, the
``tl_tx`` valid, the overlap staging valid, the sweep's start flag, the
pending side-state write, and the busy count, where it selects between two
counts worked out ahead. The accepted ITag turns busy in the next cycle from
the request register and is kept from allocation until then. The ingress
ready is worked out for both outcomes of the cycle's transfer, and the
transfer selects one. In the fill unit, the S3 compares of the TLP's key
against the fill buffer and the MSHR keys move into S2 and are registered.
The buffer loads only in the idle phase, and the cycle after a load is idle
too, so whenever the buffer's line is fresh in S3 it still holds the key
that S2 saw. An MSHR that loads S3's key in that cycle is matched against
S3's key instead.

Placement and power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins, keep-out, ECO room, cache bank and tracker macro are the frozen
floorplan's, and every pin takes its place from the frozen layout. The hold
queue's register files move. In the frozen place, across the south band at
x 182 to 213 um, they stood in the rows where the east pins' nets (y 0.8 to
53.1 um) and the lookup's nets to the hold queue run east and west, and M6,
the only horizontal layer over them, filled up. The grade puts the two
facing columns, with the same 19 um channel, between way pair 3 and the east
core edge at y 60 to 93.6 um, above the highest east pin below the keep-out.
The passages under and over the files and the channel's density cap follow
them (run record Register files in the east strip, and an LVT clock tree).

The cells are placed by data flow: only the registers that start or end a
stage are held, each group in a box during global placement, and the placer
lays the logic between them. The boxes are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Box
   * - ingress skid entries, valid and wait flags
     - the west corner, 14 um wide, up to the top of the ``tl_rx`` pins
   * - each way pair's S2 key and page select
     - a 4 um column down the middle of the pair's channel
   * - the lookup's S3 verdict and hold decision
     - 16 x 4 um at the top of the south band, under the middle of the bank
   * - the hold queue's allocation pointer and free count
     - the channel between the register files, at the foot of their pins

A box keeps every other cell out, repair buffers included, so whole units
are not boxed: fenced way pairs left the install write data no room for its
buffers (run record Placement by data flow with stage registers in boxes).
The boxes are set before the first placement, so that the scan chains are
stitched among the registers' final neighbours, and released after the
second. The placer also makes room for wires where global routes would fill
90% of the tracks.

At 1.0 GHz each register file draws about 6.4 mW, and the released grid gave
3.08% of static drop there. The grade's grid adds, over the register files
only, M7 straps 0.544 um wide every 2.7 um and a second M5 pair between the
released ones, both north to south, so the M6 rows that cross the hold queue
stay free. In the frozen place of the files the drop fell to 2.00% on VDD
and 2.31% on VSS (run record Register file straps of the 1.0 GHz grade). In
the east strip it is 2.64% on VDD and 1.88% on VSS (run grade_full3), since
the east column stands about 29 um from the nearest column of VDD bumps and
right beside one of VSS bumps.

The grade's clock tree is built of LVT buffers, where the released levels
use RVT. With RVT buffers the tree reached the files in the east strip
with 349.8 ps of mean insertion at SS, over the 320 ps aimed at, and LVT
buffers take it to 280.5 ps, with 33.7 ps of skew.

Compact derivative
------------------

The compact derivative ``ats_checker_compact`` is the 1.0 GHz grade's RTL as
it stands, with the ECO level's function and ID revision 8'h02, laid out at
the released 1,111 ps clock in a smaller outline for the root-port slot of the
next floorplan. The chip carries eight instances, and each square micron
saved here is saved eight times. Ports, layers, keep-out, port budgets,
uncertainty, derates, macro powers and the drop limit are the released ones,
and its functional constraints source the released ``func.sdc`` unchanged.
The grade's locked bench and model judge its function. Its limits add a die
of at most 31,300 um2, 14% under the frozen 36,506 um2. The derivative has
separate settings and macro, pin, grid and ECO room scripts, and no file of
the three released levels changes.

Outline
~~~~~~~

We start from what cannot shrink. The bank keeps its four way pairs of
16.72 + 19 + 16.72 um, which are 209.76 um wide and, with the 0.48 um seam of
the lower data macros, 84.48 um tall, flush with the north core edge. A
channel could narrow to 18 um and no further, because a channel row needs at
least 14 um between the 2 um halos to get taps. That would save only 4 um of
width.

The height is set by the bumps. The VDD array is centred on the die at a
50 um pitch, and a 16 um pad feeds the block only when it lies wholly over
the die. The three VDD rows (at the centre and 50 um above and below it)
therefore stay only while the die is at least 2 x (50 + 8) = 116 um tall.
Because the bank is flush with the north edge, the core height moves in steps
of 2.16 um (eight rows of 0.27 um, on the M4 grid). With the 2.16 um margin on
each side, the smallest core that keeps three VDD rows is 52 steps, 112.32 um
or 416 rows, in a die 116.64 um tall. The band under the bank is then
112.32 - 84.48 = 27.84 um.

The width follows from the limit. A die 116.64 um tall may be
31,300 / 116.64 = 268.35 um wide. The frozen width of 268.272 um fits, and the
bank keeps its released place at x 22 to 231.76 um. The core is
263.952 x 112.32 um (4,888 sites by 416 rows, 29,647.1 um2), and the die is
268.272 x 116.64 um (31,291 um2, 14.3% under the frozen die).

On the floorplan of run compact_a1 this level's scan-replaced netlist holds
37,677 standard cells (taps and end caps aside) with 6,433.3 um2 of area,
against 6,352 um2 on the frozen level, since the grade's RTL has 535 more scan
flops. The starting utilization is (6,433.3 + 11,712.5) / 29,647.1 = 61.2%,
against 52% on the frozen level. Outside the macros the core keeps about
17,900 um2 for the cells, where the frozen core had about 23,000 um2.

Outline B, a 2:1 die of 246.24 x 123.12 um, was judged against it. It takes
18 um channels and drops the west strip, which leaves a 34.32 um band in a
241.92 x 118.8 um core. At that width the VSS array keeps only four columns
of two pads over the die, and the register files in its east strip stand
about 41 um from the nearest VSS column. Both outlines were taken to GDS as
first layouts. The WNS is the flow's setup figure at SS, the clock figures
come from our clock check, and the drop from a sign-off run of the power and
ir checks only. Drop and power rest on the SRAMs' typical-only views and are
estimates.

============================ ==================== ====================
Figure                       A, run compact_a1    B, run compact_b1
============================ ==================== ====================
die (um)                     268.272 x 116.64     246.24 x 123.12
die area (um2)               31,291 (-14.3%)      30,317 (-17.0%)
core (um)                    263.952 x 112.32     241.92 x 118.8
starting utilization         61.2%                63.1%
band and channels (um)       27.84 and 19         34.32 and 18
west and east strip (um)     19.84 and 34.35      none and 36.16
bumps over die, VDD and VSS  15 and 12            15 and 8
WNS placed, ideal clocks     -33.2 ps             +44.3 ps
WNS routed                   +99.6 ps             +61.1 ps
overflow, first and repaired 2 and 3 tracks       0
router DRC                   0                    0
clock insertion and skew     308.6 ps, 29.3 ps    279.2 ps, 32.5 ps
drop VDD, VSS (estimate)     3.06%, 2.30%         2.64%, 3.85%
power (estimate)             95.8 mW              95.5 mW
============================ ==================== ====================

We fixed outline A. B's VSS drop of 3.85% is over the limit. It comes from
the VSS pads that the 2:1 die loses, which the grid can only partly make up
for. A keeps 15 VDD and 12 VSS bumps as the frozen die does, and both of its rails
came out within reach of 3%. It also keeps the released bank place, the west
strip and the grade's east strip, and its south pins stay near their frozen
places. For A's VDD drop the mesh was widened (see Power grid and bumps). Its
few tracks of overflow went when the two nets' M5 straps were set 2.7 um
apart and the placer's routability target lowered to 85%; the trials are in
the run record on the band's routing.

The layout of record is outline A with those changes, built at 6 threads from
commit 09430d6 (``build/compact``). Its figures:

================================ ==========================================
Figure                           Layout of record, and the run that gave it
================================ ==========================================
setup WNS, routed (flow, SS)     +74.4 ps
setup and hold slack (sign-off)  +80.5 ps and +11.6 ps, run compact_clean
hold violations (flow)           0
overflow, first and repaired     0 and 0 tracks
router DRC                       0
clock insertion and skew         296.0 ps, 31.1 ps (29.0 ps between
                                 registers), our clock check
cells, by threshold              49,152: RVT 47,114, LVT 2,038, SLVT none
utilization, routed              65.3%, our floorplan check
ECO room                         1,443.1 um2 of free rows at 22.1%
drop VDD, VSS (estimate)         2.27%, 1.88%, run compact_drop_a4
power (estimate)                 95.8 mW, runs compact_drop_a4 and
                                 compact_full1
wire length (sign-off)           636,967 um, run compact_full1
================================ ==========================================

Run compact_full1 is the whole sign-off run with ``--record`` on that
layout, whose report was lost with the machine it ran on. Run compact_clean
repeats it on a clean clone and gives SIGNOFF PASS (30 passed) with the same
figures. Run compact_drop_a4 is a run of the power and ir checks only.

Band, channels and strips
~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================================
Region           Place (um)
================ ============================================
cache bank       x 22 to 231.76, y 30.0 to 114.48
south band       y 2.16 to 30.0, rows up to the halo at 28.0
west strip       x 2.16 to 22
tracker macro    x 40, y 12, mirrored, as released
east strip       x 231.76 to 266.112, below the keep-out
register files   x 234.952 to 266.112, y 60.864 to 94.464
keep-out         x 242.112 to 266.112, y 94.48 to 114.48
ECO room         x 134 to 190, y 2.16 to 28.0
================ ============================================

The band is 41% shallower than the frozen 47.28 um. Logic that does not fit
there moves into the channels and the west strip rather than over the ECO
room. The register files' group needs 31.16 um and a 2 um halo to way pair 3,
which is 33.16 um of the 34.35 um east strip. The files therefore stand
against the east core edge with 3.19 um to the bank. Their top is the
keep-out's foot (94.48 um) rounded down to the 0.048 um grid, and their bottom
is 33.6 um lower. As in the grade they stay out of the rows that the east
pins' nets cross, because M6 is the only horizontal layer over them.

Pins
~~~~

Each port keeps its frozen edge and layer and its order along that edge, so
the neighbours' routing changes only in length. The pin script stretches the
frozen span of each edge over the new one, snaps each pin to a track of its
layer, and moves a pin that would come within two tracks of its neighbour on
that layer by whole tracks. The east span ends 2 um under the lowest register
file, which holds every ``mmu_*`` pin below the files. ``clk`` stays at the
middle of the south edge. Because the width is the frozen one, the south pins
stand within 0.26 um of their frozen places.

====== =============== =============== ==========================
Edge   Pins by layer   Span (um)       Mean spacing, M4 and M6
====== =============== =============== ==========================
west   M4 236, M6 166  0.78 to 115.86  0.49 and 0.70 um
east   M4 299, M6 229  0.78 to 58.864  0.19 and 0.25 um
south  M5 50, M7 42    as frozen       as frozen (M5 and M7)
====== =============== =============== ==========================

On the east edge the mean spacing is about four tracks of either layer,
against 9 M4 or 6 M6 tracks on the frozen die. The pin script and the
floorplan check read the frozen placed DEF, and the check holds every port to
its edge, its layer and the frozen order, and every ``mmu_*`` pin below the
lowest register file. The sign-off command holds the ports and their order to
the frozen final layout. ``make`` therefore builds the frozen
placement before the derivative's, and the whole frozen layout before the
derivative's sign-off.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The bump arrays follow the same rule as on the frozen die, and their feed
points are generated from the derivative's own final DEF
(``make compact-bumps``). In outline A the pads that lie wholly over the die
are these.

==== ===================================== =================== ====
Rail Columns, x (um)                       Rows, y (um)        Pads
==== ===================================== =================== ====
VDD  34.1, 84.1, 134.1, 184.1, 234.1       8.32, 58.32, 108.32 15
VSS  9.1, 59.1, 109.1, 159.1, 209.1, 259.1 33.32, 83.32        12
==== ===================================== =================== ====

The grid is the grade's, with the M8 and M9 mesh widened from 1.6 um to
2.0 um straps at the same 6.25 um pitch. The straps stand 1.125 um apart,
above the kit's 1.0 um spacing for wide straps. The east column of register
files stands under the VSS column at x 259.1 um but 26 to 29 um east of the
VDD column at x 234.1 um, and its VDD current runs that far along M8. In the core the
M5 straps of VDD and VSS stand in pairs 2.7 um apart, which left the band's
global route without overflow (see the table of the layout of record).

============================ ============== ==============
Drop (estimate)              VDD            VSS
============================ ============== ==============
released mesh, compact_a1    3.06% (fail)   2.30%
wider mesh, compact_drop_a4  2.27%          1.88%
============================ ============== ==============

The worst VDD point of run compact_drop_a4 is at (263.1, 86.2) um, over the
east column of register files. Both runs are the sign-off power and ir checks
alone, on the first layout of outline A and on the layout of record.

Placement and clock
~~~~~~~~~~~~~~~~~~~

Placement follows the data flow as in the grade, with only stage registers
held in boxes during global placement:

* the ingress skid in the west corner, 14 um wide, up to the top of the
  ``tl_rx`` pins,
* each way pair's S2 key in a 4 um column down the middle of its channel,
* the S3 verdict and hold decision in 16 x 4 um under the middle of the bank,
* the hold queue's allocation at the foot of the register files' channel.

Partial blockages hold the ECO room to 35%, a 6 um passage under the register
files to 10% and the files' channel to 40%. There is no passage over the
files, because the keep-out stands there. Boxes and blockages are removed
after global placement.

``clk`` enters at the middle of the south edge, and the tree is built of the
grade's LVT buffers (BUFx12 and BUFx8). Our clock check holds the skew at SS
to at most 40 ps and reports the insertion against the 320 ps aimed at. Run
compact_a1 gave 308.6 ps of insertion and 29.3 ps of skew. On the layout of
record the tree has 296.0 ps and 31.1 ps. A trial with the released RVT
buffers on the same placement (``build/compact_rvt``) gave 382.2 ps and
28.4 ps, over the aim, so the LVT buffers stay.

ECO room
~~~~~~~~

The released room box (x 140 to 180, y 14 to 49.44) would reach over the
lowered bank and keep only about 880 um2 of free rows. The derivative's own
box lies under way pair 2's channel and data macros, from x 134 to 190 um and
from the core bottom to the bank's halo at y 28.0 um, and holds 1,443 um2 of
free rows. The floorplan check reads the level's own box and fails below the
frozen room's 1,365 um2 of free rows or above 50% density. On the first
placed DEF of run compact_a1 the density is 20.6%, and on the routed layout
of record 22.1% with 1,443.1 um2 of free rows.

Differences from the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ============================== ==============================
Item            1.0 GHz grade                  Compact derivative
=============== ============================== ==============================
clock, hit rate 1,000 ps, 1,000 M/s            1,111 ps, 900 M/s
macro powers    scaled to 1.0 GHz              released
die area        the frozen outline             at most 31,300 um2
die, band       268.272 x 136.08 um, 47.28 um  268.272 x 116.64 um, 27.84 um
register files  y 60 to 93.6 um                y 60.864 to 94.464 um
pins            the frozen places              frozen order, new spans
ECO room        the frozen box                 its own box
M8 and M9 mesh  1.6 um straps                  2.0 um straps
=============== ============================== ==============================

Protocol model findings
-----------------------

The fill, tracker, hold and replay protocol was model-checked before its RTL
was written, as a message model and a cycle model of the lookup pipeline. The
runs, their sizes and what they leave out are given in the document Protocol
model, sections Results and What the models leave out. The specification
takes the findings of its section Findings as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Rule as taken
   * - what guarantees ownership
     - The retirement rule with the drain. An ITag retires only after every
       TLP accepted before its completions (or timeout) and its sweep were
       done has left, held ones included, so no copy of a withdrawn
       permission is used after its ``mmu_done``. The RTL also keeps the
       refill rule, by which a held write is released only on a fill
       requested after every overlapping invalidation started. An install
       that copies a verdict in the cycle a descriptor is taken would slip
       past that rule, and the invalidation flag, which every descriptor sets
       in every held entry, closes the gap.
   * - a fill response from before a reset
     - Closed by the IOMMU's discard rule in Seashore-ATS interface, section
       Reset. The block does not hold back fill requests after reset. The
       model was not run with this rule.
   * - the set lock and the two-slot read-modify-write
     - A read-modify-write takes a read slot and a later write slot and holds
       the lock in between, and only one runs at a time. No set is therefore
       read while another read-modify-write is about to write it.
   * - the start of an invalidation
     - The cycle in which the descriptor is taken (see Start of an
       invalidation).
   * - acceptance order
     - Each TLP carries a sequence number to egress (see Drain tracking).
   * - completions in the S2 compare
     - A completion in S2 waits behind a held completion of its ordering ID
       and behind one in S3 about to be held (see Order pointers).
   * - Invalidate Completions at admission
     - They are admitted by the same ``tl_rx_ready`` as other TLPs, and held
       requests depend only on the fill port, so nothing waits in a loop.

Each counterexample of the models becomes a testbench case. The cases are
listed in the Seashore-ATS design review, section Protocol model
counterexamples.

Verification
------------

A SystemVerilog reference model and a self-checking testbench are written from
this specification and the Seashore-ATS interface by someone other than the
RTL's author. The run ``+test=workload`` sustains hits with egress always
ready and reports ``FIGURE hit_mps`` over at least 1,000 steady cycles. It
then mixes in misses, fills, replays and sweeps, reports the worst ``FIGURE
hit_latency_cycles`` over all its hits, and gives the activity for power. Each
run asserts the 7-cycle bound on every hit.

Sign-off takes at most twelve runs, so directed cases are grouped in them.
``+test=rules`` ends with two that cover what random traffic seldom
reaches. In the first, all 32 ITags are outstanding at once: one range sweeps
all 256 sets while four more sweeps queue behind it and the rest wait for a
full clear, and completions for all 32 arrive before the sweeps end. Each
range leaves one line in the cache from before its descriptor, and after
each ``mmu_done`` a write and a read of that line must miss and ask for a
new fill. An ITag that takes another ITag's sweep report as its own fails
this case, for every one of the 32. The second holds 11 missing keys against
the 8 fill tags and replays them one fill at a time, with hits queued behind
a requeued write and descriptors that overtake held writes. It checks the
``HOLD_BUSY`` and ``MSHRS_BUSY`` counts exactly after every step, one fill
for each key, and that the hit and miss counters count each request's first
pass once, so that replays add nothing. In every run the model checks at
each read of ``STATUS`` that ``HOLD_BUSY`` is at most 32 and at most the
number of requests inside the block, and it checks the order in which held
requests leave against the ordering rules, with none lost or sent twice.

Our scripts cover a scan shift
through each chain, a four-state simulation in which no control output is
unknown after reset, the SLVT share, utilization, the keep-out, pin sides,
macro orientation, skew and insertion.

Results
-------

The figures below come from the whole sign-off run full7 on the routed
frozen layout of commit ba5cd69, and the skew, ECO room and SLVT share from
our own scripts on the same layout. Figures through a macro, power and drop
rest on the SRAMs' typical-only views and are estimates. The other levels'
figures are in the README and in the run record Frozen clock tree: SRAM
chains spread over their taps, and a second sizing round.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Figure
     - Result
     - Run and check
   * - setup WNS, ``func``
     - SS +23.6 ps, TT +155.0 ps, FF +226.1 ps
     - full7, slack
   * - setup WNS, ``shift``, ``scan_en`` free
     - SS +8.37 ns, TT +8.66 ns, FF +8.80 ns
     - full7, slack
   * - hold WNS, both modes
     - FF +12.0 ps, TT +24.4 ps, SS +37.7 ps
     - full7, slack
   * - TNS, setup and hold
     - 0
     - full7, slack
   * - router violations
     - 0
     - full7, routing
   * - global route overflow
     - 0 at the first route; 3 tracks over the adjusted capacity on 3
       horizontal gcell edges after the repairs, all with free tracks
     - full7 layout, router log
   * - clock skew and insertion at SS
     - 31.3 ps with the SRAM clock pins (29.2 ps among registers), mean
       insertion 338.7 ps (over the 320 ps aim); sign-off's skew 28.9 ps
     - full7 layout, our script; full7, clocks
   * - static IR drop
     - 2.79% (estimate)
     - full7, ir
   * - power, workload at TT
     - 94.6 mW, 83.4 mW of it in the macros (estimate)
     - full7, power
   * - SLVT share
     - 0% (43,876 RVT and 4,684 LVT cells)
     - full7 layout, our script
   * - ECO room density, routed
     - 22.0%
     - full7 layout, our script
   * - utilization, routed
     - 55.4%
     - full7, placement
   * - standard cell area
     - 7,396 um2
     - full7, placement
   * - ``hit_mps``
     - 900
     - full7, bench
   * - ``hit_latency_cycles``
     - 7
     - full7, bench

The routing usage of the same layout is generated by ``make picture``
(``doc/congestion_picture.py``) from the routed DEF before fill, whose nets
are those of the final DEF and which still carries the keep-out's routing
obstructions. Each 2.16 um bin takes the colour of its busier direction,
which is the routed wire length over the free track length of M2, M4 and M6
(horizontal) or of M3, M5 and M7 (vertical). Free tracks leave out the
macros' and the keep-out's obstructions and the power wires, and a wire takes
one track, also on a clock net's wider rule. No bin reaches 100%. The busiest,
at 94%, lies over the hold queue's register files at x 207.4, y 19.4, where
M6 is the only horizontal layer. The last global route's 3 tracks of
overflow lie on three horizontal gcell edges at x 186 to 207 um and y 4 to
31 um; the detailed router found room for them. We
draw the map from the routed wires because the congestion report of the
last global route lists only the overflowing gcells, and its file holds the
markers of an earlier route.

.. image:: congestion.png
   :alt: Routed wire usage per bin of the frozen layout
