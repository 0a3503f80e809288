Trial netlist and placement
===========================

The first synthesis of the full design at NUM_ITAGS 32 gave 36,897 cells,
9,455 of them registers. NUM_ITAGS may go from 16 to 32, and 32 already lies
below the 50,000-cell estimate, so it stays at 32, the planned value. The
final synthesis of the frozen RTL (``make synth``) counts these cells by unit.

=========================  ======
Unit                       Cells
=========================  ======
u_inv_tracker              8,489
(of which u_overlap)       2,239
u_lookup                   7,320
(top level, ports)         5,158
u_hold_queue               4,686
u_egress                   2,128
u_fill                     2,115
u_sweep                    1,898
u_regs                     1,680
u_ingress                    946
u_drain                      828
g_pair[0] to g_pair[3]       622 to 624 each
total                      37,739 (9,694 registers)
=========================  ======

Placement ran on each RTL revision as it landed, with the func constraints,
scan flops, clock gates, 5% derates (10% on the SRAMs), 35 ps of setup
uncertainty, ideal clocks and placement parasitics.

============================  =========  =======  ==============================
RTL revision                  WNS (ps)   TNS      Worst path
============================  =========  =======  ==============================
first complete top            -120       n/a      mmu_desc to the overlap staging register (15 to 18 cells)
second                        -99.6      n/a      same, and rst_n into the sweep registers
third                         -19.9      n/a      rst_n into the sweep registers
freshness fixes (7838a80)     +22.5      0        u_lookup.s3_tlp to the hold entry state (22 cells)
============================  =========  =======  ==============================

The same netlist gave +7.7 ps and +14.9 ps in two placements, so about 10 ps
of the figure is run-to-run noise. The placed design uses 53.6% of the
263.95 x 131.76 um core, the eight chains hold 1,212 or 1,211 flops each, and
all ten channels have tapped rows.

Still thin against the plan's rule that an input reaches a flop within a few
gates: rst_n reaches the sweep registers through 12 to 16 cells, and
mmu_desc_valid reaches the tracker's busy count through 9 to 11. Both meet
timing in every later run, and sign-off's port budgets pass.
