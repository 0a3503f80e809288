Register groups evened out after routing
========================================

The balanced tree of 013 met the aim by 0.2 ps only. Its late end was a
handful of gated groups (the egress slots' first copies and the lookup
stages) at 360 to 370 ps, against a bulk at 335 to 355 ps. Those we traced hang
two buffer levels below their gate where their siblings hang one, and the
routed wires put them later still.

The tuning step after detailed routing now evens out the register groups
before it tunes the SRAM chains. A group is the set of registers on one
leaf net. Each group whose mean arrival lies more than 8 ps from the mean of
all registers first tries every size for the cell above it, where that cell
drives only leaf buffers, and then for its own driver. Buffers go from BUFx4
to BUFx24, and gates from ICGx1 to ICGx5. The size that brings the group's
mean nearest the overall mean is kept, as long as the registers' clock slew
stays within 45 ps at SS. 106 upper cells and 130 leaf drivers were resized,
among them 21 gates to ICGx2 and 7 to ICGx5.

The step moves clocks after the last hold repair, and on 013 sign-off had
found hold misses on paths from input ports. The step therefore reads the
constraints again, so that the port delays count from the register that
sign-off will pick, and repairs hold on the extracted wires with a 4 ps
margin. The flow then read the same miss as sign-off before the repair::

    worst slack min -7.31
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 774 hold buffers.

A margin of 10 ps inserted 1,583. The changes are routed incrementally. A
first sign-off of this step then failed electrical at one net, which a hold
buffer had lengthened::

    fail slew/func/SS: 2 pins over; worst hold13201/A 0.3367 ns (at most 0.32), u_lookup.s1_tlp[19]$_SDFF_PP0_/QN 0.3294 ns (at most 0.32)

So slew and capacitance are now repaired once more on the routed wires, and
the change is routed. That repair found the one net and buffered it.

==================================  ============  ============
Clock script, SS, routed            run 013       this run
==================================  ============  ============
Skew with the SRAM pins (ps)        39.8          32.2
Skew among registers (ps)           39.8          30.5
Insertion, mean (ps)                344.0         345.3
SRAM clock pins (ps)                331 to 338    330 to 339
Registers (ps)                      330 to 370    332 to 362
==================================  ============  ============

Sign-off (``--only slack,clocks,electrical``, out folder ``clock_014``)
passed all three checks::

    PASS  electrical   13 of 13 items passed, 264 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  clocks       10 of 10 items passed, 1167 s
    figures: period_ns=1.111 setup_slack_ns=0.018811 hold_slack_ns=0.011488

=================================  ==========  ==========  ==========  ==========
Sign-off figure                    full3       clock_012   clock_013   clock_014
=================================  ==========  ==========  ==========  ==========
Setup WNS, func SS (ns)            +0.0336     +0.0407     +0.0400     +0.0188
Hold WNS, func FF (ns)             +0.0068     +0.0025     -0.0077     +0.0115
Hold WNS, shift FF (ns)            +0.0068     +0.0089     -0.0077     +0.0115
Clock skew (ns)                    0.061       0.053       0.041       0.029
Port skew (ns)                     0.034       0.029       0.026       0.017
Clock latency (ns)                 0.341       0.329       0.343       0.344
Clock slew (ps)                    39.6        30.9        30.4        30.3
Checks failed                      none        electrical  slack       none
=================================  ==========  ==========  ==========  ==========

Hold in every mode and corner of this run: func and shift +38.1 ps at SS,
+23.6 ps at TT and +11.5 ps at FF. Setup at SS is +18.8 ps in func and
8.91 ns in shift. The worst setup path now runs from ``rst_n`` into
``u_regs.wdata_q[21]``, whose D pin took hold buffers for the port input
``reg_wdata[21]``. The layout has 49,950 cells without fill and taps against
49,239 in 009, and a design area of 19,375 um2 against 19,245.

The layout was built again from a clean clone of these commits, with three
threads, and its final DEF was identical to the one signed off here. On it
the routed floorplan check, the SLVT check (0%), the scan shift check through
all eight chains and the four-state reset check passed, and the clock
script's bad case still fails as it should. The whole sign-off was not run,
so equivalence, the netlist checks, IR drop, DRC and LVS are unchecked on
this layout.
