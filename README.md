Seashore-ATS
============

Seashore-ATS is the PCIe ATS translated-request checker of our x16 Gen5 root
port. It checks every translated request from the endpoint against a
permission cache that the IOMMU fills, marks denials for Unsupported
Request, and turns the IOMMU's invalidation descriptors into Invalidate
Requests whose completions it tracks, so that no write proceeds on a
permission that an invalidation in flight has withdrawn. The block
`ats_checker` is one flat ASAP7 design on one 0.9 GHz clock, with about
38,000 synthesized cells (49,100 placed) and 17 SRAM macros. It comes at
four levels: the frozen design; the ECO level, which takes the late change
(a poisoned fill response is no longer installed, its waiting requests are
denied, and its key is logged) as a script on the frozen routed layout; and
the 1.0 GHz speed grade `ats_checker_1ghz`, which has the ECO level's
function, ports, pins and outline and is laid out afresh for a 1,000 ps
clock; and the compact derivative `ats_checker_compact`, which has the
grade's RTL and ports at the 1,111 ps clock on a die of 268.272 x 116.64 um,
14.3% under the frozen die, for root-port floorplans that carry eight
blocks.

![Routed layout of the frozen ats_checker (cells by unit, macros named)](doc/layout.png)

![Routed layout of the 1.0 GHz grade (cells by unit, macros named)](doc/layout_1ghz.png)

![Routed layout of the compact derivative (cells by unit, macros named)](doc/layout_compact.png)

Status
------

Every level was laid out again from the RTL of commit d0712ed, which mends
three functional defects, and its abstract now leaves the monitor keep-out
open (run record Functional mends: sweep wait, AtomicOps and DMWrs, poison
flag and abstract). A sweep step that has waited 31 cycles for the lookup
slot now takes it, so invalidations retire while `tl_rx` offers a TLP in
every cycle; translated AtomicOps and DMWrs are checked as the writes they
are; at the ECO level and in the grade a write held for order while its
key's poisoned response is handled stays denied. Each mend has a bench case
that fails on the RTL before it and passes after it.

The whole sign-off of each level gives SIGNOFF PASS with `--record`: runs
`full6` (frozen, 28 checks passed), `eco_full5` (ECO level, 29 passed),
`grade_full4` (1.0 GHz grade, 29 passed) and `compact_full2` (compact
derivative, 29 passed). Our own checks pass on all four levels except
the clock check of two: it reads a skew of 40.4 ps on the frozen layout and
43.8 ps on the ECO level, with the SRAM clock pins, against the plan's 40 ps
aim (34.9 and 41.4 ps among registers). Both stand in `signoff/pending`, so
the frozen and ECO levels are not signed off in full until they are mended.
The other own checks pass on all four levels: the routed floorplan and ECO
room check, SLVT share, scan shift through every chain, the four-state reset
run, the route overflow check of the grade and the derivative, the
equivalence of the placed netlists, the mutant proofs, the poisoned-fill
test on both routed netlists, the ECO count (1.57% of the frozen instances)
and the hand-off views with the keep-out open on M1 to M5.

The ECO level is still a script on the frozen routed database. On the new
frozen layout its stage gives each scan enable net that takes more than four
new SE pins a buffer of its own, since the log register's flops had loaded
single nets over the slew limit, and its repair takes the flow's slew margin.
The 1.0 GHz grade keeps its own RTL patch, placement, east-strip register
files and LVT clock tree, and the compact derivative its outline A, band
routing and wider mesh; both were laid out with the mended RTL by their
unchanged scripts. No ECO or metal change of an earlier layout was carried
over: every level was laid out from its scripts. The released-content check
now holds the four levels' inputs to commit d0712ed.

Targets and results
-------------------

Figures through a macro, power and drop rest on the SRAMs' typical-only views
and are estimates. Every figure comes from the layouts of the mended RTL of
commit d0712ed, built at 6 threads: the sign-off figures from the whole runs
`full6`, `eco_full5`, `grade_full4` and `compact_full2` (each with
`--record`), the skew, SLVT share, ECO room and ECO size from our own checks
on the same layouts, and the overflow from the router's log. The grade's
limits differ where its column says so. `runs/` keeps the record of each run.

