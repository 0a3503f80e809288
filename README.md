Seashore-ATS
============

Seashore-ATS is the PCIe ATS translated-request checker of our x16 Gen5 root
port. It checks every translated request from the endpoint against a
permission cache that the IOMMU fills, marks denials for Unsupported
Request, and turns the IOMMU's invalidation descriptors into Invalidate
Requests whose completions it tracks, so that no write proceeds on a
permission that an invalidation in flight has withdrawn. The block
`ats_checker` is one flat ASAP7 design on one 0.9 GHz clock, with about
38,000 synthesized cells (49,100 placed) and 17 SRAM macros. It comes at two
levels: the frozen design, and the ECO level, which takes the late change
(a poisoned fill response is no longer installed, its waiting requests are
denied, and its key is logged) as a script on the frozen routed layout.

![Routed layout of the frozen ats_checker (M5 to M7 drawn)](doc/layout.png)

Status
------

The frozen design is signed off: the whole sign-off run `full4` gives SIGNOFF
PASS, and every one of our own checks passes on its layout (the routed
floorplan and ECO room check, clock skew, SLVT share, scan shift through every
chain, the four-state reset run, the mutant proofs and the hand-off views).

The ECO level is not signed off. The poisoned-fill test passes on its routed
netlist and fails on the frozen one, the equivalence checker proves its
netlist equal to the patched RTL, and its sign-off run passes every check but
one goal: the ECO touches 3.35% of the frozen instances (1,425 added and 220
removed of 49,140) against the specification's 2%. The read mux of the
registers and the deny terms of the lookup are copied whole rather than
patched, and the repair buffers in front of the copied logic count too. This
stands in `signoff/pending` with its figure. Every other own check passes on
the ECO layout. Its whole sign-off run `eco_full1` gives SIGNOFF OPEN: 28
checks pass, and the one that fails is the pending goal.

Targets and results
-------------------

Figures through a macro, power and drop rest on the SRAMs' typical-only views
and are estimates. The frozen level's figures come from the whole sign-off run
`full4` (commit a096295, layout of commit ce216c6), the ECO level's from the
whole run `eco_full1` (commit 0e78497, the ECO stage on the full4 layout),
and the own checks' from the same layouts. `runs/` keeps the record of each run.

