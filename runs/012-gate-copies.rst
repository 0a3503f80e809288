Clock gate copies and SRAM chains tuned after routing
=====================================================

Our clock script read 72.5 ps of skew on the layout of 009 (57.4 ps among
the registers, insertion 341.1 ps). Two causes stood out when the arrivals
were sorted by group.

The late end was the wide gated groups. An ICGx1 in the egress buffer drives
181 registers spread over 96 x 38 um, and the tree builder hung two levels
of buffers under it. It balances such a gated subtree against the rest of
the tree only in whole buffer steps, so the gates' own clock pins arrived
anywhere from 163 to 305 ps, and the egress slots came out at up to 373 ps
against 315 to 350 ps for the ungated registers. The early end was the SRAM
clock chains. They are tuned on placement estimates at the clock tree stage,
and the routed wires put them at 300 to 351 ps.

Each gate with more than 32 registers is now split before the tree is built.
Its registers are grouped by place (k-means), every group gets its own copy
of the gate with the same enables, and each copy stands at the centre of its
group. 62 of the 138 gates were split, with 140 copies, so the layout has
278 gates, and almost every gated group hangs one buffer below its gate. The
tree builder's own report at the clock tree stage, on placement estimates,
gave latencies of 319.7 to 348.1 ps (skew 28.4 ps) against 310.6 to 349.0 ps
(38.4 ps) before.

After detailed routing a new step tunes the SRAM chains on extracted wires.
Each buffer of a chain tries every size from BUFx2 to BUFx16f, and a chain
that stays more than 5 ps early gets one more buffer beside its last. The
target is the mean register arrival less 10 ps, as before. The changed nets
are routed again incrementally. Five chains got the extra buffer, and every
chain came within 4.1 ps of its target on the trial timing.

==================================  ============  ============  ============
Clock script, SS, routed            run 009       gate copies   with tuning
==================================  ============  ============  ============
Skew with the SRAM pins (ps)        72.5          61.4          48.0
Skew among registers (ps)           57.4          46.7          48.0
Insertion, mean (ps)                341.1         328.9         329.7
SRAM clock pins (ps)                300 to 351    293 to 322    315 to 325
Registers (ps)                      315 to 373    308 to 355    308 to 356
==================================  ============  ============  ============

The middle column is a layout routed without the tuning step, which was
then added. The SRAM pins now lie inside the register window, and the skew
is the registers' own.

Sign-off ran on this layout (``--only slack,clocks,electrical``, out folder
``clock_012``). Slack and clocks passed, with setup +40.7 ps at SS and hold
+2.5 ps at FF, and sign-off's skew figure fell from 61 to 52.5 ps. Electrical
failed::

    FAIL  electrical   11 of 13 items passed, 400 s
            fail slew/func/SS: 12 pins over; worst u_egress.g_slot[1].word_q[22]$_SDFF_PP0_/SE 0.3372 ns (at most 0.32)

The copies hang their test enables on the ``scan_en`` tree, whose cone is
repaired at the clock tree stage on trial global routes with the flow's 15%
slew margin. The routed slew at twelve egress flops then came 5% over the
limit. The fix is in 013. The own check still fails at 48.0 ps, because
the builder's coarse balance remains (gated groups 308 to 356 ps).
