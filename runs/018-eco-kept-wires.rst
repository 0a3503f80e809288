Poisoned-fill ECO as gates in front of the frozen register inputs
=================================================================

Run 016's ECO touched 3.35% of the frozen instances, against the
specification's 2%: the cone copy rebuilt the register read mux and the deny
terms whole, removed the old read mux, and the repair buffered the copied
logic. This run takes the same late change on the same frozen layout (run
full4) with the patch and the ECO stage rewritten, so that the ECO adds gates
in front of the frozen register inputs instead of rebuilding their cones.

What changed
------------

The patch (``eco/rtl.patch``). Where the ECO changes the input of a frozen
register, the patched RTL keeps the frozen expression and puts the change
beside it in a kept wire (``(* keep *)``), as the Seashore-ATS specification,
section Late change, describes:

* ``u_regs.log_read`` and ``u_regs.id_read``: the log registers' read data
  and the revision bits beside the frozen read data, each gated by the reset;
* ``u_fill.poison_idle`` (idle phase with a poisoned response) and
  ``u_fill.poison_skip`` (the poisoned skip, built from a kept copy of the
  frozen next phase, whose low bit is a net of the layout);
* ``u_lookup.s2_poison_ur`` (the S2 denial of a poisoned replay);
* ``u_egress.poison_push`` (the UR of a lookup served by the poisoned line),
  which replaces the mask on the buffered line's permission.

The 68-bit log has no reset; a valid flag that the reset clears makes the log
registers read zero until the first poisoned fill, so the log takes no gate
per bit. The hold-queue poison flags keep their reset (see below).

The cone copy (``eco/cone_copy.py``):

* mends a changed register input as the frozen input ANDed with some nets of
  the patched netlist and ORed with others, each as it is or inverted, where
  the Z3 solver proves the result equal to the patched input; the patch's
  kept wires in the input's cone are tried in every role, since the random
  patterns never show changes as rare as a poisoned response that passes its
  check;
* where the frozen input is the only load of an AND gate with the reset,
  tries the mend on that gate's other input, so that the reset's path keeps
  its length, unless the gate's output carries a value that a kept wire
  carries too (the cone copy would then take the changed net for the wire);
* pairs nets that the patterns leave constant, such as wide compares, with
  frozen nets of the same support, and proves them equal;
* copies the fill event register's input whole (``ECO_COPY_ENDPOINTS`` in
  ``eco/eco.mk``), so that its reset gate stays last on the reset's late
  path.

The layout stage (``eco/eco_place_route.tcl``) moves each new load of the
reset's buffer tree to the tree net of the same polarity within 40 um that
has the most setup slack (17 loads moved), keeps the reset tree's other nets
out of the repair (644 nets), and takes back a new clock gate's last step up
the clock tree when that step overshoots the median register arrival.

What the stage touched
----------------------

The patched synthesis has 37,759 cells. It adds 103 registers (32 hold-entry
poison flags, the S1 and S2 poison flags, the 68-bit log and its valid flag)
and one clock gate, and changes the inputs of 45 registers. Two of them
were patched on the layout's own nets (one gate each), 41 were mended (one
of them under its reset gate), and one, the fill event register's input, was
copied. 876 nets of the copied logic were proved equal and 246 complementary
to nets of the layout, so 178 gates were copied; with the mend gates and the
inverters, 357 new cells went in, 94 of them in the ECO room. The repair and
the new clock gate's tree added the other 377 (the repair's log counts 120
buffers for slew, 73 for setup and 176 for hold, the tree builder's 7 clock
buffers).

=====================================  ==========
Instances (own count, fill excluded)   ECO
=====================================  ==========
added                                  734
removed                                2
resized                                0
moved                                  0
touched, of 49,140 frozen              736 (1.50%)
=====================================  ==========

The two removed cells are the fill event register's old reset gate and the
repair inverter in front of it, which the copied input leaves without loads.
They are the ECO level's [frozen] except list. The stage took 10.4 minutes
on 3 threads (cone copy 167 s, place, repair and route 432 s, finish 22 s).

.. image:: 018-eco-cells.png

New cells in red, the ECO room in green: the log and read data lie by the
register port at the lower left, the hold-queue flags along the hold queue's
register files, and the fill, lookup and egress gates in and beside the room.

