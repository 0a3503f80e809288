run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
000-placement,place,0.0225,0,,,,,synthesis 37739 cells (9694 registers); placed at SS with ideal clocks; utilization 53.6%
001-sram-clocks,cts,0.0241,0,0.0096,,,,flow estimates at SS and FF; SRAM clocks on tried buffer chains; 2091 hold buffers (4937 on nearest leaves)
002-first-route,route,0.0272,0,,,8,19130,router markers at the stacked data macros; 0 after the 0.48 um seam; design area from the flow
003-first-timing,signoff,0.0587,0,0.0045,,,,signoff --only structure slack electrical clocks (first_timing); structure and port buffer fail
004-first-signoff,signoff,0.0590,0,0.0048,,0,7265,whole run (full); FAIL on ir 11.5% and electrical; record missing; mutants open
005-grid,signoff,0.0243,0,0.0011,,,,signoff --only slack electrical clocks ir (grid2); drop 2.02%; scan_en slew and port skew fail
006-clock-buffers,signoff,0.0429,0,-0.0002,,,,signoff --only slack electrical clocks ir (fix3); one port hold path misses
007-hold-margin,signoff,0.0307,0,0.0040,,,,signoff --only slack (hold4); constraints read again at global route
008-signoff-pass,signoff,0.0307,0,0.0040,,0,7352,whole run (full2); SIGNOFF PASS; own clock script 70.1 ps skew against 40
009-trunk-rule,signoff,0.0336,0,0.0068,1091,0,7365,"whole run (full3) after the trunk rule fix; SIGNOFF PASS; own clock script 72.5 ps skew against 40; global route ended 1091 tracks over the adjusted capacity on 1050 gcell edges, none short of real tracks"
010-placement-guides,route,0.0279,0,,519,,,"guide trials judged at placement and global route (flow estimates at SS); the ECO room's density cap is kept (room 24% after global route), fences of the way pairs, ingress, hold queue and fill logic lost timing or routing"
011-route-overflow,signoff,0.0549,0,0.0006,1,0,7343,"signoff --only slack electrical clocks placement routing ir (place_check3) on run place3: all pass, drop 2.80%; M6 route reserve 0.10, register-file M6 straps on the core's rows, passages under and over the register files; global route ends 1 track over on 1 gcell edge; ECO room 20.8%; run place2 also reached 1 track but failed ir (4.49%)"
012-gate-copies,signoff,0.0407,0,0.0025,,,,"signoff --only slack clocks electrical (clock_012); electrical fails: scan_en slew at 12 egress flops 0.337 ns; clock gates over 32 registers split by place, SRAM chains tuned after routing; own clock script 48.0 ps skew (registers 48.0, insertion 329.7)"
013-skew-bound,signoff,0.0400,0,-0.0077,,,,"signoff --only slack clocks electrical (clock_013); hold fails at 14 register port inputs at FF; tree builder skew bound 20 ps, scan_en cone slew margin 30%; own clock script 39.8 ps skew (registers 39.8, insertion 344.0)"
014-group-sizing,signoff,0.0188,0,0.0115,,0,,"signoff --only slack clocks electrical (clock_014); all three pass; register groups sized and hold repaired after routing (774 hold buffers); own clock script 32.2 ps skew (registers 30.5, insertion 345.3), sign-off skew 29.4 ps; router 0 violations; design area 19375 um2 from the flow"
015-merged-layout,signoff,0.0306,0,0.0120,0,0,7418,"whole run (full4, --record) on the merged layout; SIGNOFF PASS (28 passed); register-file channel held to 40% in global placement; global route 0 overflow; own clock script 32.8 ps skew (registers 29.7, insertion 343.7); drop 2.80%; ECO room 22.7%"
016-eco,signoff,0.0081,0,0.0047,,0,7559,"ECO level whole run (eco_full1, --record) on the poisoned-fill ECO of the full4 layout; SIGNOFF OPEN (28 passed, goal eco_touched_pct 3.35% against 2% pending); 1425 added, 220 removed; scan chains balanced to 1224 and 1225"
017-release,signoff,0.0306,0,0.0120,0,0,7418,"make signoff on a clean checkout of c127d50 (58 min): frozen SIGNOFF PASS (29 passed), ECO SIGNOFF OPEN (29 passed, goal eco_touched_pct open); own checks all pass but eco-count (3.35%); --release: frozen SIGNOFF PASS, ECO SIGNOFF FAIL on the open goal"
018-eco-kept-wires,signoff,0.0126,0,0.0085,,0,7511,"ECO level whole run (eco_full2, --record) on the poisoned-fill ECO of the full4 layout, built as gates in front of the frozen register inputs; SIGNOFF PASS (29 passed); 734 added, 2 removed (1.50%); incremental global route 3 tracks over on 3 edges with free tracks; own clock script 37.3 ps skew (registers 33.6, insertion 346.5)"
019-release,signoff,0.0126,0,0.0085,,0,7511,"make signoff on a clean checkout of 9a5e638 (56 min): frozen SIGNOFF PASS (29 passed), ECO SIGNOFF PASS (30 passed), records compared and equal; own checks all pass (ECO count 1.50%); ECO --release SIGNOFF PASS (30 passed)"
020-scan-enable-timing,signoff,0.0306,0,0.0120,0,0,7418,"frozen whole run full5 (--record) with scan_en free in shift: SIGNOFF PASS (28 passed); shift setup +8.29 ns at SS on the scan_en tree; mutants 27/30 and 19/20; --release run release12_frozen SIGNOFF PASS (29 passed)"
020-scan-enable-timing,signoff,0.0126,0,0.0085,,0,7511,"ECO whole run eco_full3 (--record): SIGNOFF FAIL on electrical port_buffers, the ECO's new clock gate had its test enable on the scan_en port net"
020-scan-enable-timing,signoff,0.0053,0,0.0051,,0,7511,"ECO whole run eco_full4 (--record) after the ECO stage moved the new gate's test enable onto the buffered tree: SIGNOFF PASS (29 passed); 738 added, 2 removed (1.51%); incremental global route 7 tracks over on 7 edges with free tracks; mutants 28/30 and 19/20"
022-release-1.2,signoff,0.0306,0,0.0120,0,0,7418,"make signoff on a clean checkout of 96f3df5 (101 min, sharing the machine with CI and a release run): frozen SIGNOFF PASS (29 passed), record compared and equal; own checks all pass; frozen --release run release12b_frozen SIGNOFF PASS (29 passed)"
022-release-1.2,signoff,0.0053,0,0.0051,,0,7511,"same clean checkout: ECO SIGNOFF PASS (30 passed), record compared and equal; ECO count 1.51%; ECO --release run release12_eco SIGNOFF PASS (30 passed); CI 16 of 16 on another clean clone"
023-grade-measure,signoff,-0.1057,-63.54,0.0051,,,,"ECO level's routed layout of release 1.2 timed at 1.0 ns (eco_at_1ghz, --only slack): 2789 of 21264 endpoints fail at SS, 2780 of them from rst_n; 7 register to register from the fill buffer's key, worst -54.7 ps; TT +39.5 ps, FF +111.3 ps"
024-grade-rtl,place,-0.1337,-5.873,,,,,"grade placement with the ECO level's RTL at 1.0 ns (ideal clocks, released guides): worst -133.7 ps, s2_address_page to s3_denied"
024-grade-rtl,place,0.0033,0,,,,,"grade placement with the first grade RTL patch: +3.3 ps, TNS 0; rst_n reaches 231 loads and mmu_desc_valid 11 with the final patch; function checks pass, mutants 28/30 and 18/20, coverage 100% and 99.7%"
025-grade-pins,route,0.0206,0,,3,0,,"first grade layout with the pins at the frozen places (build/grade_phys, first RTL patch, released guides): +3.3 ps placed, +21.4 after the tree, +20.6 routed (flow, SS); 1,022 pins equal to the frozen DEF's"
026-grade-placement-boxes,place,-0.0272,-0.0516,,,,,"stage register boxes judged at placement (trials t_a to t_h, guides1): fenced units lost 64 to 359 ps; boxes of the stage registers released after global placement kept"
027-grade-guides-overflow,route,0.0266,0,,0,0,,"boxes set before the first placement, allocation east of the register files, routability target 0.9 (run a2): first global route 0 overflow, 2 tracks over after the repairs; wire 703,983 um"
028-grade-routed,signoff,0.0217,0,0.0119,0,0,,"grade routed (build/grade_phys, confirmed in grade_t_confirm): signoff --only slack,electrical,clocks,placement,routing all pass; setup +21.7 ps SS, hold +11.9 ps FF; 49,377 cells, 0 SLVT; skew 24.2 ps"
029-grade-grid,signoff,,,,15,0,,"grid of the grade: released grid 3.08% VDD and 3.07% VSS at the register files (grade_grid_rel, --only power,ir); with M7 straps every 2.7 um and a second M5 pair over the register files 2.00% and 2.32% (grade_grid_v2); first global route overflow 15 with either grid on those trial placements"
030-grade-signoff,signoff,0.0217,0,0.0119,0,0,7550,"whole run grade_full1 (--record): SIGNOFF PASS (29 passed); drop 2.00% VDD and 2.31% VSS; 106.0 mW; skew 24.2 ps; mutants 28/30 and 18/20; own checks all pass; incremental global route 2 tracks over the adjusted capacity with free tracks"
031-release-1.3,signoff,0.0217,0,0.0119,0,0,7550,"make signoff on a clean checkout of 29d2724: frozen SIGNOFF PASS (29), ECO SIGNOFF PASS (30), released netlists and final DEFs equal to release 1.2; grade_clean SIGNOFF PASS (30) on the same clone; own checks 23 of 23; grade --release release13_grade SIGNOFF PASS (30); CI 24 of 24 in 52 min"
032-grade-register-files-east,signoff,0.0424,0,0.0116,0,0,7466,"register files moved to the east strip (macros_1ghz.tcl) and LVT clock buffers: overflow after the repairs 0 (was 2; a full reroute and 100 congestion iterations left 2); insertion 280.5 ps (RVT 349.8); whole run grade_full3 (--record): SIGNOFF PASS (29 passed); drop 2.64% VDD, 1.88% VSS; 105.9 mW; own checks pass; grade-mutant-proofs pass"
033-grade-port-comparison,equivalence,,,,,,,"grade RTL against the ECO RTL at the ports from 16 reset cycles: whole block differs on egress and fill request data lines while their valids are low (unknown after power-up in the grade, zero in the ECO level); with those masked undecided at 1,412 s; ats_regs and ats_ingress (head masked by valid) proved equal; ats_egress undecided"
032-grade-register-files-east,release,0.0424,0,0.0116,0,0,7466,"clean clone of e1fc246: grade DEF and frozen DEF equal to main's; signoff --release release_grade SIGNOFF PASS (30 passed, record equal); CI 26 of 26 in 45 min"
034-grade-mutant-proofs,equivalence,,,,,,,"grade mutants 102 and 21 proved equal (hints for the registered reset of the hold queue; five proofs 11 to 18 s, three bad cases differ); mutant 17 undecided in five set-ups (fill unit under a fill buffer view); 91 not run"
035-compact-outline,route,0.0996,0,,3,0,31291,"compact outline A (run compact_a1, build/compact): placed -33.2 ps ideal clocks, routed +99.6 ps (flow, SS); overflow 2 first route, 3 after repairs; insertion 308.6 ps, skew 29.3 ps; drop VDD 3.057% (fail) VSS 2.30% (--only power,ir); 95.8 mW"
035-compact-outline,route,0.0611,0,,0,0,30317,"compact outline B (run compact_b1, build/compact_b): placed +44.3 ps, routed +61.1 ps; overflow 0; insertion 279.2 ps, skew 32.5 ps; drop VDD 2.64% VSS 3.848% (fail, 8 VSS bumps); 95.5 mW; outline A fixed"
037-compact-signoff,signoff,0.0805,0,0.0116,0,0,31291,"compact layout of record (commit 09430d6): drop VDD 2.27% VSS 1.88% with the wider mesh (compact_drop_a4, was 3.057%/2.30% in compact_a1); LVT tree 296.0 ps/31.1 ps against RVT 382.2/28.4 (build/compact_rvt); whole run compact_full1 (--record) report lost; compact_clean on a clean clone of 7dbff07: SIGNOFF PASS (30 passed, record 16 of 16); CI 32 of 32"
038-functional-mends,signoff,0.0356,0,0.0121,6,0,36506,"frozen layout of the mended RTL (commit d0712ed): whole run full6 (--record) SIGNOFF PASS, 28 passed; own clock check skew 40.4 ps over the 40 ps aim (pending); overflow 6 tracks on 6 M6 edges with free tracks; bench cases of the three defects fail before the mends and pass after"
038-functional-mends,signoff,0.0281,0,0.0051,49,0,36506,"ECO level on that layout: first stage 19 SE pins over the slew limit at sign-off, 25 with the slew margin, none with a buffer per loaded scan enable net; 1.57% touched; whole run eco_full5 (--record) SIGNOFF PASS, 29 passed; own clock check skew 43.8 ps (pending); overflow 49 after the first incremental route, none reported after repair"
038-functional-mends,signoff,0.0517,0,0.0110,0,0,36506,"1.0 GHz grade of the mended RTL: whole run grade_full4 (--record) SIGNOFF PASS, 29 passed; skew 27.3 ps, insertion 273.8 ps; drop 2.63%"
038-functional-mends,signoff,0.0843,0,0.0115,0,0,31291,"compact derivative of the mended RTL: whole run compact_full2 (--record) SIGNOFF PASS, 29 passed; skew 29.9 ps, insertion 277.3 ps; drop 2.27%"
039-frozen-clock-tree,signoff,0.0236,0,0.0120,3,0,36506,"frozen layout of commit ba5cd69: SRAM clock chains at most two to a tap and a second round of group sizing; own skew 31.3 ps with the SRAM pins (29.2 among registers; was 40.4/34.9), insertion 338.7 ps; whole run full7 (--record) SIGNOFF PASS, 28 passed; overflow 0 at the first route, 3 tracks on 3 edges after the repairs"
039-frozen-clock-tree,signoff,0.0219,0,0.0083,12,0,36506,"ECO level on that layout: unchanged stage touched 2.25%; buffers for nets with over eight new loads and a repair sized before buffered: 1.60%; skew 34.6 ps; whole run eco_full7 (--record) SIGNOFF PASS, 29 passed; overflow 12 after the first incremental route, 3 after the repair"
039-frozen-clock-tree,signoff,0.0517,0,0.0110,0,0,36506,"1.0 GHz grade, layout equal to d0712ed's, bench with the two new poison cases: whole run grade_full5 (--record) SIGNOFF PASS, 29 passed; mutants 29/30, 18/20"
039-frozen-clock-tree,signoff,0.0843,0,0.0115,0,0,31291,"compact derivative, layout equal to d0712ed's: whole run compact_full3 (--record) SIGNOFF PASS, 29 passed; mutants 29/30, 19/20"
