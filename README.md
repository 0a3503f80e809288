Seashore-ATS
============

Seashore-ATS is the PCIe ATS translated-request checker of our x16 Gen5 root
port. It checks every translated request from the endpoint against a
permission cache that the IOMMU fills, marks denials for Unsupported
Request, and turns the IOMMU's invalidation descriptors into Invalidate
Requests whose completions it tracks, so that no write proceeds on a
permission that an invalidation in flight has withdrawn. The block
`ats_checker` is one flat ASAP7 design on one 0.9 GHz clock, with about
38,000 cells and 17 SRAM macros.

![Routed layout of ats_checker](doc/layout.png)

Targets and results
-------------------

Figures come from the whole sign-off run `full3` on commit 5260184 (RTL
frozen at 7838a80), with the SRAMs' typical-only views, so every path,
power and drop figure through a macro is an estimate. `runs/` keeps the
record of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns | setup WNS +33.6 ps, TNS 0 (TT +163.1, FF +230.2) | full3, slack |
| Hold, every corner | 0 ps | +6.8 ps at FF (TT +16.0, SS +29.5) | full3, slack |
| Scan shift | 10 ns | setup WNS +8.92 ns at SS | full3, slack |
| Checked hits | at least 900 M/s | 900 M/s | full3, bench workload |
| Hit latency, no overlap | at most 7 cycles | 7 worst in the mixed phase, 5 in the steady window | full3, bench workload |
| Outline | 2:1 at 52% starting utilization | core 263.952 x 131.76 um, 51.9% at the floorplan, 55.3% routed | floorplan, full3 |
| Keep-out | 24 x 20 um, no cells, macros or M1 to M5 signal | none inside | `make routed-check` |
| Layers | signal M1 to M7, power M8 and M9 | no signal wire above M7 | full3, routing |
| SLVT share | at most 25% of cells | 0% (39,018 RVT, 10,204 LVT) | `make slvt-check` |
| Static IR drop | at most 3% per rail | 2.01% (14.1 mV), estimate | full3, ir |
| Size | about 50,000 cells, ceiling 100,000 | 37,722 synthesized, 49,222 placed with taps and buffers | full3, size |
| Clock insertion and skew | aim 320 ps and 40 ps | 341 ps and 72.5 ps with the SRAM pins (57.4 ps among registers) | `make clock-tree-check`, open |
| Router DRC | 0 | 0 violations; global route ended 1,091 tracks over the adjusted capacity on 1,050 gcell edges, none short of real tracks | full3, routing log |
| Power | recorded | 94.1 mW, 83.4 mW of it in the macros (estimate) | full3, power |
| Coverage | 90% of lines and branches | 100% and 99.7% | full3, coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | full3, mutants |

Status
------

The RTL is frozen at commit 7838a80. The whole sign-off run gives SIGNOFF
PASS on the routed design, and the scan shift through every chain, the
four-state reset run, the routed floorplan check and the SLVT check pass.
The design is not yet signed off as a whole, because one of our own checks
stands open in `signoff/pending`: clock skew is 72.5 ps against the plan's
aim of 40 ps. The gated branches arrive late, because the tree builder
balances them coarsely, and the SRAM clock chains land at 300 to 351 ps.

`make handoff` writes the hand-off views of the routed layout (GDS,
netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, and the SDC files)
to `build/handoff/`. Not done yet: the late change (the poisoned-fill ECO)
and its views, and a Liberty view of the shift mode. Three mutants
survive, each argued equivalent but not proved: the reset term of the fill
response buffer's clock gate, the reset of one overlap entry's requester ID,
and one span bit of an overlap compare.

Known weaknesses
----------------

* Several units put `rst_n` and port handshakes straight into clock-gate
  enables. In the simulator a bench that drives inputs on the rising edge
  can then load gated registers with the wrong value, so our benches drive
  inputs at the falling edge. The tracker, overlap table and registers use a
  registered copy of reset instead.
* `rst_n` reaches the sweep registers through 12 to 16 cells, and
  `mmu_desc_valid` the tracker's busy count through 9 to 11, against the
  plan's rule of a few gates from an input to its first flop. Both meet
  their port budgets at sign-off.
* Retirement is in order of sweeps, so ITags can wait behind one slow
  256-set sweep (about 3,500 cycles in one random run), and writes held by
  one overlapping invalidation each ask for their own fill in turn (20 writes
  of one key took about 800 cycles to drain).
* The reference model restarts the whole first timeout after reset when
  TIMEOUT is written, where the specification and the RTL keep the ticks
  already counted. The bench avoids writing TIMEOUT in that window, so that
  rule is not checked by the bench.
* Hold slack at FF is +6.8 ps, so every layout change needs a new slack run.
* The logic has no placement regions, and the placer did not follow the
  planned strips: the ingress logic lies in the south band at x 174 to
  222 um rather than in the west strip, and parts of way pairs 0 and 3 sit
  in their neighbours' channels. Timing is met as placed.

Building and testing
--------------------

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, synthesis and the layout flow through placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the placed design, the floorplan check (and its run on a bad layout),
the scan shift through every chain and the four-state reset check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. From a clean checkout it gave SIGNOFF PASS
(29 checks passed, the record check among them), with every own check passing
but the clock skew check. `make model` runs the protocol
models (it needs the Debian package `rumur`, and does not run in CI).

The project needs these installed tools:

* `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed
  off.
* the team's synthesis, place-and-route, simulation and equivalence tools,
  and OpenROAD-flow-scripts with its ASAP7 platform. `tools/README.rst` names
  them, their versions and which one runs each step.
* OpenROAD, Verilator and Python 3.

Where things are
----------------

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and our own SRAM simulation models |
| `tb/` | the self-checking top-level bench |
| `tests/` | the scan shift and reset benches, and bad inputs in `tests/cases/` |
| `murphi/` | the protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout settings and scripts, by stage |
| `checks/` | the project's own layout, clock and Vt checks |
| `tools/` | tool rules, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and records of the runs that decided something |