| Target | Limit | Frozen (`full6`) | ECO (`eco_full5`) | 1.0 GHz grade (`grade_full4`) | Compact (`compact_full2`) |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns (grade 1.000 ns) | setup WNS +35.6 ps, TNS 0 (TT +161.1, FF +225.0) | setup WNS +28.1 ps, TNS 0 (TT +156.4, FF +221.9) | setup WNS +51.7 ps, TNS 0 (TT +144.9, FF +186.3) | setup WNS +84.3 ps, TNS 0 (TT +207.2, FF +271.3) |
| Hold, every corner, both modes | 0 ps | +12.1 ps at FF (TT +23.3, SS +36.0) | +5.1 ps at FF (TT +13.9, SS +27.5) | +11.0 ps at FF (TT +18.0, SS +24.0) | +11.5 ps at FF (TT +23.6, SS +37.7) |
| Scan shift, with `scan_en` free | 10 ns | setup WNS +8.45 ns at SS | setup WNS +8.44 ns at SS | setup WNS +8.40 ns at SS | setup WNS +8.57 ns at SS |
| Checked hits | at least 900 M/s (grade 1,000 M/s) | 900 M/s | 900 M/s | 1,000 M/s | 900 M/s |
| Hit latency, no overlap | at most 7 cycles | 7 | 7 | 7 | 7 |
| Outline | 2:1 at 52% starting utilization, die 36,506 um2 | core 263.952 x 131.76 um, die 36,506 um2, 55.6% routed | same outline, 55.9% routed | same outline and pins as frozen, 55.4% routed | die 268.272 x 116.64 um, 31,291 um2 (14.3% under the frozen die, limit 31,300), 65.4% routed |
| Keep-out | 24 x 20 um, no cells, macros or M1 to M5 signal | none inside; the abstract leaves it open on M1 to M5 | none inside; abstract open | none inside; abstract open | none inside; abstract open |
| Layers | signal M1 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 |
| SLVT share | at most 25% of cells | 0% (37,929 RVT, 11,327 LVT) | 0% (38,300 RVT, 11,720 LVT) | 0% (43,188 RVT, 4,725 LVT) | 0% (47,098 RVT, 2,339 LVT) |
| Static IR drop | at most 3% per rail | 2.79% (19.6 mV), estimate | 2.80% (19.6 mV), estimate | 2.63% (18.4 mV) at the grade's macro powers, estimate | 2.27% (15.9 mV), estimate |
| Size | about 50,000 cells, ceiling 100,000 | 37,618 synthesized, 49,256 placed | 37,964 synthesized, 50,020 placed | 37,522 synthesized, 47,913 placed | 37,447 synthesized, 49,437 placed |
| Clock skew and insertion (plan's aims) | 40 ps and 320 ps | 40.4 ps with the SRAM pins, over the aim (34.9 ps among registers; 35.8 ps at sign-off), 340.7 ps (insertion aim not met) | 43.8 ps, over the aim (41.4 ps among registers), 344.3 ps | 27.3 ps (24.9 ps among registers), 273.8 ps | 29.9 ps (25.6 ps among registers), 277.3 ps |
| Global route overflow | 0 before detailed routing | 6 tracks over the adjusted capacity on 6 M6 gcell edges, all with free tracks (not zero) | 49 tracks on 49 gcell edges after the first incremental route, all with free tracks, none reported after the repair (not zero) | 0 at the first route and after the repairs | 0 at the first route and after the repairs |
| Router DRC | 0 | 0 violations | 0 violations | 0 violations | 0 violations |
| ECO room density | below 50% | 22.7% | 24.0% after the ECO | 21.2% | 21.4%, 1,443.1 um2 of free rows in its own room |
| ECO size | at most 2% of instances | | 1.57% (769 added, 5 removed, 0 resized, 0 moved of 49,256) | | |
| Poisoned-fill test | passes on the ECO netlist | fails on the frozen netlist, as it should | passes | passes in the bench on its RTL and routed netlist | passes in the bench on its RTL and routed netlist |
| Power | recorded | 94.6 mW, 83.4 mW of it in the macros (estimate) | 94.8 mW (estimate) | 105.5 mW, 92.5 mW of it in the macros (estimate) | 95.9 mW, 83.4 mW of it in the macros (estimate) |
| Coverage | 90% of lines and branches | 100% and 99.7% | 99.8% and 99.5% | 99.8% and 99.5% | 99.8% and 99.5% |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 (one set aside by the sign-off's rule) | 28 of 30, 18 of 20 (one set aside) |

Releases
--------

No release has been made since 1.3. Main adds the compact derivative and
the functional mends, and every level has been laid out again from the mended
RTL, so none of the four levels now equals a released netlist or layout.
Release 1.4 needs the two clock misses in `signoff/pending` mended and then
`make signoff RELEASE=1` on a clean checkout, with the release bars on the
grade and the derivative; that run has not been made.

Between release 1.3 and the mends, the grade on main had a new layout with its
register files in the east strip and an LVT clock tree (run record Register
files in the east strip, and an LVT clock tree), whose `--release` run
`release_grade` on a clean clone of e1fc246 gave SIGNOFF PASS. The layouts
of that time were replaced by those of the mended RTL.

Release 1.3 is commit 5a3c52c, tagged `v1.3`. It adds the 1.0 GHz
speed grade and keeps the frozen and ECO levels of release 1.2, whose
rebuilt netlists and final DEFs equal release 1.2's. `make signoff` on a
clean checkout of 29d2724 (whose build inputs the release keeps) rebuilt the
three levels (run record Release 1.3: three levels from a clean checkout):

* frozen level: SIGNOFF PASS, 29 checks passed, the record among them;
* ECO level: SIGNOFF PASS, 30 checks passed, the record among them;
* 1.0 GHz grade: SIGNOFF PASS, 30 checks passed, the record among them
  (run `grade_clean` on the same clone);
* own checks: all 23 pass.

`signoff run --release` gives SIGNOFF PASS on the grade (run
`release13_grade`, 30 checks passed). CI passed its 24 steps on another
clean clone in 52 minutes.

Release 1.2 is commit 96f3df5, tagged `v1.2`. It keeps the frozen layout
of releases 1.0 and 1.1 and answers a review of release 1.1:

* The `shift` mode leaves `scan_en` free, so the enable's own switch through
  its buffer tree is timed at the shift clock, and the `shift` Liberty views
  carry its setup and hold arcs (run record Scan enable timed in the shift
  mode). That showed the ECO's new clock gate taking its test enable from
  the port itself, and the ECO stage now gives it the frozen gates' buffered
  enable.
* Every survivor of the sign-off mutant check has a bench case or a decided
  proof, except mutants 21 and 91, whose proofs stay undecided (run record
  Mutant survivors: directed cases and decided proofs). A directed case with
  all 32 ITags outstanding while their sweeps run catches a sweep report
  taken by the wrong ITag, and the hold queue's requeues are counted.
* The ECO level's bench has directed cases of a poisoned fill response
  offered across a reset and just after it.
* The layout pictures show the cells by unit, the macros by name, the
  keep-out, the ECO room and the pins, for each level, with a map of the
  frozen layout's routing usage.

Both levels were signed off with `--record` in runs `full5` and `eco_full4`.
`make signoff` on a clean checkout of 96f3df5 rebuilt both levels and gave
the same figures in 101 minutes, with CI and a release run sharing the
machine (run record Release 1.2: both levels from a clean checkout):

* frozen level: SIGNOFF PASS, 29 checks passed, the record among them;
* ECO level: SIGNOFF PASS, 30 checks passed, the record among them;
* own checks: all pass, the ECO count check at 1.51%.

`signoff run --release` gives SIGNOFF PASS on both levels on the rebuilt
layouts: 30 checks passed on the ECO level (run `release12_eco`) and 29 on
the frozen level (run `release12b_frozen`, which repeats `release12_frozen`
of the machine that built `full5`). CI passed its 16 steps on another clean
clone of 96f3df5.

After the release, the hand-off check also holds each Liberty view's
clock-to-output below the next slower corner's, so that a view written with
another corner's delays fails; the release's views pass it.

Release 1.1 is commit 9a5e638, tagged `v1.1`. It keeps the frozen design of
release 1.0 and brings the ECO level under the 2% bound. Its figures above
come from the runs named in the table, and `make signoff` on a clean checkout
of 9a5e638 rebuilt both levels to the same layouts and gave the same figures
in 56 minutes (run record Release 1.1: both levels from a clean checkout):

* frozen level: SIGNOFF PASS, 29 checks passed, the record among them;
* ECO level: SIGNOFF PASS, 30 checks passed, the record among them;
* own checks: all pass, the ECO count check at 1.50%.

`signoff run --release` gives SIGNOFF PASS on the ECO level. The frozen
level's `--release` run is release 1.0's (SIGNOFF PASS), on the same design,
layout and configuration. The hand-off views of both levels are built and
checked by `make handoff`, and `doc/integration.rst` lists them.

What release 1.1 signed off is the frozen design and the ECO level.

Release 1.0 is commit c127d50. Its ECO level touched 3.35% of the frozen
instances and missed the 2% bound, so it was released with that target open
(run record Release 1.0: both levels from a clean checkout).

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
  one overlapping invalidation each ask for their own fill in turn while
  descriptors keep arriving, because a held write asks again when any
  descriptor has been taken since its fill's response was checked (20 writes
  of one key took about 800 cycles to drain).
* Four mutants of the frozen and ECO draws are not answered: the reset
  term of the fill response buffer's clock gate (21) and the S1 tag read
  held at 1 (91), which change only macro pins that the macros' models do
  not read and whose proofs ended undecided or were not run (run record
  Mutant survivors: directed cases and decided proofs); in the frozen draw
  of run `full6`, the sweep term of the install read's grant held at 1
  (30), which is likely unobservable, because the sweep's read request is
  down while an install is under way, but has no proof; and in the ECO
  draw of run `eco_full5`, the poison flag's wake term of hold entry 30
  (3), which needs a poisoned fill with 31 entries held and has no case.
  The hold queue's requeue term (98) and the overlap entry's requester-ID
  reset (22 and 23) are proved equal to the RTL by `make mutant-proofs`,
  which the sign-off command does not count, so they still show as
  survivors there. Mutant 91 would cost power, as the tag macros then read
  in every idle cycle.
* The placer does not follow the planned strips. Fences of the way pairs,
  the ingress skid, the hold queue and the fill logic each lost timing or
  routing (run record Placement guides and the ECO room), so placement is guided only by density caps on
  the ECO room, the passages beside the register files and their channel.
  The ingress logic lies in the south band, and parts of way pairs 0 and 3
  sit in their neighbours' channels.
* The frozen layout of the mended RTL misses the plan's skew aim of 40 ps
  by 0.4 ps with the SRAM clock pins (34.9 ps among registers), and the
  ECO level on it by 3.8 ps (41.4 ps among registers), where release 1.2's
  layouts had 32.8 and 36.3 ps. Both stand in `signoff/pending`, and no
  attempt to mend them has been made. The insertion aim of 320 ps is not
  met either (340.7 and 344.3 ps), as before.
* The frozen layout's global route ends 6 tracks over the adjusted capacity
  on 6 gcell edges of M6, south of the hold queue's register files, all
  with free tracks; the detailed router routed it with 0 violations.
  Release 1.2's layout had none.
* The static drop is 2.79%, 0.2 points under the limit, since the register
  files' straps were moved onto the core's rows to clear the global route.
* The post-route clock tuning adds 607 hold buffers, and its hold and setup
  margins are written into its script.
* The ECO's first incremental global route ends 49 tracks over the adjusted
  capacity on 49 gcell edges, all with free tracks; the route after its
  repair reports none, and its detailed routing ends with 0 violations.
* The ECO's hold slack at FF is +5.1 ps, and its setup slack at SS +28.1 ps.
  Its stage buffers each scan enable net that takes more than four new SE
  pins, after a first run left 19 SE pins over the slew limit at sign-off.
  Its equivalence proof holds from a reset of two clocks, not from any
  power-up state.
* The ECO stage's per-input proofs take the rest of the layout as it was.
  One trial mend changed a net that another part of the patch had been
  paired with, and only the whole-netlist equivalence check found it. The
  cone copy now rules that case out, but the check of the whole netlist is
  what the ECO rests on.
* Of the 769 cells that the ECO adds, 421 come from the patch and the rest
  are repair, clock tree and scan enable buffers.
* The poisoned-fill log has no reset; a valid flag that the reset clears
  masks it, so the log registers read zero until the first poisoned fill.
* The poisoned-fill test was written together with the RTL patch, from the
  interface's text, and not independently of it. Its cases across a reset
  were added later, from the interface's Reset and Fills sections, and pass
  on the ECO RTL and netlist. The testbench does not observe a transfer in
  the last cycle before a reset, so no case lets one happen there, and the
  interface gives no bound on when the fill port is ready again after a
  dropped response.
* The frozen level's reference model lets a poisoned response that the
  block drops (one with no outstanding fill of its tag and key) go missing
  from `POISON_COUNT`. The ECO level's model requires every one.
* The `shift` mode times the capture at the 10 ns shift clock. A tester that
  captures at the functional clock relies on the `func` mode's timing of the
  same paths.
* The hand-off SPEF files of the three corners are equal, because the kit
  has one set of RC rules.

The compact derivative has these of its own:

* Its surviving mutants were not examined one by one, and no mutant proof
  was run for this level; its RTL is the grade's.
* The east pins stand about four tracks apart on M4 and M6, against 6 to 9
  on the frozen die, because they end 2 um under the register files on a
  die 19.44 um lower. Their nets were routed without overflow, but with
  little room for a later change.
* Its band is 27.84 um deep against the frozen 47.28 um, and the global
  route came out without overflow only with the two nets' M5 straps 2.7 um
  apart and the placer's routability target at 85% (run record Compact derivative: band routing and
  grid). With the released mesh the VDD drop was 3.06%, over the
  limit; the wider M8 and M9 mesh gives 2.27%.
