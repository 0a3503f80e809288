Tree built without skew on purpose
==================================

After 012 the gated groups still spread from 308 to 356 ps. Their gates'
clock pins arrived at two levels of the upper tree (about 239 and 272 ps),
one buffer step apart, and the later gates also had the heavier groups. The
tree builder spends skew on timing unless its skew is bounded, and left
alone it settles for this balance. The tree stage now gives it a bound of
20 ps (an option of the router's own, set in the tool rules). The builder
keeps 50 ps of any bound for what legalizing and routing may add, so a bound
below that only switches the skew on purpose off, and a bound of 12 ps gave
the same tree. It now has 1,124 buffers against 710, with latencies of 338.9
to 358.8 ps (skew 19.9 ps against 28.4 ps) on placement estimates.

The ``scan_en`` cone repair at the clock tree stage now keeps a 30% slew
margin, which cured the electrical failure of 012. It moved some cells, and
the register window widened by 3.6 ps.

==================================  ============  ============  ============
Clock script, SS, routed            run 012       bound only    this run
==================================  ============  ============  ============
Skew with the SRAM pins (ps)        48.0          37.0          39.8
Skew among registers (ps)           48.0          36.2          39.8
Insertion, mean (ps)                329.7         343.7         344.0
SRAM clock pins (ps)                315 to 325    329 to 339    331 to 338
Registers (ps)                      308 to 356    330 to 366    330 to 370
==================================  ============  ============  ============

The middle column has the bound without the new slew margin, and was not
signed off. The own check passes on this run, but with 0.2 ps to spare.

Sign-off (``--only slack,clocks,electrical``, out folder ``clock_013``)
passed clocks and electrical and failed hold at TT and FF in both modes::

    FAIL  slack        32 of 36 items passed, 405 s
            fail hold/func/FF: -0.007731 ns (at least 0), reg_wdata[26] to u_regs.wdata_q[26]$_SDFF_PP0_/D; 14 of 21057 endpoints miss
            fail hold/func/TT: -0.002733 ns (at least 0), reg_wdata[26] to u_regs.wdata_q[26]$_SDFF_PP0_/D; 1 of 21057 endpoints miss

All fourteen are paths from input ports (``reg_wdata``, ``reg_write`` and
``mmu_fill_rsp_perm``). Sign-off counts their input delay
from the register nearest the mean arrival at each corner, here
``u_inv_tracker.g_itag[27].rid[6]`` at 166.7 ps at FF, and the capturing
register ``u_regs.wdata_q[26]`` sits 28 ps later. The tree and the tuning
step move clocks after the last hold repair at global routing, and that
reference moves with them. The fix is in 014. Setup stayed at +40.0 ps at SS,
and sign-off's skew figure fell to 41.0 ps.