| Target | Limit | Frozen (`full4`) | ECO (`eco_full1`) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns | setup WNS +30.6 ps, TNS 0 (TT +160.3, FF +229.4) | setup WNS +8.1 ps, TNS 0 (TT +134.2, FF +199.9) |
| Hold, every corner, both modes | 0 ps | +12.0 ps at FF (TT +24.2, SS +33.7) | +4.7 ps at FF (TT +13.2, SS +29.3) |
| Scan shift | 10 ns | setup WNS +8.92 ns at SS | setup WNS +8.90 ns at SS |
| Checked hits | at least 900 M/s | 900 M/s | 900 M/s |
| Hit latency, no overlap | at most 7 cycles | 7 worst in the mixed phase, 5 in the steady window | 7 |
| Outline | 2:1 at 52% starting utilization, die 36,506 um2 | core 263.952 x 131.76 um, die 36,506 um2, 55.5% routed | same outline, 55.9% routed |
| Keep-out | 24 x 20 um, no cells, macros or M1 to M5 signal | none inside | none inside |
| Layers | signal M1 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 |
| SLVT share | at most 25% of cells | 0% (38,445 RVT, 10,678 LVT) | 0% (38,963 RVT, 11,365 LVT) |
| Static IR drop | at most 3% per rail | 2.80% (19.6 mV), estimate | 2.80% (19.6 mV), estimate |
| Size | about 50,000 cells, ceiling 100,000 | 37,722 synthesized, 49,123 placed | 37,966 synthesized, 50,328 placed |
| Clock skew and insertion (plan's aims) | 40 ps and 320 ps | 32.8 ps with the SRAM pins (29.7 ps among registers), 343.7 ps (insertion aim not met) | 36.8 ps (32.8 ps among registers), 346.0 ps |
| Global route overflow | 0 before detailed routing | 0 | 9 tracks over the adjusted capacity on 9 gcell edges after the incremental route, all with free tracks (not zero) |
| Router DRC | 0 | 0 violations | 0 violations |
| ECO room density | below 50% | 22.7% | 24.6% after the ECO |
| ECO size | at most 2% of instances | | 3.35% (1,425 added, 220 removed, 0 resized, 0 moved of 49,140), open |
| Poisoned-fill test | passes on the ECO netlist | fails on the frozen netlist, as it should | passes |
| Power | recorded | 94.6 mW, 83.4 mW of it in the macros (estimate) | 94.8 mW (estimate) |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 |

Release 1.0
-----------

Release 1.0 is commit c127d50. Its figures above come from the runs named
in the table, and `make signoff` on a clean checkout of c127d50 rebuilt both
levels to the same layouts and gave the same figures (run record Release
1.0: both levels from a clean checkout):

* frozen level: SIGNOFF PASS, 29 checks passed, the record among them;
* ECO level: SIGNOFF OPEN, 29 checks passed, the goal `eco_touched_pct` open;
* own checks: all pass except the ECO count check (3.35% against 2%), so
  the target ends with exit 2.

`signoff run --release` gives SIGNOFF PASS on the frozen level and
SIGNOFF FAIL on the ECO level, where the release bars allow no open item
and only the pending goal fails. The hand-off views of both levels are
built and checked by `make handoff`, and `doc/integration.rst` lists them.

What is signed off is the frozen design. The ECO level is released with one
open target, the 2% bound on the instances that the ECO touches.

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
* Two mutants survive. The reset term of the fill response buffer's clock
  gate changes only the cache macros' write data while they do not write,
  and a requeue term of the hold queue has a proof that did not decide in an
  hour. Two more (an overlap entry's requester-ID reset and one span bit of
  an overlap compare) are proved equal to the RTL by `make mutant-proofs`,
  which the sign-off command does not count.
* The placer does not follow the planned strips. Fences of the way pairs,
  the ingress skid, the hold queue and the fill logic each lost timing or
  routing (run record Placement guides and the ECO room), so placement is guided only by density caps on
  the ECO room, the passages beside the register files and their channel.
  The ingress logic lies in the south band, and parts of way pairs 0 and 3
  sit in their neighbours' channels.
* The static drop is 2.80%, 0.2 points under the limit, since the register
  files' straps were moved onto the core's rows to clear the global route.
* The post-route clock tuning adds 774 hold buffers, and its hold and setup
  margins are written into its script.
* The ECO's incremental global route ends 9 tracks over the adjusted
  capacity on 9 gcell edges, all with free tracks, and its detailed routing
  starts from there (0 violations after it).
* The ECO's setup slack at SS is +8.1 ps and its hold slack at FF +4.7 ps.
  Its equivalence proof holds from a reset of two clocks, not from any
  power-up state.
* The ECO level's draw of mutants leaves one more survivor in frozen code
  (a sweep-done compare of ITag 19 held at 1), which no test was written for.
* The poisoned-fill test was written together with the RTL patch, from the
  interface's text, and not independently of it. A response still offered
  across a reset has no directed case.
* The hand-off SPEF files of the three corners are equal, because the kit
  has one set of RC rules.

Building and testing
--------------------

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, synthesis and the layout flow through placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the placed design, the floorplan check (and its run on a bad layout),
the scan shift through every chain and the four-state reset check.

CI also runs the ECO level's design and bench on the patched copy, the
poisoned-fill test on the frozen RTL (which must fail), the ECO count
check's bad case and the mutant proofs.

`make signoff` rebuilds both levels from a clean checkout to GDS (the frozen
layout, then the ECO on it), runs the whole sign-off of each level and then
every own check of both levels, with the hand-off views. `make handoff`
alone writes the views of both levels (GDS, abstract LEF, Liberty at SS, TT
and FF for the functional and the shift mode, netlist, SPEF of each corner
and the SDC of each mode) to `build/handoff/frozen` and `build/handoff/eco`,
and checks them. `make picture` redraws the layout picture. `make model`
runs the protocol models (it needs the Debian package `rumur`, and does not
run in CI).

The project needs these installed tools:

* `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed
  off.
* the team's synthesis, place-and-route, simulation and equivalence tools,
  and OpenROAD-flow-scripts with its ASAP7 platform. `tools/README.rst` names
  them, their versions and which one runs each step.
* OpenROAD, Verilator, KLayout, Python 3, and the Z3 solver (`z3`) for the
  ECO's cone copy.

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
| `eco/` | the late change: RTL, model and bench patches, its design description and the ECO stage's scripts |
| `signoff/` | sign-off configuration of both levels, locked limits and the pending list |
| `runs/` | the run table and records of the runs that decided something |