* The clock trees of LVT and RVT buffers were compared on one placement
  (296.0 ps against 382.2 ps of insertion).
* Drop and power rest on the SRAMs' typical-only views, as on the other
  levels.

The 1.0 GHz grade has these of its own:

* Three mutants of the grade's draw in run `grade_full4` are not answered:
  the fill buffer gate's reset term (17), as in every release, the S1 tag
  read held at 1 (91), and the poison flag's wake term of hold entry 30
  (3), as in the ECO draw. The sign-off command set aside an overlap reset
  term (92) by its rule, without proof. A split proof of 17 gave no verdict in any of five set-ups (run
  record Mutant proofs of the grade). The requeue term (102) and entry 28's
  completion wait flag reset to 1 (21) are proved equal to the RTL by `make
  grade-mutant-proofs`, which the sign-off command does not count. Those proofs hold from a reset
  of two cycles. After a reset of one cycle, far under the interface's 16,
  a replay in flight can outlive its entry, and its release would take the
  queue's free count to 33; the proofs allow for such a replay but no bench
  case makes one.
* The static drop is 2.63% against 2.00% before the register files
  moved, because the east column stands about 29 um from the nearest VDD
  bumps. The grid over the files was not changed for their new place.
* The register files were tried at one place in the east strip, and the RVT
  and LVT clock trees were compared on one placement.
