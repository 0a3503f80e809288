Seashore-ATS
============

Seashore-ATS is the PCIe ATS translated-request checker of our x16 Gen5 root
port. It checks every translated request from the endpoint against a
permission cache that the IOMMU fills, marks denials for Unsupported
Request, and turns the IOMMU's invalidation descriptors into Invalidate
Requests whose completions it tracks, so that no write proceeds on a
permission that an invalidation in flight has withdrawn. The block
`ats_checker` is one flat ASAP7 design on one 0.9 GHz clock, with about
38,000 synthesized cells (48,600 placed) and 17 SRAM macros. It comes at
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

Every level runs from the RTL of commit d0712ed, which mends three
functional defects, and its abstract leaves the monitor keep-out open (run
record Functional mends: sweep wait, AtomicOps and DMWrs, poison flag and
abstract). A sweep step that has waited 31 cycles for the lookup slot takes
it, so invalidations retire while `tl_rx` offers a TLP in every cycle;
translated AtomicOps and DMWrs are checked as the writes they are; at the
ECO level and in the grade a write held for order while its key's poisoned
response is handled stays denied. Each mend has a bench case that fails on
the RTL before it and passes after it.

The frozen layout has a new clock tree and the ECO stage ran again on it
(run record Frozen clock tree: SRAM chains spread over their taps, and a
second sizing round). The SRAM clock chains take at most two to a tap, since
the eight register file chains had loaded one leaf net and made the five
clock gates on it late, and the clock groups are sized a second time on the
routed wires. The frozen skew fell from 40.4 ps to 31.3 ps with the SRAM
clock pins, and the ECO level's from 43.8 ps to 34.6 ps. On that layout the
ECO stage gives each net with more than eight new loads buffers of its own,
and its setup repair sizes the new logic before it buffers, which took the
ECO from 2.25% of the frozen instances to 1.60%. The 1.0 GHz grade and the
compact derivative keep their released trees; their layouts rebuilt from
the new commit equal those of d0712ed.

The whole sign-off of each level gives SIGNOFF PASS with `--record`: runs
`full7` (frozen, 28 checks passed), `eco_full7` (ECO level, 29 passed),
`grade_full5` (1.0 GHz grade, 29 passed) and `compact_full3` (compact
derivative, 29 passed). Our own checks pass on all four levels: the routed
floorplan and ECO room check, the clock check, SLVT share, scan shift
through every chain, the four-state reset run, the route overflow check of
the grade and the derivative, the equivalence of the placed netlists, the
mutant proofs, the poisoned-fill test on both routed netlists, the hand
mutations of the ECO logic, the ECO count (1.60% of the frozen instances)
and the hand-off views with the keep-out open on M1 to M5. Nothing stands
in `signoff/pending`.

The ECO level is still a script on the frozen routed database. The 1.0 GHz
grade keeps its own RTL patch, placement, east-strip register files and LVT
clock tree, and the compact derivative its outline A, band routing and
wider mesh. No ECO or metal change of an earlier layout was carried over:
every level was laid out from its scripts. The released-content check holds
the four levels' inputs to commit ba5cd69.

Targets and results
-------------------

Figures through a macro, power and drop rest on the SRAMs' typical-only views
and are estimates. Every figure comes from the layouts of commit ba5cd69,
built at 6 threads: the sign-off figures from the whole runs `full7`,
`eco_full7`, `grade_full5` and `compact_full3` (each with `--record`), the
skew, SLVT share, ECO room and ECO size from our own checks on the same
layouts, and the overflow from the router's log. The grade's and the
derivative's layouts equal those of commit d0712ed. The grade's limits
differ where its column says so. `runs/` keeps the record of each run.

