Speed grade signed off
======================

The grade's layout in ``build/grade`` (commit 29d2724, the same final DEF as
the routed trial of run record Grade routed with the data-flow placement)
went through the whole sign-off run ``grade_full1`` with ``--record``::

    SIGNOFF PASS ats_checker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_hit_mps=1000 bench_hit_latency_cycles=7 synth_cells=37361 ... power_mw=105.97
             period_ns=1 setup_slack_ns=0.02167 hold_slack_ns=0.011921

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``grade_full1``
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +21.7 ps
     - +123.5 ps
     - +178.1 ps
   * - hold WNS, ``func`` and ``shift``
     - +28.6 ps
     - +21.8 ps
     - +11.9 ps
   * - setup WNS, ``shift``
     - +8.45 ns
     - +8.71 ns
     - +8.85 ns

The worst setup end at SS is ``rst_n`` to the enable of a copy of the fill
response buffer's clock gate, the worst hold at FF a scan input of a hold
queue entry. The static drop is 2.00% on VDD (14.0 mV at register file 1)
and 2.31% on VSS (16.2 mV at register file 0), at 106.0 mW, 92.5 mW of it in
the macros, an estimate. Clock skew is 24.2 ps and the mean clock latency
338 ps. The frozen check holds the ports, pin places and order and the
outline to the frozen layout. Mutants: 28 of 30 and 18 of 20 caught, with
the survivors 17, 21, 91 and 102 of run record Speed grade RTL: reset and
input paths. Coverage: 100% of lines, 99.7% of branches. The rtl check rests
5 of 32,828 compare points (``u_regs.stray_q``) on 20,000 random cycles
rather than a proof.

Our own checks on the same layout (``make grade-checks``,
``grade-equivalence``, ``handoff-grade``) all pass:

* floorplan and ECO room: 55.9% utilization, ECO room 23.5%, eight chains of
  1,278 or 1,279 flops, no cell, macro or M1 to M5 wire in the keep-out;
* clock: insertion 339.4 ps (325.9 to 355.0), skew 29.1 ps with the SRAM
  pins and 24.2 ps among registers;
* SLVT: 0% (44,574 RVT, 4,803 LVT of 49,377);
* scan shift through all eight chains, 0 mismatches; four-state reset on the
  RTL and the routed netlist, 13 control outputs known for 800 cycles;
* equivalence of the placed netlist with the grade's RTL;
* the hand-off views at 1,000 ps, with the abstract equal to the frozen one
  in size and all 1,022 pins.

Not met as planned: the clock insertion aim of 320 ps (339.4 ps), and the
global route, which is clean at its first route but 2 tracks over the
adjusted capacity on 2 gcell edges after the repairs' incremental route,
with free tracks there (detailed routing then has 0 violations).