* Units on the registered reset enter reset one edge after `rst_n` falls and
  leave it one edge after it rises. The specification argues that no port
  can tell, and the locked bench's reset cases and the four-state check pass
  on the RTL and netlists, but no proof compares the whole grade with the ECO
  level at the ports: that proof ended undecided (run record Port comparison
  of the grade with the ECO level). It found that the grade's egress and fill
  request data lines are unknown after power-up while their valids are low,
  where the ECO level drives zeros. The interface now says that such lines
  carry meaning only while their valid is high. In the first cycles of a reset
  the hold queue's register files may still be read, and nothing uses the
  data. The register unit and the ingress were proved equal to the ECO
  level's at their own ports, the ingress with its head masked by its valid,
  a view that was not proved in the block.
* The placement guides hold the stage registers by name and stop the flow on
  a name that matches nothing. The hold queue's logic lies south-west of its
  register files, with only its allocation in their channel. Part of way
  pair 3's read-modify-write word and tag write mux sits in pair 2's channel.
* The grade's pins are read from the frozen level's placed DEF, so the
  frozen placement is built first, and the grade's sign-off holds them to
  the frozen final DEF, so `make layout` must have run before it (`make
  grade-signoff` builds both). A
  `--release` run on a clean clone that had built only the frozen placement
  failed its frozen check for want of that file, and passed once the
  frozen layout was built (see Releases).
