Speed grade RTL: reset and input paths
======================================

The released layout timed at 1.0 GHz (run record ECO level's layout timed at
1.0 GHz) failed on ``rst_n`` at 2,780 endpoints, on the descriptor valid at
two and on the fill buffer's key at seven. The grade's RTL patch
(``grade/rtl.patch``, after the ECO's patches) answers each class without a
stage on the hit path. The Seashore-ATS specification, section Speed grade
at 1.0 GHz, lists which flops keep ``rst_n``, which take a registered copy
and which take none.

``rst_n`` and ``mmu_desc_valid`` now reach far fewer flops and gates. The
counts below trace each port through combinational cells to the first
register, clock gate or macro, in the placed DEF of each netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - port
     - ECO level, release 1.2
     - grade
   * - ``rst_n``
     - 9,726 flops, 12 to 16 cells deep at sign-off
     - 231, at most 7 cells deep after placement
   * - ``mmu_desc_valid``
     - 133, at most 10 cells deep
     - 11, at most 6 cells deep

The descriptor's valid meets the busy count only at a select between two
counts worked out ahead, and the ITag that it takes turns busy a cycle later
from the request register. The ingress ready is worked out for both outcomes
of the cycle's transfer. The fill unit compares the TLP's key with the fill
buffer and with the MSHR keys in S2. Each way pair and the overlap table
register their own copy of the S2 key in S1, with a decoded page select in
the pairs.

The grade's first placement with the ECO level's RTL (ideal clocks, 1,000 ps)
had its worst path from ``u_lookup.s2_address_page`` through the page select
of all eight lines, with a fanout of about 512, to ``u_lookup.s3_denied``.
With the first version of the patch the same placement flow gave::

    ECO level's RTL   worst slack max -133.7   tns max -5873.4
    grade RTL, first  worst slack max 3.3      tns max 0.0

Later versions of the patch (the ITag taken a cycle later, the overlap query
copy) placed with the same released guides gave -156 ps and then -174 ps, on
the overlap compare and on the slot credit to the sweep's done reports, with
the lookup, the sweep and the overlap table far apart. The placer's choice
moved that much between netlists, so the placement by data flow (run record
Speed grade placement by data flow) decides the grade's timing, not these
numbers.

The grade's function checks on the final patch (``make grade-function``)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_hit_mps=1000 bench_hit_latency_cycles=7

Coverage is 100% of lines and 99.7% of branches, and 28 of 30 mutants and 18
of 20 in control logic are caught. The four-state reset check passes on the
grade's RTL (``make grade-xcheck-rtl``). Three survivors are those of release
1.2: the fill buffer gate's reset term (17, release 1.2's 21), the S1 tag
read held at 1 (91) and the requeue term (102, release 1.2's 98). The new
survivor 21 sets entry 28's completion wait flag to 1 at reset, which the
entry's allocation overwrites before anything reads it. Mutant proofs of
102 and 21 are the grade's part of ``make mutant-proofs``.