Attempts on the way
-------------------

Each was judged by the ECO stage's count, a sign-off slack run (``--only
slack``) and the equivalence check. The out folders of the slack runs were
scratch builds and are not kept.

* Kept wires with the reset inside them and no reset on the hold-queue
  flags: 345 new cells and 358 repair cells (1.43%), the stage's estimate
  +9.7 ps after repair; the equivalence checker gave no answer after 3,600
  s (no relation between the registers, with the 32 flags unknown after
  reset). The flags got their reset back.
* With the flags' reset from the input (18 new loads on the reset tree): the
  slack run missed by 0.99 ps on a frozen path from the reset
  (``u_sweep.job_region[28]``), and by 23.2 ps once new reset loads were
  moved but the repair was free to buffer the reset's trunk.
* With every frozen net held out of the repair: the fill phase's mends,
  which read the late install decision, missed by 103 ps in the estimate.
* With the reset tree alone held, the victim select cleared while a poisoned
  response waits, and the phase mends under their reset gates: the slack run
  passed at +28.4 ps, but the equivalence checker found a difference at
  ``mmu_fill_rsp_ready``. The mend under the phase register's reset gate
  changed the net that the poisoned skip had been paired with. The cone copy
  now leaves such a mend plain and no longer pairs a changed net.
* That fix: +24.9 ps in the slack run and an equivalence proof, but our clock
  check read 74.7 ps of skew, since the log's clock gate went two buffers up
  the tree and its registers were clocked 61 ps before the median. The last
  step is now taken back when it overshoots, and this run's layout came out
  of that.

Whole sign-off run ``eco_full2``
--------------------------------

The whole run on this layout (out folder ``eco_full2``, with ``--record``,
commit 87e1932)::

    PASS  frozen       6 of 6 items passed, 254 s
            note: placement: frozen.except allows 2 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ats_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 ECO, eco_full1  ECO, eco_full2
=====================================  ==============  ==============
Instances touched                      3.35%           1.50%
Setup WNS, func SS (ps)                +8.1            +12.6
Setup WNS, func TT / FF (ps)           +134.2 / +199.9 +153.0 / +222.9
Hold WNS, FF / TT / SS, both modes     +4.7 / +13.2 /  +8.5 / +19.5 /
(ps)                                   +29.3           +26.9
Shift setup WNS, SS (ns)               +8.90           +8.90
Router violations, DRC violations      0, 0            0, 0
Static IR drop                         2.80%           2.80%
Power (estimate, mW)                   94.8            94.7
Placed cells                           50,328          49,855
Nets rerouted (sign-off's count)       4,441           2,138
Sign-off clock skew (ps)               33.9            38.1
Own clock check skew, SRAM pins (ps)   36.8            37.3
Mutants, all and control               28/30, 18/20    28/30, 17/20
=====================================  ==============  ==============

TNS is 0 at every corner and mode. The worst setup path at SS runs from
``rst_n`` to ``u_regs.wdata_q[20]``, a frozen path; the worst hold path at
FF ends at the scan input of a new hold-queue flag. The incremental global
route ends 3 tracks over the adjusted capacity on 3 gcell edges, all with
free tracks; detailed routing ends with 0 violations.

The ECO level's own checks pass on this layout: the count check (736 of
49,140, 1.50%), routed floorplan and keep-out (ECO room 24.0%), clock skew
(37.3 ps with the SRAM pins, 33.6 ps among registers; insertion 346.5 ps,
against the plan's aim of 320 ps, not met), SLVT share (0%), scan shift
through all eight chains, the four-state reset run, the poisoned-fill test
(passes on the ECO netlist, fails on the frozen one), and the equivalence
checker's proof of the ECO netlist against the patched RTL (188 s). The
ECO level's bench passes all its runs. The eleven hand mutations of the ECO
logic in the Seashore-ATS specification, section Late change, were run
again on this patch, and each fails at least one of the poison, random
(seed 1) and registers runs.

The ECO level's draw of mutants leaves survivors 91 (the S1 tag read held at
1) and 92 (a sweep-done compare of ITag 19 held at 1) in frozen control
logic, besides 21, 23 and 98 of the frozen list. No test was written for
them.