* The sign-off rtl check rests 5 of 32,828 compare points
  (`u_regs.stray_q`) on 20,000 random cycles rather than a proof.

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
check's bad case and the mutant proofs. For the 1.0 GHz grade it runs the
lock, design, bench, coverage and mutant checks on the grade's RTL, its flow
through placement, the equivalence of its placed netlist, its early
sign-off, its floorplan check, its four-state reset check on the RTL, its
mutant proofs and the bad case of the route overflow check.
First of all, CI checks that the four levels' RTL, patches, constraints and
layout scripts keep the content of commit d0712ed, from which they were laid
out and signed off (`make released-check`, which fails on a changed copy in
`released-check-bad`).

For the compact derivative it runs the lock, design and bench checks at its
1,111 ps period, its flow through placement, the equivalence of its placed
netlist, its early sign-off, its floorplan check and the check's bad case
(a short ECO room).

`make signoff` rebuilds all four levels from a clean checkout to GDS (the
frozen layout, the ECO on it, the grade and the compact derivative laid out
afresh, the frozen placement first), runs the whole sign-off of each level,
the derivative's first, and then every own check of the four levels, with
the hand-off views. `make signoff RELEASE=1` runs the grade and the
derivative with the release bars. `make handoff` alone writes the views of each level
(GDS, abstract LEF, Liberty at SS, TT and FF for the functional and the
shift mode, netlist, SPEF of each corner and the SDC of each mode) to
`build/handoff/frozen`, `build/handoff/eco`, `build/handoff/grade` and
`build/handoff/compact`, and checks them. The grade's stages are `make
grade-synth` to `grade-layout`, in `build/grade`, and the derivative's `make
compact-synth` to `compact-layout`, in `build/compact`; `make
compact-checks` runs its own layout checks, `make compact-bumps` writes its
bump feed points from its final DEF, and `make compact-signoff` runs its
whole sign-off. `make picture` redraws the layout pictures of the four
levels and the routing usage maps of the frozen level, the grade and the
derivative from the routed layouts. `make model`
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
|---|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and our own SRAM simulation models |
| `tb/` | the self-checking top-level bench |
| `tests/` | the scan shift and reset benches, and bad inputs in `tests/cases/` |
| `murphi/` | the protocol models |
| `constraints/` | `func.sdc` and `shift.sdc`, the grade's `func_1ghz.sdc` and the derivative's `func_compact.sdc`, which read `func.sdc` |
| `flow/` | layout settings and scripts, by stage; the grade's (`*_1ghz.*`) and the derivative's (`*_compact.*`) read the released ones where that serves |
| `checks/` | the project's own layout, clock and Vt checks |
| `tools/` | tool rules, the synthesis script and tool notes |
| `eco/` | the late change: RTL, model and bench patches, its design description and the ECO stage's scripts |
| `grade/` | the 1.0 GHz speed grade: its RTL patch, applied after the ECO's, its design description and copy rule |
| `compact/` | the compact derivative: its design description and the rule that copies the grade's sources |
| `signoff/` | sign-off configuration of the four levels, locked limits, bump feed points and the pending list |
| `runs/` | the run table and records of the runs that decided something |
