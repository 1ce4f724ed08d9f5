# Runs

Each row is one run of the flow on the RTL commit named. Timing is at SS for setup and at FF for hold,
with the functional constraints and ideal clocks until the clock tree exists. Overflow and DRC
come with routing. Area is the core area, with the utilization of cells and macros in it.

| Run | RTL | Stage reached | Cells (synthesis) | WNS (ps) | TNS (ns) | Hold WNS (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| r01 | 07567c7 | floorplan (placement stopped) | 241,066 | not run | not run | not run | not run | not run | 113,137 at 46.0% | [r01](r01_first_synthesis.rst) |
| r02 | bd28095 | detailed placement | 104,192 | -353.0 | -274.0 | -17.9 | not run | not run | 72,811 at 48.3% | [r02](r02_first_placement.rst) |
| r03 | bd28095 | detailed placement | 104,192 | -351.3 | -273.9 | -18.0 | 0 (global route outside the flow) | not run | 72,811 at 48.3% | [r03](r03_mode_nets.rst) |
| r04 | 3cddb77 | detailed placement | 107,364 | -46.5 | -7.46 | -17.9 | not run | not run | 74,222 at 47.7% | [r04](r04_staged_idft.rst) |
| r05 | a3e0e95 | clock tree and its repair (global route started, stopped) | 108,981 | -77.6 placed; -163.0 after the tree | -22.4 placed; -52.4 after the tree | -38.3 after 15,210 hold buffers | not run | not run | 74,957 at 47.7% | [r05](r05_first_clock_tree.rst) |
| r06 | 83dcb69 | global route (its repair stopped) | 107,891 | -34.3 placed; -100.1 after the tree; -137.2 at global route | -3.26 placed; -15.3 after the tree | -92.1 after the tree, 948 endpoints | 0 | not run | 74,945 at 47.6% | [r06](r06_gate_reset_and_lane.rst) |
| r07 | 2217ada | detailed placement | 107,995 | -76.2 | -17.6 | -16.0 | not run | not run | 74,957 at 47.6% | [r07](r07_placement_check.rst) |
| r08 | 6276fc0 | clock tree (four trials of the tree stage on one placement) | 107,995 | -95.5 placed; -212 before the tree's repair | not run | -391 before repair | not run | not run | 74,957 at 47.7% | [r08](r08_tree_structure.rst) |
| r09 | 407468a | detailed route (stopped after three iterations) | 108,667 | -64.9 placed; -96.7 after the tree; -225.5 at global route | -14.5 placed; -25.9 after the tree | -0.4 after the tree, 1 endpoint | 0 | 2,376 after three iterations of detailed routing | 75,108 at 47.6% | [r09](r09_balanced_tree.rst) |
| r10 | 68e4811 | clock tree (no repair) | 108,414 | -60.8 placed; -423 before the tree's repair | -2.78 placed | -66.7 before the tree's repair | not run | not run | 75,156 at 46.0% (floorplan) | [r10](r10_lane_selects.rst) |
| r11 | 68e4811 | sign-off (the placement and tree of r10; tree repair, global and detailed route, finish and views; the ECO stopped) | 108,414 | -87.2 after the tree; -125.2 at global route; -103.7 routed and extracted | -12.7 after the tree; -40.3 at global route; -15.9 routed | -3.7 after the tree, 2 endpoints; +5.0 at global route after 765 buffers; -11.2 routed (FF, 223 endpoints) | 0 | 14 (M4 spacing at the SRAM stacks' joints) | 75,156 at 49.5% (final) | [r11](r11_routed.rst) |
| r12 | 68e4811 | global route (hold repair unfinished at the session's end) | 108,414 | -41.4 placed; -89.4 after the tree; -221.5 at global route, -196.2 after sizing | -1.36 placed; -19.3 after the tree | 0.0 after the tree, 1 endpoint; -49.9 at global route, 1,875 endpoints | 0 | not run | 75,156 at 47.6% | [r12](r12_fixes_to_global_route.rst) |
| r13 | 68e4811 | sign-off from a clean checkout (`make signoff`; the ECO stopped in its routing pass, finished without it) | 108,414 | -54.0 placed; -86.5 after the tree; -157.4 at global route; -134.1 routed and extracted | -2.41 placed; -14.0 after the tree; -37.2 at global route; -16.1 routed | +0.2 after the tree; +5.0 at global route after 702 buffers; -8.9 routed (FF, 223 endpoints), -15.4 at SS | 0 | 0 | 75,156 at 49.5% (final) | [r13](r13_release.rst) |
| r14 | 69676a1 | detailed route (12 threads), and the ECO's repair up to its routing pass (synthesis without abc's dc2) | 111,207 | -37.2 placed; -63.3 after the tree; -112.4 at global route, -34.9 after repair; -59.3 routed and extracted (flow), -10.9 after the ECO's sizing | -0.04 placed; -1.85 after the tree; -2.97 at global route; -1.45 routed | -1.6 after the tree, 3 endpoints, after 12,969 buffers; -3.6 at global route, 1 endpoint, after 16 buffers; -15.2 routed (187 endpoints), +2.0 after 393 ECO buffers | 0 | 0 after six iterations | 76,059 at 47.1% (placed) | [r14](r14_synthesis_mapping.rst) |
| r15 | 69676a1 | sign-off from a clean checkout (`make signoff`, 12 threads; the ECO's routing left 1,570 markers) | 110,449 | -42.7 placed; -38.5 after the tree; -74.1 at global route (`cap_tready`; -29.7 in the IDFT); -23.5 routed and extracted (flow), +0.8 after the ECO (flow); -6.2 at sign-off (SS, 2 endpoints) | -0.05 placed; -0.45 after the tree; -2.09 at global route; -0.13 routed; -0.007 at sign-off | -2.8 after the tree, 20 endpoints, after 11,774 buffers; +1.6 at global route after 1,104 buffers; -12.5 routed (flow, 251 endpoints); -15.2 at sign-off (FF, 25 endpoints) after 427 ECO buffers | 0 | 0 after routing; 1,570 after the ECO's routing | 75,907 at 47.2% (placed) | [r15](r15_release.rst) |
| r16 | 69676a1 | global route, stopped in its hold repair (`make signoff` in a clean clone at commit 74e25ee, 12 threads) | 110,837 | -74.8 placed; -108.7 after the tree (`cap_tready`; -42.8 inside); -159.7 at global route before repair | -0.08 placed; -1.66 after the tree | -16.7 after the tree, 75 endpoints; -69.8 at global route, stalled | 0 | not run | 76,023 at 47.1% (placed) | [r16](r16_long_clock_nets.rst) |
| r17 | 69676a1 | sign-off of r15's routed database with the ECO of commit 3522edf (repair, then the whole design routed again in a session of its own), finished by hand | 110,449 (r15) | -1.6 after the ECO (flow); -1.6 at sign-off (SS, 4 endpoints) | -0.005 at sign-off | -13.1 after the ECO (flow, 13 endpoints); -14.6 at sign-off (FF, 16 endpoints), -8.2 at TT, -3.5 at SS, after 993 ECO buffers | 0 | 0 after the ECO's routing (five iterations) | 75,907 at 47.2% (placed) | [r17](r17_eco_routing.rst) |
| r18 | 69676a1 | global route, stopped in its hold repair (tree stage of commit 4cea12d on r16's placement, three threads) | 110,837 (r16) | -89.7 after the tree (`cap_tready`); -143.8 at global route before repair | -3.29 after the tree | -16.9 after the tree, 5 endpoints; -45.6 at global route, stalled | 0 | not run | 76,023 at 47.1% (placed) | [r18](r18_clock_repeaters.rst) |
| r19 | 0298dc5 | sign-off from a clean checkout (`make signoff`, 12 threads; commits c2929e1 to the tree's repair, ae7d870 to detailed routing, a86bd47 from the ECO stage after it stopped on GRT-0116) | 110,839 | -64.5 placed (`cap_tready`; -0.8 inside); -81.6 after the tree; -90.2 at global route (-37.0 inside); -31.8 routed and extracted (flow), -9.7 after the ECO (flow); -4.5 at sign-off (SS, 1 endpoint) and -14.7 on the output `cap_tready` | -0.07 placed; -1.35 after the tree; -5.62 at global route; -0.70 routed; -0.02 after the ECO | -17.6 after the tree, 227 endpoints, after 12,381 buffers; +0.1 at global route after 4,352 buffers; -8.3 routed (flow, 110 endpoints); +0.2 after 1,687 ECO buffers (flow); -1.0 at sign-off (FF, 1 endpoint) | 0 | 0 after routing (seven iterations); 0 after the ECO's routing (five) | 76,035 at 46.7% (placed), 49.8% final | [r19](r19_release.rst) |
| r20 correlation | 0298dc5 (r19) | study on r19's databases: the flow's timer against sign-off on the final database; placement from r19's floorplan with a fanout bound (four threads); the ECO's repair with slew repair on r19's routed database, up to its routing (two threads) | 110,839 (r19) | -45.9 placed (`cap_tready`; -7.2 inside); -31.8 routed (flow, parasitics by corner); -2.0 after the ECO's repair | -0.13 placed; -0.69 routed; -0.002 after the ECO's repair | -17.9 placed; -11.6 routed (FF, 78 endpoints, parasitics by corner); +7.0 after 374 ECO hold buffers and 150 at endpoints, at a 9 ps margin (r19's flow: +13.7 on the endpoint that failed sign-off by 1.0) | not run | not run | 76,035 at 47.2% (placed) | [r20](r20_correlation.rst) |
| r20 repeatability | 0298dc5 | detailed placement (synthesis five times in clean folders from two checkouts; floorplan and placement twice at four threads and once at two; every netlist and database byte-identical) | 111,226 | -71.4 placed (`cap_tready`; -0.6 inside) | -0.07 placed | -18.0 placed, 247 endpoints | not run | not run | 76,071 at 47.2% (placed) | [r20](r20_repeatability.rst) |
| r20 hold | 0298dc5 | global route (r19's floorplan and netlist, four threads: placement, the tree stage with scan chains stitched by clock gate, its repair and the global-route stage); hold endpoints of r19's tree broken down | 110,839 (r19) | -64.5 placed (as r19); -80.4 after the tree (`cap_tready`); -91.2 at global route (-27.4 inside) | -0.07 placed; -1.52 after the tree; -2.74 at global route | -0.9 after the tree, 1 endpoint, after 4,857 buffers (r19: 12,381); +10.0 at global route after 1,543 buffers (r19: 4,352) | 0 | not run | 76,035 at 47.1% (placed, the same placement as r19) | [r20](r20_hold_breakdown.rst) |
| r20 clock tree | 0298dc5 | global route (the tree stage of this revision, its repair and the global-route stage on r19's placement, four threads) | 110,839 (r19) | -77.3 after the tree (`cap_tvalid` into `u_cap_if.ready`; -36.7 inside); -90.8 at global route (`cap_tready`; -45.4 inside, from the core reset synchronizer) | -4.10 after the tree; -6.31 at global route | -19.1 after the tree, 345 endpoints, after 12,445 buffers; +8.0 at global route after 4,569 buffers and 63 at endpoints | 0 | not run | 76,035 at 46.7% (placed, r19) | [r20](r20_clock_tree.rst) |
| r20 incremental ECO | 0298dc5 (r19's database) | incremental routing probes and the functional ECO of a hand-edited revision B (rounding half to even) on r19's routed database, four threads under a 20 GB cap; the ECO ran through to GDS in 58 min at 12.5 GB peak (105 cells added, 16 removed, none moved, 240 nets rerouted; routing in two windows of 10% and 6% of the die) | 110,839 (r19); 111,103 for the revision B copy | not run | not run | not run | not run (incremental global route) | 343 router markers in the two windows: 15 shorts on the ECO's nets, 328 between clock nets (double spacing) or other nets and the supply rails in untouched routing | 76,035 at 46.7% (r19, placed) | [r20](r20_incremental_eco.rst) |
| r21 revisions | 283242b, patched for revisions B and C | synthesis of each revision; sign-off checks lock, design, bench, coverage, mutants and size pass in both (four threads); equiv, structure and crossings wait for the routed database; the unit benches of both copies pass (89 and 90 s) | 111,739 (B), 111,246 (C) | not run | not run | not run | not run | not run | not run | [r21](r21_revisions_function.rst) |
| r21a | 4351fce | global route (`make grt NUM_CORES=12` in a clean clone at commit 6b81af7: register slice at the capture port, repeatable synthesis, placement's fanout bound) | 111,031 | -2.3 placed; -18.5 after the tree; -74.1 at global route | -0.01 placed; -0.55 after the tree; -4.36 at global route | -17.9 placed; +0.6 at global route (10,001 and 5,116 hold buffers) | 0 | not run | 76,047 at 47.2% placed | [r21](r21_integration.rst) |
| r21b | 4351fce | global route (commit 283242b from r21a's placement: scan stitched by clock gate, the tree's SRAM and balance changes) | 111,031 | -19.4 after the tree; -27.2 at global route | -0.99 after the tree; -1.63 at global route | +9.6 at global route (3,627 and 2,020 hold buffers) | 0 | not run | 76,047 at 47.2% placed | [r21](r21_integration.rst) |
| r21 tree depth | 78a4d28 | global route (trial of the tree stage on the integration build's placement: second gates fed beside their unit gate, wide gates of over 200 sinks split, late SRAM taps from a wider reach; its repair and the global-route stage, four threads); not adopted | 111,052 | -21.5 after the tree (IDFT lane 0; integration build -19.4); -32.9 at global route (IDFT lane 3; -27.2) | -1.34 after the tree (-0.99); -1.52 at global route (-1.63) | +2.4 after the tree after 3,278 buffers (integration build 3,627); +9.4 at global route after 1,697 buffers and 11 at endpoints (2,020 and 45); mean clk_core arrival 557.1 ps at SS on the first route (638.2) | 0 | not run | 76,047 at 47.2% (placed) | [r21](r21_tree_depth.rst) |
| r21 functional ECO | 0298dc5 (r19's database) | functional ECO of revision B's synthesized netlist (r19's sources with its RTL patch) on r19's routed database, four threads under a 16 GB watch: patch 163 cells added, 23 removed, none moved or resized, 341 nets in three windows; stopped after two windows (13.0 min at 8.6 GB, 37 min at 12.8 GB with a repair attempt); revision C patched and placed on revision B's placed database with 106 cells, 10 of them flops, against 526 before the engine's fixes | 111,103 (revision B copy, r20) | not run | not run | not run | not run (incremental global route) | 0 shorts on the ECO's nets in the first window, 4 on M2 in the second (pin access); 34 and 150 markers in untouched wiring; third window not routed | 76,035 at 46.7% (r19, placed) | [r21](r21_functional_eco.rst) |
| r22 | 4351fce | sign-off (`make signoff NUM_CORES=12` in a clean clone of commit 3f20f86): every stage to GDS, the ECO stage routing the whole design again (52 min, 47.1 GB) | 111,031 | -19.4 after the tree; -25.3 at global route; -3.8 routed (flow); -1.4 after the ECO (flow); +3.5 at sign-off | -0.99 after the tree; -1.20 at global route | +7.2 at sign-off (5,810 hold buffers up to global route, r19: 16,733) | 0 | 26,566 router markers in the first iteration, none after the seventh; sign-off's DRC passes | 76,047 at 48.7% final (129,462 cells) | [r22](r22_release.rst) |
| r22 functional ECO | 3f20f86 (r22's database) | functional ECO of revision B (`make eco-rb-synth`) on r22's routed database at eight threads: 125 cells added, 13 removed, none moved or resized, no spacing fault after placement, 469 nets (284 patched, 185 old nets over new cells) in one window, 9.0 min at 14.4 GB, finished with fill and GDS; trials of the fixes on r19's database; revision C not run, sign-off not run | not counted | not run | not run | not run | not run (incremental global route) | 0 markers after the fourth iteration | not measured | [r22](r22_functional_eco.rst) |
| r23 | 4351fce | ECO stage (`make signoff NUM_CORES=12` in a clean clone of commit 1404517, the ECO stage from commit 1b30c9a: its routing takes only the 1,708 changed nets, in 55.6 min at 46.0 GB, no marker left); sign-off continued in the next session on the same build folder: SIGNOFF PASS (28 checks); own checks pass but the clock report at SS (IDFT banks 37.9 ps) | 111,031 | -2.3 placed; -19.4 after the tree; -25.3 at global route; -2.2 routed (flow); +7.0 after the ECO (flow); +12.4 at sign-off | -0.99 after the tree; -1.20 at global route; 0.00 after the ECO | +7.2 after the ECO (flow); +8.3 at sign-off | 0 | 26,923 router markers in the first iteration, none after the sixth; the ECO's window 2,814 to 0 | 76,047 | [r23](r23_release.rst) |
| r23 bank taps | 38d8bc4 (release build's placement) | tree stage at four threads: IDFT banks on one tap, bank spread on the estimate 6.9 / 6.9 / 6.8 ps at SS / TT / FF (baseline 20.5 / 13.2 / 23.3); its repair stopped for memory. Trial of the change without the target margin through the tree's repair | 111,052 | trial: -39.7 after the tree's repair (baseline -19.4); committed tree not repaired | trial: -2.66 (baseline -0.99) | trial: +1.0 (baseline -0.1) | not run | not run | 76,047 at 47.2% (placed) | [r23](r23_bank_taps.rst) |
| r24 bank taps at global route | 1404517 (the shared-tap build's placement) | global route (tree stage, its repair and the global-route stage at four threads with flow b82fa19: later balancing rounds set register branches with trim buffers; not kept). The shared tap's loss at global route (-31.4 against -25.3) is a second chain buffer on the clock branch of a copy of lane 3's sum select, not the banks' earlier clock | 111,052 | -25.3 after the tree's repair (shared tap -20.1); -30.3 at global route (shared tap -31.4, baseline -25.3) | -1.45 after the tree's repair; -1.38 at global route | -8.2 after the tree's repair, 60 endpoints, after 4,243 buffers; +9.9 at global route after 1,689 buffers and 49 at endpoints | 0 | not run | 76,047 at 47.2% (placed) | [r24](r24_bank_taps_grt.rst) |
| r23 functional ECO | 4351fce with eco/rb (r23's database; ECO engine of bcd16c0) | revision B on r23's routed database of revision A: three overlapping windows at four threads left 104 markers in the middle one (321, 116, then 104 in every iteration); again in one window at eight threads: 125 cells added, 13 removed, none moved, 444 nets, markers 684, 24, 6, 0 (25.1 min, 16.0 GB); sign-off run twice, the second to its end: SIGNOFF FAIL on the rtl check alone (748 registers and 20 macro clock pins unmatched against revision B's RTL, cause not settled), 28 checks pass with the goal (125 of 400); revision C placed (106 cells, 10 flops); its first window stopped three times on pins without access point (DRT-1231, about 17 min an attempt) and its fourth attempt kept 647 markers (963, 666, 653, 647, 647, 647), 91 on the four clock leaf nets rerouted for the new flops | not counted | +12.6 at sign-off (revision B) | not read | +8.3 at sign-off (revision B) | not run (incremental global route) | 0 markers in the one window | not measured | [r23 ECO](r23_functional_eco.rst) |
| r25 shared bank tap routed | c715193 (stages to global route from r24's build, same input hashes) | detailed routing and the ECO stage of the shared IDFT bank tap at 12 threads; clock report on the routed parasitics passes at every corner: bank spread 14.7 / 13.8 / 12.9 ps at SS / TT / FF (r23: 37.9 / 23.1 / 24.0), least SRAM lead 78.4 / 55.6 / 43.3 ps | 111,052 | -31.4 at global route; -6.6 routed (8 endpoints); +13.2 after the ECO repair (flow) | -1.39 at global route; -0.03 routed | -18.8 routed (34 endpoints); +8.7 after the ECO repair (flow) | 0 | markers 26,766, 2,532, 1,313, 14, 4, 4, 0 (153 min, 47.6 GB); the ECO stage's incremental routing of 3,024 nets kept 1,474 markers (6,654 to 1,474), and its whole-design fallback was stopped, so no finished database | 76,047 (placed) | [r25](r25_bank_tap_routed.rst) |
| r26 mended RTL | f6471e5 | first layout of the mended RTL (rp_if request held until the host lowers rp_req; chest weight engine at one weight a cycle), clean clone at 12 threads: synthesis to global route 77 min, detailed routing, ECO stage; clock report on the routed parasitics misses at every corner (IDFT banks 43.2 / 39.5 / 37.2 ps at SS / TT / FF, the east half of the bank tree's top net detoured round congestion); not signed off | 122,070 | -3.4 placed; -24.8 after the tree's repair; -59.1 at global route; -38.1 routed (196 endpoints); -0.4 after the ECO repair (flow); -43.4 after the ECO stage's whole-design route (25 endpoints) | -6.39 at global route; -2.44 routed | +5.1 at global route; -6.8 routed (5 endpoints); +9.0 after the ECO repair (flow) | 0 | markers 29,485, 2,660, 1,390, 28, 4, 4, 0 (65 min, 49.0 GB); the ECO stage skipped its window (changed nets span 100% of the die) and routed the whole design again (70 min, 48.6 GB, 4 markers left, which the stage did not catch); hold +0.1 after it | 79,944 at 47.2% (placed); die 82,455 | [r26](r26_mended_rtl.rst) |
| r27 clock trunk on M8 | 0533961 (main's RTL; flow cc24c3f to 98bc44d) | global route, detailed route and the ECO stage's first pass from r26's tree at 12 threads, with the tree's trunk nets on M4 to M8; clock report on the routed parasitics passes at every corner (IDFT banks 10.3 / 8.4 / 7.3 ps, least SRAM lead 76.6 / 57.2 / 46.3 ps at SS / TT / FF); the ECO's whole-design route stopped; not signed off | 122,070 (r26) | -55.7 at global route before repair, -29.5 after (capture-stream inputs); -37.8 routed (108 endpoints); +2.4 after the ECO repair (flow) | -2.01 at global route; -1.59 routed | +10.0 at global route; -3.3 routed (16 endpoints); +8.6 after the ECO repair (flow) | 0 | markers 33,840, 3,302, 1,763, 270, 184, 166, 148 (90 min, 48.1 GB), at the lanes' east edge; the ECO's whole-design route (2,731 nets over the window's bound) 34,037 to 129 after seven iterations, stopped | 79,944 (r26 placement) | [r27](r27_clock_trunk.rst) |
| r28 M8 held back at the east edge | 0533961 (main's RTL; flow fd85af7) | global route from r26's tree at 12 threads with M8 held back by 0.8 over the lanes' east edge, then detailed routing; the ECO stage started, not ended; clock report at SS on the global route passes (banks 9.6 ps, least SRAM lead 86.0 ps) | 122,070 (r26) | -78.5 at global route before repair, -28.8 after (capture-stream inputs) | -2.44 at global route | +9.7 at global route | 0 | markers 34,027, 3,203, 1,617, 161, 96, 96, 11 (106 min, 48.8 GB), at the lanes' east edge | 79,944 (r26 placement) | [r28](r28_m8_region.rst) |
| r29 | b161e11 (flow 275be86 to b161e11; r26's stages to the routing stage, same input hashes) | sign-off of revision A (`make signoff NUM_CORES=12`): SIGNOFF FAIL, 25 passed, failed crossings (scan lockup after a synchronizer's first stage), slack and clocks (port skew of `u_res_if.slot_empty`, 57.3 ps at SS against 50); B and C not read, build lost with the machine | 122,080 | -38.1 routed (r26); -0.4 after pass 1's repair (flow); -43.4 after its whole-design route; +4.0 after pass 2's repair (flow); -40.2 after its window route; -40.2 at sign-off (SS, 19 endpoints) | not read | +9.0 after pass 1's repair (flow); +0.1 after its route; -3.6 after pass 2's window route (flow); +4.0 at sign-off (FF) | 0 | r26's route; pass 1 whole-design route 29,857 to 0 in eight iterations (74 min, 48.8 GB); pass 2 window 580 to 0 (25 min, 47.7 GB); sign-off's drc passes | 79,944 (core), die 82,456 | [r29](r29_signoff.rst) |
| r30 | cfad1f1 | detailed route, stopped in its third iteration (`make grt` and `make route` at 12 threads in a clean clone, from synthesis on a new machine) | 122,070 | -3.4 placed; -24.8 after the tree's repair; -176.3 at global route before repair, -81.2 after (378 endpoints, IDFT lane 3 into `operand_im`) | -1.03 after the tree's repair; -7.82 at global route after repair | -17.8 placed; +1.2 after the tree's repair; +9.7 at global route | 0 | markers 29,866 and 2,585 in the first two iterations (57 and 80 minutes), stopped at 2,141 in the third | 79,944 at 47.2% (placed); die 82,456 | [r30](r30_rebuild.rst) |
| r31 | 1715884 (r30's synthesis, floorplan and placement, same input hashes) | global route (tree, its repair and the global-route stage at three threads, with the IDFT lanes' 160 operand registers clocked two balance buffers late) | 122,070 (r30) | -5.5 after the tree's repair (16 endpoints; r30 -24.8); -171.2 at global route before repair, -19.5 after its setup repair (36 endpoints; r30 -81.3, 289); -27.2 at the stage's end (114 endpoints, capture-stream inputs; r30 -81.2, 378) | -0.05 after the tree's repair; -0.22 after the global route's setup repair (start-point TNS) | +1.5 after the tree's repair; -22.2 at global route before repair, +9.9 after (2,071 hold buffers and 112 at endpoints) | 0 | not run | 79,944 (r30 placement) | [r31](r31_operand_skew.rst) |
| r32 | 1715884 (flow 094c569 to 755517b; r31's stages to global route, same input hashes) | detailed route, then the ECO stage (port-clock step of 59600f2): pass 1's repair and its whole-design route, stopped with the session | 122,070 (r30) | -38.1 routed (144 endpoints, capture-stream inputs); +3.2 after pass 1's repair (flow) | -1.82 routed | -10.1 routed (50 endpoints); +6.8 after pass 1's repair (flow) | 0 | markers 29,592, 2,600, 1,510, 40, 7, 7, 0 (2:58, 47.2 GB); pass 1's whole-design route 29,470, 2,451, 1,367, then 640 at 60% of the fourth iteration, stopped | 79,944 (r30 placement) | [r32](r32_operand_skew_routed.rst) |
| r33 | 0533961 (flow 712b690 to fa6fab6, from synthesis on a new machine) | sign-off (`make signoff` with revision A alone, and a run of the timing and crossings groups); tree, its repair and the global route at three threads, the rest at 12 | 122,070 | -4.6 after the tree's repair; -11.5 at global route; +2.5 routed; +15.4 after the ECO (flow); +12.0 at sign-off | 0 at sign-off | +9.7 at global route; -24.4 routed; +4.3 after the ECO (flow); +4.3 at sign-off | 0 | markers 29,888, 2,705, 1,396, 39, 3, 3, 0 (1:10, 47.6 GB); ECO pass 1 whole-design route 30,395 to 0 in seven iterations (1:12); pass 2 one window, 0 | 79,944 | [r33](r33_rebuild_routed.rst) |
