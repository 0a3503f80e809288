Placement by data flow with stage registers in boxes
====================================================

We want the ingress skid at the ``tl_rx`` pins, each pair's compare and page
select in its own channel, the eight-way merge and hold decision at the top
of the south band under the middle of the bank, and the hold queue's
allocation beside its register files. Each idea was tried at placement, on
the grade's RTL, with the frozen pins and the released density caps.

A region in the global placer acts as a fence both ways. Its group stays
inside, and every other cell, the repair buffers of timing-driven placement
included, stays out. Fencing a whole unit therefore cost timing each time.

* The way pairs fenced in their channels (589 cells, 113 um2 in 1,605 um2
  each) left the install write mode (``u_lookup.s1_write_mode``, 512 loads
  on the tag macros' write data) without room for its buffers in the
  channels, for a WNS of -195.1 ps, and -359.2 ps with the ingress fenced
  as well.
* The whole ingress unit fenced in the west corner moved the lookup, and the
  pair 3 key to ``s3_denied`` path crossed the south band twice, at
  -64.2 ps.

So only the registers that start or end a stage go into boxes, and the
placer lays the logic between them:

* the skid entries (``u_ingress.entry_*``, ``valid_*``, ``wait_*``, 366
  registers) between the core's west edge and 14 um east of it, up to the
  top of the ``tl_rx`` pins,
* each pair's S2 key and page select (``g_pair[k].u_way_pair.s2_*``, 92
  registers) in a 4 um column down the middle of its channel,
* the S3 verdict registers (``s3_order_hold``, ``s3_held``, ``s3_fill``,
  ``s3_denied``, ``s3_lookup``, ``s3_hit``) in a 16 x 4 um box under the
  bank's middle, 2 um below its bottom edge,
* the hold queue's entry pointer and free count (16 registers) in the
  channel between its register files.

The boxes are found by query from the macros and the frozen pins
(``flow/placement_guides_1ghz.tcl``). A register name that matches nothing
stops the flow, as it did on a copy of the script that asks for
``u_lookup.s3_verdict_gone``::

    ERROR: no registers u_lookup.s3_verdict_gone* in the netlist

The boxes are removed after global placement
(``flow/placement_release_1ghz.tcl``), so that legalization and the later
repairs treat these registers like any other cell.

Each trial ran as ``make grade-place GRADE_BUILD=build/grade_t_NAME
THREADS=4`` with its guide script given as ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``
on the command line. WNS and TNS are at SS with ideal clocks after
placement, in ps. The trials
``t_a`` to ``t_h`` kept their regions through legalization, and only
``guides1`` removed them after global placement.

=================================================  =========  ==========  ======================
Guides (build folder)                              WNS        TNS         worst path
=================================================  =========  ==========  ======================
released caps only (grade_phys, first layout)      +3.3       0           rst_n to u_sweep
whole ingress unit in the west corner (t_a)        -64.2      -1,226      pair 3 key to s3_denied
pairs fenced in their channels (t_e)               -195.1     -3,324      s1_write_mode to tags
pairs fenced and ingress unit (t_d)                -359.2     -4,388      s1_write_mode to tags
boxes, hold queue replay set too (t_f)             -59.8      -1,720      rst_n to u_egress
boxes without the skid (t_g)                       -31.6      -132        rst_n to u_egress
boxes, entry pointer only (t_h)                    -103.7     -2,041      mmu_eg_ready to u_egress
boxes released after placement (guides1)           -27.2      -51.6       s2_tlp to s3_held
=================================================  =========  ==========  ======================

The worst path changes from run to run among the port paths of ``rst_n``,
``mmu_desc_valid`` and ``mmu_eg_ready``, by 30 to 70 ps, so the placement
WNS of one run says little about a guide. The channel counts do. With the
boxes, pair 0 has 365 of its 592 cells in its own channel (257 before) and
pair 3 has 382 of 591 (177 before). What still leaves a channel is each
pair's read-modify-write word and its tag write-data mux, which follow the
install data from the fill buffer; their own compare and page select stay.
A first box for the hold queue's replay select as well (``select_*``,
``head_*``, ``round_robin``, the order matches) drew the egress credit count
to it at -38.8 ps, so only the allocation is boxed.

Run ``guides1`` (``make grade-layout GRADE_BUILD=build/grade_phys
THREADS=4``, guides set before the timing-driven placement only) closed after
routing at +11.2 ps, but its global route ended 15 tracks over and its wire
grew to 750,314 um (run record Guides from the first placement, and the route overflow).

Each row is one placement with one seed.
