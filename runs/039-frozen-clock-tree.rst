Frozen clock tree: SRAM chains spread over their taps, and a second sizing round
================================================================================

The frozen layout of the mended RTL read 40.4 ps of skew at SS with the SRAM
clock pins (34.9 ps among registers), over the plan's 40 ps aim, and the ECO
level on it 43.8 ps. This record gives the cause, the change to the frozen
clock flow, the ECO stage that it then needed, and the bench cases and
proofs that answer the surviving mutants of the last runs.

Cause
-----

The latest registers were the 30 S1 stage registers under the second copy of
the lookup's S1 clock gate, 25.5 ps after the mean register arrival. Their
gate hung on one leaf net of the tree, ``clknet_leaf_16_clk``, with four other
gates (the S2 and S3 copies and two egress slots) and all eight register file
clock chains. The net's BUFx12 took 60 ps from input to output at SS, and
the gates' clock pins saw 75 ps of slew:

========================================== ===========================
Pin on that branch                         arrival at SS, extracted
========================================== ===========================
``clkbuf_leaf_16_clk/A``                   202.8 ps
``clkbuf_leaf_16_clk/Y``                   262.6 ps
S1 gate copy, ``CLK`` (slew 75.1 ps)       279.7 ps
S1 gate copy, ``GCLK``                     316.4 ps
the gate's 30 registers                    395.4 to 399.5 ps
========================================== ===========================

The five gates on that net were the five latest gated groups. The group
sizing after detailed routing had tried every size for the groups' buffers,
and the routes of its own changes then moved some groups by up to 10 ps from
what it had aimed at, so nothing made up the load. The SRAM chains pick
their tap by a model of their own arrival and never counted the load that
they add to it.

Changes
-------

* The SRAM clock chains take at most two to a tap (``SRAM_CHAINS_PER_TAP``
  in ``flow/cts.mk``). The register files' eight chains now stand on four
  taps, and the 21 chains on 13.
* After the first round of group sizing and the routes of its changes, the
  groups are sized once more on the new wires (``CLOCK_TUNE_ROUNDS`` in
  ``flow/route.mk``).
* The grade and the derivative keep their released trees, with the limit
  off and one round (``flow/config_1ghz.mk``, ``flow/config_compact.mk``).

A third idea was tried and dropped: moving a late gate's clock pin to the
net one buffer higher. For the S1 gate copy that took 79 ps off its clock
pin, far more than its 25 ps, and the step was undone for every gate.

On the frozen layout, with the check's own reading (SS, extracted wires, no
derates):

===================================== ============ ============ ============
Layout                                with SRAMs   registers    insertion
===================================== ============ ============ ============
before (run full6)                    40.4 ps      34.9 ps      340.7 ps
second round only, taps as before     33.5 ps      32.8 ps      341.1 ps
tap limit and second round            31.3 ps      29.2 ps      338.7 ps
===================================== ============ ============ ============

The middle row was a trial layout in a scratch build. Sign-off reads 28.9 ps
of skew on the final layout (35.8 ps before). The placed cell count fell from
49,256 to 48,560.

ECO stage on the new frozen layout
----------------------------------

The ECO stage, unchanged, then touched 2.25% of the frozen instances (1,090
added, 4 removed), over the 2% bound, where it had touched 1.57% on the
layout before. Its setup repair started about 150 ps short on about 150 ends
and put 520 buffers on nearly every failing path in its first buffering
step. The worst path before the repair ran from the fill buffer's poison
flag, a frozen SDFHx1 to which the patch gives 40 new loads in the hold
queue's entries, with 1 ns of slew at its output::

    42   63.53 1006.88  456.04  871.95 ^ u_fill.buffer_poison$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)

Two gates of the patch also drive 37 and 42 loads. The stage now gives each
net with more than eight new loads BUFx4 cells of its own, one for each
group of up to eight loads by place, and its setup repair first sizes and
rebuilds the new logic without buffering before the repair that may buffer.

=============================================== ========= ============== =================
ECO stage (estimates after the repair, SS / FF) added     setup / hold   touched
=============================================== ========= ============== =================
as before                                       1,090     -0.9 / +5.6 ps 2.25%
buffers for nets with many new loads            1,054     +16.4 / +5.4   2.18%
those buffers, and sized before buffered        775       +22.1 / +5.4   1.60%
=============================================== ========= ============== =================