| Target | Limit | Frozen (`full7`) | ECO (`eco_full7`) | 1.0 GHz grade (`grade_full5`) | Compact (`compact_full3`) |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns (grade 1.000 ns) | setup WNS +23.6 ps, TNS 0 (TT +155.0, FF +226.1) | setup WNS +21.9 ps, TNS 0 (TT +152.0, FF +218.3) | setup WNS +51.7 ps, TNS 0 (TT +144.9, FF +186.3) | setup WNS +84.3 ps, TNS 0 (TT +207.2, FF +271.3) |
| Hold, every corner, both modes | 0 ps | +12.0 ps at FF (TT +24.4, SS +37.7) | +8.3 ps at FF (TT +16.1, SS +25.6) | +11.0 ps at FF (TT +18.0, SS +24.0) | +11.5 ps at FF (TT +23.6, SS +37.7) |
| Scan shift, with `scan_en` free | 10 ns | setup WNS +8.37 ns at SS | setup WNS +8.35 ns at SS | setup WNS +8.40 ns at SS | setup WNS +8.57 ns at SS |
| Checked hits | at least 900 M/s (grade 1,000 M/s) | 900 M/s | 900 M/s | 1,000 M/s | 900 M/s |
| Hit latency, no overlap | at most 7 cycles | 7 | 7 | 7 | 7 |
| Outline | 2:1 at 52% starting utilization, die 36,506 um2 | core 263.952 x 131.76 um, die 36,506 um2, 55.4% routed | same outline, 55.7% routed | same outline and pins as frozen, 55.4% routed | die 268.272 x 116.64 um, 31,291 um2 (14.3% under the frozen die, limit 31,300), 65.4% routed |
| Keep-out | 24 x 20 um, no cells, macros or M1 to M5 signal | none inside; the abstract leaves it open on M1 to M5 | none inside; abstract open | none inside; abstract open | none inside; abstract open |
| Layers | signal M1 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 |
| SLVT share | at most 25% of cells | 0% (43,876 RVT, 4,684 LVT) | 0% (44,263 RVT, 5,068 LVT) | 0% (43,188 RVT, 4,725 LVT) | 0% (47,098 RVT, 2,339 LVT) |
| Static IR drop | at most 3% per rail | 2.79% (19.6 mV), estimate | 2.80% (19.6 mV), estimate | 2.63% (18.4 mV) at the grade's macro powers, estimate | 2.27% (15.9 mV), estimate |
| Size | about 50,000 cells, ceiling 100,000 | 37,618 synthesized, 48,560 placed | 37,964 synthesized, 49,331 placed | 37,522 synthesized, 47,913 placed | 37,447 synthesized, 49,437 placed |
| Clock skew and insertion (plan's aims) | 40 ps and 320 ps | 31.3 ps with the SRAM pins (29.2 ps among registers; 28.9 ps at sign-off), 338.7 ps (insertion aim not met) | 34.6 ps (31.7 ps among registers), 340.9 ps | 27.3 ps (24.9 ps among registers), 273.8 ps | 29.9 ps (25.6 ps among registers), 277.3 ps |
| Global route overflow | 0 before detailed routing | 0 at the first route; 3 tracks over the adjusted capacity on 3 gcell edges after the repairs, all with free tracks (not zero) | 12 tracks on 12 gcell edges after the first incremental route and 3 on 3 after the repair, all with free tracks (not zero) | 0 at the first route and after the repairs | 0 at the first route and after the repairs |
| Router DRC | 0 | 0 violations | 0 violations | 0 violations | 0 violations |
| ECO room density | below 50% | 22.0% | 23.3% after the ECO | 21.2% | 21.4%, 1,443.1 um2 of free rows in its own room |
| ECO size | at most 2% of instances | | 1.60% (775 added, 4 removed, 0 resized, 0 moved of 48,577) | | |
| Poisoned-fill test | passes on the ECO netlist | fails on the frozen netlist, as it should | passes | passes in the bench on its RTL and routed netlist | passes in the bench on its RTL and routed netlist |
| Power | recorded | 94.6 mW, 83.4 mW of it in the macros (estimate) | 94.7 mW (estimate) | 105.5 mW, 92.5 mW of it in the macros (estimate) | 95.9 mW, 83.4 mW of it in the macros (estimate) |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.8% | 100% and 99.8% | 100% and 99.8% |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 (one replaced by the sign-off's own proof) | 29 of 30, 19 of 20 (one set aside by the sign-off's rule, one replaced by its proof) |

Releases
--------

No release has been made since 1.3. Main adds the compact derivative and
the functional mends, and every level has been laid out again from the mended
RTL, so none of the four levels now equals a released netlist or layout.
Nothing stands in `signoff/pending`. Release 1.4 needs `make signoff
RELEASE=1` on a clean checkout, with the release bars on the grade and the
derivative; that run has not been made.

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
* Two mutants of the frozen and ECO draws are not answered: the reset
  term of the fill response buffer's clock gate (21) and the S1 tag read
  held at 1 (91), which change only macro pins that the macros' models do
  not read and whose proofs ended undecided or were not run (run record
  Mutant survivors: directed cases and decided proofs). The install read's
  sweep term held at 1 (30, frozen draw of run `full7`), the hold queue's
  requeue term (98) and the overlap entry's requester-ID reset (22 and 23)
  are proved equal to the RTL by `make mutant-proofs`, which the sign-off
  command does not count, so they still show as survivors there. The proof
  of 30 covers the frozen RTL, and its bad case is the same change at the
  lookup alone, since a bad case in the block ended undecided. Mutant 91
  would cost power, as the tag macros then read in every idle cycle.
* The placer does not follow the planned strips. Fences of the way pairs,
  the ingress skid, the hold queue and the fill logic each lost timing or
  routing (run record Placement guides and the ECO room), so placement is guided only by density caps on
  the ECO room, the passages beside the register files and their channel.
  The ingress logic lies in the south band, and parts of way pairs 0 and 3
  sit in their neighbours' channels.
* The frozen layout's global route ends 3 tracks over the adjusted capacity
  on 3 horizontal gcell edges after the repairs, all with free tracks; its
  first route had none, and the detailed router routed it with 0
  violations. Release 1.2's layout had none. The clock insertion aim of
  320 ps is not met on the frozen and ECO levels (338.7 and 340.9 ps).
* The SRAM clock chains' limit of two to a tap and the second round of
  group sizing were tried on the frozen layout only; the grade and the
  derivative keep their released trees.
* The static drop is 2.79%, 0.2 points under the limit, since the register
  files' straps were moved onto the core's rows to clear the global route.
* The post-route clock tuning adds 608 hold buffers, and its hold and setup
  margins are written into its script.
* The ECO's first incremental global route ends 12 tracks over the adjusted
  capacity on 12 gcell edges and the route after its repair 3 on 3, all
  with free tracks, and its detailed routing ends with 0 violations.
* The ECO's hold slack at FF is +8.3 ps, and its setup slack at SS +21.9 ps.
  Its stage buffers each scan enable net that takes more than four new SE
  pins, and each net that takes more than eight new loads. Its setup repair
  sizes and rebuilds the new logic before it may buffer; a single repair
  added 1,090 cells (2.25%) on this frozen layout. The sized-first repair
  was not tried without the load buffers. Its equivalence proof holds from
  a reset of two clocks, not from any power-up state.
* The ECO stage's per-input proofs take the rest of the layout as it was.
  One trial mend changed a net that another part of the patch had been
  paired with, and only the whole-netlist equivalence check found it. The
  cone copy now rules that case out, but the check of the whole netlist is
  what the ECO rests on.
* Of the 775 cells that the ECO adds, 424 come from the patch and the rest
  are repair, clock tree, load and scan enable buffers.
* The poisoned-fill log has no reset; a valid flag that the reset clears
  masks it, so the log registers read zero until the first poisoned fill.
* The poisoned-fill test was written together with the RTL patch, from the
  interface's text, and not independently of it. Its cases across a reset
  were added later, from the interface's Reset and Fills sections, and pass
  on the ECO RTL and netlist. The testbench does not observe a transfer in
  the last cycle before a reset, so no case lets one happen there, and the
  interface gives no bound on when the fill port is ready again after a
  dropped response.
* The poison run's case of writes held again beside a poisoned response
  rests on the replay timing: answer offsets of 6 to 10 cycles all catch the
  requeue mutation, but a change of the pipeline could make the case pass
  without reaching the hold, and no check at the ports shows that the
  meeting happened. Its full-hold-queue case expects the block to take a
  32nd TLP while 31 are held, which the interface does not promise.
* The poison run's case of writes just before a poisoned response warms its
  line while the random phase's 40% poison share still holds, so its
  warm-up fill can come back poisoned. It passes with the present random
  stream; a case placed before it once made it fail.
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

* Two mutants of the grade's draw in run `grade_full5` are not answered:
  the fill buffer gate's reset term (17), as in every release, and the S1
  tag read held at 1 (91). The sign-off command's own proof replaced an
  overlap reset term (92), which it had set aside by its rule in the run
  before. A split proof of 17 gave no verdict in any of five set-ups (run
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
poisoned-fill test on the frozen RTL (which must fail), the hand mutations
of the ECO logic and their bad case, the ECO count check's bad case and the
mutant proofs. For the 1.0 GHz grade it runs the
lock, design, bench, coverage and mutant checks on the grade's RTL, its flow
through placement, the equivalence of its placed netlist, its early
sign-off, its floorplan check, its four-state reset check on the RTL, its
mutant proofs and the bad case of the route overflow check.
First of all, CI checks that the four levels' RTL, patches, constraints and
layout scripts keep the content of commit ba5cd69, from which they were laid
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
