Seashore-ATS interface
======================

``ats_checker`` decides which PCIe translated requests from an endpoint may
proceed to the root complex. It sits in an x16 root port between the
transaction layer (west) and the fabric toward the IOMMU (east). This
document gives what is seen at its ports and registers, with enough detail
to verify the block from it.

All ports are synchronous to ``clk`` and sampled on its rising edge. Every
input is registered at the edge and every output leaves a flip-flop.

Ports
-----

Transaction layer (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ======= ==================================================
Port               Dir   Width   Meaning
================== ===== ======= ==================================================
tl_rx_valid        in    1       a TLP header is offered
tl_rx_ready        out   1       the block takes the offered header this cycle
tl_rx_hdr          in    128     TLP header, DW0 in bits 127:96, DW3 in bits 31:0
tl_rx_prefix       in    32      PASID TLP prefix
tl_rx_prefix_valid in    1       the prefix is present
tl_rx_handle       in    12      payload handle, carried unchanged to egress
tl_tx_valid        out   1       an Invalidate Request is offered
tl_tx_ready        in    1       the transaction layer takes it this cycle
tl_tx_hdr          out   128     Invalidate Request header
tl_tx_prefix       out   32      PASID prefix of the Invalidate Request
tl_tx_prefix_valid out   1       the prefix is present
tl_tx_data         out   64      the 8-byte Invalidate Request payload
================== ===== ======= ==================================================

IOMMU side (east edge)
~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ======= ============================================
Port                     Dir   Width   Meaning
======================== ===== ======= ============================================
mmu_eg_valid             out   1       a TLP leaves toward the root complex
mmu_eg_ready             in    1       the fabric takes it this cycle
mmu_eg_hdr               out   128     the TLP header as received
mmu_eg_prefix            out   32      the prefix as received
mmu_eg_prefix_valid      out   1       the prefix is present
mmu_eg_handle            out   12      the payload handle as received
mmu_eg_ur                out   1       the request is denied (Unsupported Request)
mmu_desc_valid           in    1       an invalidation descriptor is offered
mmu_desc_ready           out   1       the block takes it this cycle
mmu_desc                 in    128     invalidation descriptor
mmu_done_valid           out   1       an invalidation has retired
mmu_done_ready           in    1       the IOMMU takes the report this cycle
mmu_done_id              out   8       the descriptor's done ID
mmu_done_status          out   1       0 completed, 1 timed out
mmu_fill_req_valid       out   1       a permission fill is requested
mmu_fill_req_ready       in    1       the IOMMU takes the request this cycle
mmu_fill_req_tag         out   3       fill tag (MSHR number)
mmu_fill_req_rid         out   16      key: requester ID
mmu_fill_req_pasid_valid out   1       key: the request had a PASID
mmu_fill_req_pasid       out   20      key: PASID (0 when pasid_valid is 0)
mmu_fill_req_region      out   31      key: physical address bits 47:17
mmu_fill_rsp_valid       in    1       a fill response is offered
mmu_fill_rsp_ready       out   1       the block takes it this cycle
mmu_fill_rsp_tag         in    3       the request's tag
mmu_fill_rsp_rid         in    16      the request's key, echoed
mmu_fill_rsp_pasid_valid in    1       the request's key, echoed
mmu_fill_rsp_pasid       in    20      the request's key, echoed
mmu_fill_rsp_region      in    31      the request's key, echoed
mmu_fill_rsp_perm        in    64      read and write bits of the region's 32 pages
mmu_fill_rsp_poison      in    1       the response data is poisoned
======================== ===== ======= ============================================

Register port, clock, reset and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ====================================================
Port         Dir   Width Meaning
============ ===== ===== ====================================================
reg_req      in    1     request, held high until reg_ack is seen
reg_ack      out   1     acknowledge, held high until reg_req falls
reg_write    in    1     1 for a write
reg_addr     in    6     register number (word address)
reg_wdata    in    32    write data
reg_rdata    out   32    read data, valid while reg_ack is high after a read
clk          in    1     core clock, 1.111 ns
rst_n        in    1     reset, active low, synchronous to clk
scan_en      in    1     scan shift enable
scan_in      in    8     scan chain inputs
scan_out     out   8     scan chain outputs
============ ===== ===== ====================================================

Handshakes
~~~~~~~~~~

Every valid/ready pair transfers in a cycle in which both are high. A valid,
once raised, stays high with its data unchanged until the transfer. The
block never makes a valid depend on a ready in the same cycle, and takes no
transfer on a port while it is in reset. The block's own readies may rise and
fall at any time and are registered.

An output's data lines carry meaning only while its valid is high. The
released levels drive zeros on them from reset until the first transfer.
The 1.0 GHz grade takes the reset off the egress slots and the fill
request's key, so after power-up its ``mmu_eg_hdr``, ``mmu_eg_prefix``,
``mmu_eg_handle`` and ``mmu_fill_req_tag``, ``_rid``, ``_pasid`` and
``_region`` are unknown until the first transfer, and after a reset in
mid-traffic they keep what they held.

The register port is a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block answers
with ``reg_ack`` (and ``reg_rdata`` for a read), the master lowers
``reg_req`` and the block lowers ``reg_ack``. A request is served once. It
takes effect in the cycle before ``reg_ack`` rises, and at most 4 cycles
after ``reg_req`` rises.

TLP encoding
------------

The header carries the PCIe DWs in transmission order. DW0 is
``tl_rx_hdr[127:96]``, DW1 is ``[95:64]``, DW2 is ``[63:32]`` and DW3 is
``[31:0]``. Within a DW the PCIe bit numbering holds. The fields the block
reads are these.

========================= ============ =====================================
Field                     Bits of hdr  Use
========================= ============ =====================================
Fmt                       127:125      header size and data
Type                      124:120      request kind
AT                        107:106      address type, 2'b10 is translated
Ordering ID               95:80        Requester ID of a request or message,
                                       Completer ID of a completion
Message code              71:64        for messages
Address, 4 DW header      63:2         bits 63:2 of the address
Address, 3 DW header      63:34        bits 31:2 of the address
========================= ============ =====================================

A TLP is classified as follows.

=========================== ================================================
Class                       Header
=========================== ================================================
translated write            Fmt 010 or 011, Type 00000, AT 10 (posted)
translated AtomicOp         Fmt 010 or 011, Type 01100, 01101 or 01110
                            (FetchAdd, Swap, CAS), AT 10 (non-posted)
translated DMWr             Fmt 010 or 011, Type 11011, AT 10 (non-posted)
translated read             Fmt 000 or 001, Type 00000, AT 10
Invalidate Completion       Fmt 001, Type 10010, message code 8'h02
completion                  Type 01010 or 01011 (any Fmt)
other posted                other memory writes (Fmt 010 or 011, Type 00000)
                            and all other messages (Type 10xxx)
other non-posted            every other TLP
=========================== ================================================

The first four classes are the translated requests. A translated AtomicOp
and a translated DMWr (Deferrable Memory Write) are treated as writes in
every rule below (the write bit, the hold for an overlap, the line that is
used), and are ordered as the non-posted requests that they are.

A translated request carries its physical address in the address field.
Only addresses below 2^48 are valid. The region is address bits 47:17 and the
page is bits 16:12. The cache key is the ordering ID (the Requester ID), the
PASID if the prefix is present, and the region.

``tl_rx_prefix`` is a PASID prefix when ``tl_rx_prefix_valid`` is high. Its
bits 19:0 are the PASID. Its other bits are carried to egress but not read.

Verdicts
--------

Outside reset (see Reset), every TLP other than an Invalidate Completion
leaves on ``mmu_eg`` exactly once, with its header, prefix, prefix valid and
handle unchanged. Invalidate Completions are consumed and never leave.

``mmu_eg_ur`` is 0 for every TLP that is not a translated request. For a
translated request it is 1 when any of these holds.

* CONTROL.ATS_ENABLE is 0.
* The address is 2^48 or above.
* The permission bit of the page is 0. A write or a DMWr uses the write bit,
  a read uses the read bit, and an AtomicOp, which reads and writes, needs
  both.

The permission bits of page ``p`` are ``perm[2p]`` (read) and
``perm[2p+1]`` (write) of the 64-bit line that the IOMMU gave for the key.
Only the page of the first byte is checked. The block does not split a
request that crosses a page.

A translated request with ATS_ENABLE 0 or an address of 2^48 or above is
denied without a cache lookup. It asks for no fill and is never held for a
miss or an overlap, but it can wait behind a held TLP as Order requires. A
held request is checked again before it leaves, and its verdict follows
ATS_ENABLE as it is at that check.

Which line is used. A translated write is checked against the line of the most
recent fill of its key, among those requested after every invalidation that
overlaps the request and was started before the request's overlap check. Every
overlapping invalidation started no later than two cycles after the write's
transfer on ``tl_rx``, or while the write is held, counts. One started later
may find the write already checked, and then its ``mmu_done`` waits until the
write has left. An invalidation is started in the cycle its descriptor is
accepted on ``mmu_desc``, which is no later than the transfer of its
Invalidate Request on ``tl_tx``, and the freshness rules here and under Fills
count from that cycle. An invalidation overlaps a request when the Requester
ID matches and the request's page lies in the invalidation's physical range.
The IOMMU must change its table for a range only before it sends the
descriptor for that range, so that every fill requested after the Invalidate
Request is sent returns the new permission.

A translated write that overlaps an outstanding invalidation is held until a
fill requested after that invalidation was started returns. A translated read
is not held for an overlap. It may pass on the old permission while the
invalidation is outstanding, including the line of a fill requested before
the invalidation started, but the invalidation does not retire until the
read has left (see Invalidations).

Poisoned fills. In the frozen design a fill response with
``mmu_fill_rsp_poison`` high is counted in POISON_COUNT, and otherwise used
like any other response. The ECO level denies the requests that wait on it
instead (see Poisoned-fill ECO).

Order
-----

The block keeps PCIe's ordering rules for each ordering ID.

* A posted request (a Memory Write Request, Type 00000, or a message) is
  never passed by a later TLP of its ordering ID, except an Invalidate
  Completion. AtomicOps and DMWrs are not posted.
* A completion is never passed by a later completion of its ordering ID.
* Posted requests may pass a held read or a held completion. Reads may pass
  a held read or a held completion, and completions may pass a held read. The
  order of TLPs with different ordering IDs is free.

A translated request that misses, and a translated write that overlaps an
outstanding invalidation, is held. Any later TLP that must stay behind a held
request is held too. Held TLPs leave in the order above as soon as their
verdicts are known. Each held TLP replays in a lookup slot of its own. A held
write that overlaps an outstanding invalidation asks for a new fill when any
descriptor has been taken since its fill's response was checked, whatever
that descriptor's range, so the writes that one fill releases each ask for
their own fill while descriptors keep arriving. A held request waits only on
the fill port and never on later ingress traffic.

``tl_rx_ready`` falls while the free hold entries do not cover every TLP
that the block may already have accepted. Outside reset, a TLP that has
been accepted is never dropped (see Reset).

``tl_rx_ready`` also falls in the cycle after one in which the oldest TLP
still inside the block was accepted 96 or more acceptances before the next
one, so up to 97 TLPs can be inside. A held read or a slow fill can keep one
TLP inside while many others pass, and the limit keeps the block's count of
acceptance order from wrapping. The block may see the oldest TLP's departure a
few cycles late.

Hit latency. A translated request that hits and overlaps no outstanding
invalidation, with no held TLP of its ordering ID, is first offered on
``mmu_eg`` at most 7 cycles after it is first in the ingress register, when
``mmu_eg_ready`` has been high from 32 cycles before its transfer on ``tl_rx``
until it is offered. The ingress register holds it from the cycle after its
transfer on ``tl_rx``, so the bound is 8 cycles from the transfer cycle to the
first cycle of ``mmu_eg_valid`` with it. In the designed pipeline the figure
is 5. One such request is checked each cycle.

Fills
-----

A miss requests a fill on ``mmu_fill_req`` with one of eight tags. At most
one fill per key is outstanding, and later misses on the key wait for the
same fill. A fill response is taken only when its tag names an outstanding
fill and its echoed key equals that fill's key. Any other response is taken,
dropped and counted in FILL_DROP_COUNT. The IOMMU answers every fill request
once, in any order, and never waits on ``mmu_eg`` to do so.

A fill is stale when an overlapping invalidation started after its request and
no later than the cycle in which its response is taken. A response taken
earlier is installed, and the invalidation's sweep then clears the line. A
stale response is not installed and does not release held requests, and the
block asks for the key again with the same tag. It is counted in neither
FILL_COUNT nor FILL_DROP_COUNT.

The block holds one fill response at a time. ``mmu_fill_rsp_ready`` is low
from the cycle after each transfer until that response has been dropped,
found stale or installed.

Invalidations
-------------

The descriptor on ``mmu_desc`` has these fields.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
127:120     done ID      returned on mmu_done_id
119:104     RID          target Requester ID, Device ID of the request
103         PV           a PASID prefix goes with the Invalidate Request
102:83      PASID        PASID of the prefix
82:38       UADDR        untranslated address bits 56:12
37          US           size bit of the untranslated address
36:1        PADDR        physical address bits 47:12 of the range
0           PS           size bit of the physical range
=========== ============ ======================================================

The physical range uses the PCIe size-bit encoding. With PS 0 the range is
the one 4 KB page PADDR. With PS 1 the range is 2^(n+13) bytes, where n is
the number of ones in PADDR below its lowest zero, and its base is PADDR with
those n+1 low bits cleared. All ones in PADDR means all of memory.

The block accepts a descriptor when an ITag is free and the sweep after reset
has ended. In the cycle after acceptance the Invalidate Request is offered
on ``tl_tx`` and its range already holds any translated write that reaches
the overlap check. ``mmu_desc_ready`` is low in the cycle after every
acceptance and stays low until that Invalidate Request has been taken on
``tl_tx``, so at most one descriptor is accepted every two cycles. The
Invalidate Request is a message with data.

============================ =========================================
tl_tx field                  Value
============================ =========================================
DW0                          Fmt 011, Type 10010, Length 2, other bits 0
DW1 bits 31:16               RC_ID.ID (the root port's Requester ID)
DW1 bits 15:13               0
DW1 bits 12:8                ITag
DW1 bits 7:0                 message code 8'h01
DW2 bits 31:16               RID (the target device)
DW2 bits 15:0, DW3           0
prefix                       8'h91, 2'b00, PMR 0, ER 0, PASID; valid = PV
data bits 63:12              UADDR sign-extended from bit 56
data bit 11                  US
data bits 10:0               0
============================ =========================================

RC_ID.ID is taken as it is in the cycle of acceptance.

An Invalidate Completion carries the ITag vector in DW3 and the completion
count CC in DW2 bits 2:0 (0 means 8). It counts one completion for each ITag
whose vector bit is set, when that ITag is outstanding, its Invalidate Request
has been sent, and the completion's ordering ID equals the ITag's RID. Other
vector bits are stray and counted in STRAY_COMPLETION_COUNT. An ITag's
completions are complete when CC completions have been counted, where CC is
taken from the first completion that counts. An ITag stops counting once its
completions are complete or it has timed out, so later completions for it are
stray even before it retires.

An ITag times out when its completions are not complete after
TIMEOUT.TICKS ticks of TIMEOUT.PERIOD + 1 cycles each, counted from the cycle
in which ``tl_tx`` transfers its Invalidate Request (the first tick may be
short by up to one tick). With TICKS 0 an ITag times out in the cycle after
that transfer.

An ITag retires when all of these hold, and then sends ``mmu_done`` with its
done ID and status (1 if it timed out):

* its completions are complete, or it has timed out;
* the sweep of its range in the cache has finished;
* every TLP accepted on ``tl_rx`` before the cycle in which both conditions
  above held has left on ``mmu_eg`` (or was consumed), held ones included.

Retirements happen one at a time, and each waits until the ``mmu_done`` of
the one before has been taken. With ``mmu_done_ready`` high, ``mmu_done_valid``
is therefore high in at most one cycle of three. An ITag that did not time
out is free again from the cycle after it retires, so a new descriptor can get
its number before its ``mmu_done`` has been taken.

A timed-out ITag is not reused until a further full timeout has passed. It is
free again once it has retired and more than TIMEOUT.TICKS ticks have passed
since its timeout. After reset every ITag waits one full timeout before its
first use, because an endpoint may still answer an invalidation from before
reset (see Reset).

Writing TIMEOUT restarts the tick counter. A completion that counts in the
cycle in which the ITag would time out completes it with status 0. Completions
for an ITag that has timed out are stray.

TIMEOUT must exceed the longest time in which an endpoint answers an
Invalidate Request. A completion that arrives after an ITag's quarantine, or
after the first timeout following a reset, counts for a new ITag of that
number and requester.

ITags are given out lowest free number first. The block has NUM_ITAGS ITags.

An invalidation can clear more of the cache than its range. The sweep clears
whole 128 KB regions of the target requester ID, whatever their PASID, and when
four sweeps are already waiting the block clears the whole cache instead.
Later requests to the cleared keys miss and ask for new fills.

Registers
---------

All registers are 32 bits. Unlisted addresses read as 0 and ignore writes.
Counters count up, stay at all ones, and clear when written (any data).

======= ====================== ====== ============ ================================
Address Name                   Access Reset        Fields
======= ====================== ====== ============ ================================
0x00    ID                     RO     see fields   31:16 16'h5A75, 15:8 NUM_ITAGS,
                                                   7:0 revision 8'h01
0x01    CONTROL                RW     0x0000_0001  0 ATS_ENABLE
0x02    RC_ID                  RW     0            15:0 ID
0x03    TIMEOUT                RW     0x0810_0000  27:24 TICKS, 23:0 PERIOD,
                                                   longer than any endpoint's
                                                   answer (see Invalidations)
0x04    STATUS                 RO     0            0 SWEEP_BUSY, 13:8 ITAGS_BUSY,
                                                   19:16 MSHRS_BUSY,
                                                   29:24 HOLD_BUSY
0x08    HIT_COUNT              RC     0            translated requests that hit
0x09    MISS_COUNT             RC     0            translated requests that missed
0x0A    DENY_COUNT             RC     0            TLPs sent with mmu_eg_ur
0x0B    FILL_COUNT             RC     0            fill responses installed
0x0C    POISON_COUNT           RC     0            responses with poison high
0x0D    FILL_DROP_COUNT        RC     0            responses dropped by tag or key
0x0E    STRAY_COMPLETION_COUNT RC     0            completion vector bits dropped
0x0F    TIMEOUT_COUNT          RC     0            ITags that timed out
0x10    POISON_LOG_RID         RO     0            reserved, reads 0
0x11    POISON_LOG_PASID       RO     0            reserved, reads 0
0x12    POISON_LOG_REGION      RO     0            reserved, reads 0
======= ====================== ====== ============ ================================

At the ECO level the addresses 0x10 to 0x12 hold the poisoned-fill log and
the ID revision is 8'h02 (see Poisoned-fill ECO).

A register write takes effect for TLPs checked from the cycle after the write
on. An event is counted one to three cycles after it is seen at a port, and
an event that reaches its counter in the cycle in which the counter is
cleared is not counted, so an event within three cycles of a clear may or may
not be counted. HIT_COUNT and MISS_COUNT count at a TLP's first lookup, and
FILL_COUNT at the install's cache write. Both can come later than three
cycles after the transfer while the lookup slot is busy or ``mmu_eg_ready``
is low. Bits outside the listed fields read as 0 and ignore writes.

The counters and status fields count as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - What is counted
   * - HIT_COUNT, MISS_COUNT
     - A TLP's first pass through the block, and only when a lookup is made
       (a translated request with ATS_ENABLE 1 and an address below 2^48).
       Replays of held requests are not counted again. A write that hits but
       is held for an overlap counts as a hit, and so does a request that
       misses only because the fill of its key is being installed, since it
       takes its verdict from that fill.
   * - DENY_COUNT
     - the ``mmu_eg`` transfer of a TLP with ``mmu_eg_ur`` high
   * - FILL_COUNT
     - installed responses. A stale response is not counted.
   * - POISON_COUNT
     - every taken response with ``mmu_fill_rsp_poison`` high, dropped and
       stale ones included
   * - FILL_DROP_COUNT
     - taken responses whose tag names no outstanding fill or whose key
       differs from that fill's
   * - STRAY_COMPLETION_COUNT
     - one for each stray vector bit, bits at or above NUM_ITAGS included
   * - TIMEOUT_COUNT
     - a timed-out ITag when it retires, with its ``mmu_done`` of status 1
   * - ITAGS_BUSY
     - ITags from acceptance to retirement. An ITag that waits out a timeout
       after retiring is not counted.
   * - MSHRS_BUSY
     - fills that have been allocated and not yet installed
   * - HOLD_BUSY
     - held TLPs
   * - SWEEP_BUSY
     - high while a sweep or a clear of the cache is pending, the one after
       reset included

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two TLPs on one cache set
     - Each gets the verdict of its own key. The order between ordering IDs
       is free.
   * - two misses on one key
     - One fill. Both verdicts come from it, and they leave in the order of
       Order above.
   * - a ninth missing key
     - Its request is held until a fill tag is free, then gets a fill.
       Misses of other keys that find no free tag wait with it, and waiting
       requests get tags in turn. Other traffic waits on it only as Order
       requires.
   * - lookup, install and sweep on one set
     - A lookup sees the line before or after the install or the sweep step.
       Either verdict meets "which line is used", because a sweep only
       follows an invalidation that holds overlapping writes and waits for
       reads.
   * - two descriptors on one range
     - Two ITags, each retired by its own rules. The order of their mmu_done
       is free.
   * - a completion and a timeout in one cycle
     - A completion reaches the tracker at least 5 cycles after its
       transfer on tl_rx. It counts if it reaches the tracker no later than
       the cycle of the timeout, so for one taken on tl_rx within about 5
       cycles of the timeout the status of the mmu_done report is free.
   * - a register write during traffic
     - TLPs taken on tl_rx after reg_ack rises see the new value, TLPs that
       left mmu_eg before reg_req rose saw the old one, and those in between
       may see either.
   * - a response for a dropped fill
     - Dropped and counted in FILL_DROP_COUNT.
   * - reset in mid-traffic
     - See Reset.

Reset
-----

``rst_n`` must be held low for at least 16 cycles. Reset clears every
register and drops all held TLPs, outstanding fills and ITags. After reset
the block clears all 256 cache sets, one a cycle, and keeps ``tl_rx_ready``
and ``mmu_desc_ready`` low until then. ``mmu_desc_ready`` also stays low for
the first timeout. ``mmu_fill_req_valid``, ``mmu_done_valid``,
``tl_tx_valid`` and ``mmu_eg_valid`` are low in the first cycle after reset.
``mmu_fill_rsp_ready`` is high from the first cycle after reset, and every
response then is dropped and counted because no fill is outstanding.

A cycle is in reset when the rising edge that starts it samples ``rst_n``
low. The first cycle after reset starts at the first edge that samples
``rst_n`` high. Counting that cycle as 0, these are the first cycles in which
the two readies are high.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Ready
     - First high
   * - ``tl_rx_ready``
     - cycle 256
   * - ``mmu_desc_ready``
     - cycle 8,388,619 (8 x 1,048,577 + 3) when TIMEOUT keeps its reset
       value

The first timeout after reset lasts TIMEOUT.TICKS + 1 ticks, and the first of
them comes in cycle 0. Writing TIMEOUT during that time restarts the tick
counter but keeps the ticks already counted, and the wait then ends once more
than the new TICKS ticks have been counted, but not before cycle 256. For
example, TICKS 2 and PERIOD 499 written in the first request after reset
(served in cycle 1) give ``mmu_desc_ready`` in cycle 1,006.

The register port serves a ``reg_req`` that is high in the first cycle after
reset as a new request.

The IOMMU sees this block's reset. After it, the IOMMU must reissue every
descriptor that has had no ``mmu_done``, and must discard every fill request
and response from before reset, before it takes a new fill request.

Poisoned-fill ECO
-----------------

The ECO level of the block differs from the frozen design only in what a
poisoned fill response does and in the registers 0x10 to 0x12. Everything
else in this document holds at both levels. Software tells the levels apart by
the revision field of ID, which reads 8'h01 in the frozen design and 8'h02 at
the ECO level. The 1.0 GHz speed grade has the ECO level's interface exactly,
revision 8'h02 included, and runs its core clock at 1,000 ps.

Poisoned responses
~~~~~~~~~~~~~~~~~~

A response taken with ``mmu_fill_rsp_poison`` high is checked like any other,
by its tag, its echoed key and its freshness (see Fills). A poisoned response
that is dropped or found stale is handled as an unpoisoned one would be. A
dropped one is counted in FILL_DROP_COUNT, and a stale one makes the block ask
for the key again with the same tag, while the requests that wait on the fill
go on waiting for the new response.

A poisoned response that passes these checks is not installed. The cache
keeps the lines it had, the fill's tag is free again, and every request that
waits on the fill leaves with ``mmu_eg_ur`` high, whatever permission bits
the response carries. Neither ATS_ENABLE nor an invalidation started since
changes that verdict. The denied requests leave in the order of section
Order and are counted in DENY_COUNT, and FILL_COUNT does not count the
response. A later request of the key misses and asks for a new fill.

A request that misses waits on the outstanding fill of its key, or asks for
one (see Fills). A fill is outstanding from the miss that asks for it until
its response has been checked. At the ports the outcome for one key with no
line in the cache is as follows, where R is the cycle in which the poisoned
response is taken on ``mmu_fill_rsp``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request of the key
     - Outcome
   * - the miss that asked for the fill, and every request accepted on
       ``tl_rx`` after it and no later than R - 16, while fewer than eight
       fills are outstanding and with ``mmu_eg_ready`` high from its
       acceptance to R
     - denied
   * - accepted after R
     - never denied because of this response. It misses and takes the
       verdict of a later fill of the key, which it asks for itself unless
       an earlier request has.
   * - any other request accepted no later than R
     - free, denied or as if accepted after R

Where the key still has a line in the cache, as a write held for an overlap
can find, a read may take its verdict from that line as section Verdicts
allows. The response does not remove the line.

The response is checked in R + 1, or in R + 2 when a descriptor was taken in
R. ``mmu_fill_rsp_ready`` stays low from R + 1 until the response has been
dropped, found stale, installed or denied.

Poisoned-fill log
~~~~~~~~~~~~~~~~~

The log holds the key of the last response counted in POISON_COUNT, so that
the count and the log always describe the same responses. Dropped and stale
responses are logged too, with their echoed key.

======= ================= ====== ===== =====================================
Address Name              Access Reset Fields
======= ================= ====== ===== =====================================
0x10    POISON_LOG_RID    RO     0     15:0 requester ID
0x11    POISON_LOG_PASID  RO     0     20 PASID valid, 19:0 PASID
0x12    POISON_LOG_REGION RO     0     30:0 region, address bits 47:17
======= ================= ====== ===== =====================================

Writes to the log are ignored, and bits outside the fields read as 0. Reset
clears the log. The log is written in one cycle. A read that takes effect in
R + 3 or later (R + 4 when a descriptor was taken in R) returns the new key,
and one that takes effect earlier returns the key before it. POISON_COUNT
counts the response in the same cycle as the log is written.

The three registers are read one at a time, so a poisoned response taken
between two of the reads leaves a log that mixes two keys. Software that must
see one key reads POISON_COUNT before and after the three registers and reads
again when the count has changed.

Meeting cases at the ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - several reads and writes of one requester wait on one poisoned fill
     - Each is denied once. They leave in the order of section Order, so a
       read behind a held write of its requester leaves after the write.
   * - a held write and a held read on one key
     - Both wait on the same fill and both are denied.
   * - a request of the key after the poisoned response
     - As in the table above. The new fill may get any free tag, the
       poisoned fill's own tag included.
   * - a poisoned response for a stale fill
     - Stale wins. The response is not installed, nothing is denied, the
       block asks for the key again with the same tag, and the waiting
       requests take the verdict of the next response. The poisoned
       response is counted in POISON_COUNT and logged.
   * - a poisoned response while an invalidation overlaps the key
     - A fill requested before the invalidation started is stale (row
       above). A fill requested from that cycle on is fresh, and its waiting
       requests are denied. An invalidation that starts after the response
       was checked does not save them. The invalidation retires by its own
       rules, and the denied requests count as having left for its drain.
   * - two poisoned responses in a row
     - Each is handled on its own and counted. The log holds the key of the
       one taken later, from the cycle given under Poisoned-fill log, and a
       read before that cycle may return the earlier key.
   * - a log register read in the cycle in which the log is written
     - The read returns the key before the write.
   * - a poisoned response taken before a reset and not yet handled
     - Reset drops it with the held requests, and the log and counters read
       0 after reset. Nothing is denied because of it.
   * - a poisoned response offered across a reset
     - It is not taken while the block is in reset. If it is still offered
       in the first cycle after reset, it is taken, dropped because no fill
       is outstanding, counted in FILL_DROP_COUNT and POISON_COUNT, and
       logged.
   * - a read of a log register in the first cycle after reset
     - It returns 0, also when ``reg_req`` was raised during reset.
   * - ATS_ENABLE written to 0 while requests wait on a poisoned fill
     - They are denied either way.

The counters and status fields change as follows at the ECO level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - What is counted
   * - FILL_COUNT
     - installed responses. A stale or poisoned one is not installed.
   * - DENY_COUNT
     - every ``mmu_eg`` transfer with ``mmu_eg_ur`` high, the requests denied
       for a poisoned fill included
   * - HIT_COUNT
     - as in the frozen design. A request that misses only because the fill
       of its key is being handled takes its verdict from that response and
       counts as a hit, and it is denied when that response is poisoned.
   * - MSHRS_BUSY
     - fills that have been allocated and not yet installed or denied