The first two rows were trial runs in scratch builds; a trial with the
repair's few-cells mode was stopped unfinished. The sized-first repair was
not tried without the buffers. The ECO's [frozen] except list stays at four
cells.

Grade and derivative
--------------------

Both were laid out again from the new commit, since their settings files
changed. Their DEF, netlist and database equal those of commit d0712ed byte
for byte, and the GDS too, but for the dates in its headers. They were run
whole again because their bench changed (below).

Mutant survivors and hand mutations
-----------------------------------

* Mutant 3 of the ECO, grade and derivative draws (the poison flag's wake
  term of hold entry 30) is caught by a new case at the end of the ECO
  bench's poison run: 32 requests of one new key held on a single fill whose
  response is poisoned. With the mutant applied by hand, the request in
  entry 30 leaves with UR 0.
* Mutant 30 of the frozen draw (the install read's sweep term held at 1) is
  proved equal to the RTL by ``make mutant-proofs``: the two requests can
  meet only in the sweep after reset, while ingress admits nothing. The
  proof needs a new invariant (``init_closed``); without it it is undecided
  after 8.5 minutes.
* ``make eco-hand-mutations`` runs twelve mutations of the ECO logic through
  the poison, random (seed 1) and registers runs. On the patch as it stood,
  the mutation that drops the poison flag's set at a requeue passed every
  run, since no case had a replay meet the poisoned line in S3 and be held
  again. A new case in the poison run has a key's writes wait for a fill tag
  and replay into the cycles in which the key's poisoned response is
  handled; with the mutation, two of them leave with UR 0. All twelve are
  caught now, and the bad case (a comment-only patch) is reported as not
  caught.

Whole sign-off runs
-------------------

Each level was run whole with ``--record`` in the working tree, one at a
time, the ECO level's run with CI on a clean clone of commit 1a035fb beside
it.

============= ============= ======== ======== ======= ===== ============ ===============
Run           Level         setup SS hold FF  shift   drop  mutants      result
============= ============= ======== ======== ======= ===== ============ ===============
full7         frozen        +23.6 ps +12.0 ps 8.37 ns 2.79% 27/30, 18/20 PASS, 28 checks
eco_full7     ECO           +21.9 ps +8.3 ps  8.35 ns 2.80% 28/30, 18/20 PASS, 29 checks
grade_full5   1.0 GHz grade +51.7 ps +11.0 ps 8.40 ns 2.63% 29/30, 18/20 PASS, 29 checks
compact_full3 compact       +84.3 ps +11.5 ps 8.57 ns 2.27% 29/30, 19/20 PASS, 29 checks
============= ============= ======== ======== ======= ===== ============ ===============

The frozen setup slack fell from +35.6 ps (full6) to +23.6 ps; the worst
path runs from ``rst_n`` into the fill buffer, as before. The ECO touches
1.60% of the frozen instances (``eco_touched_pct``). The grade's and the
derivative's timing, drop and power equal their runs before; their bench,
coverage (100% of lines, 99.8% of branches) and mutant figures are new. The
whole run of the unchanged ECO stage's layout was stopped once its count
was known to miss the bound.

Own checks
----------

All pass on the four levels, the clock check among them:

=============== ========================== ======================== ============
Level           skew with the SRAM pins    skew among registers     insertion
=============== ========================== ======================== ============
frozen          31.3 ps                    29.2 ps                  338.7 ps
ECO             34.6 ps                    31.7 ps                  340.9 ps
grade           27.3 ps                    24.9 ps                  273.8 ps
compact         29.9 ps                    25.6 ps                  277.3 ps
=============== ========================== ======================== ============

The hand-off views of all four levels pass the hand-off check, and the two
clock rows left the pending list. CI passed its 34 steps on a clean clone of
commit 1a035fb in 77 minutes.

Not run
-------

No release run (``--release``, or ``make signoff`` from a clean checkout)
was made. The frozen global route still ends 3 tracks over on 3 gcell edges
after the repairs, all with free tracks; no attempt was made to remove them.
