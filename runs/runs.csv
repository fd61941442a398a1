run,rtl,poly_arg_width,stage,clk_wns_ps,clk_tns_ps,axi_clk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
001-plan-floorplan,working copy before 6c1b747,16,floorplan (failed),,,,,,,,,macros of the earlier estimate do not fit a 168 x 84 um core
002-first-placement,27e2386,16,detailed placement,33.1,0.0,144.6,not timed,0,not run,4257.5,53.8,ideal clocks at SS with 5% derates
003-check-failures,27e2386,16,checks on bad inputs,,,,,,,,,every check failed as it should
004-width-trials,27e2386,14 16 18,synthesis,,,,,,,,,"24,949 / 26,299 / 27,394 synthesized cells"
005-first-route,ac31f07,18,GDS,24.6,0.0,96.4,6.7,0,0,4762,55,"extracted at SS and FF, sign-off timing group passed (setup 29.9 ps, hold 6.9 ps)"
007-trees-recovery-eco,ac31f07,18,hand-off (after Vt recovery and ECO),15.2,0.0,95.4,6.7,0,0,4715.1,55.7,"trees balanced (axi_clk +14 ps at SS), memories on register leaves; RVT 39.2%, SLVT 7.3%, cell leakage 84.6 to 41.7 uW; sign-off timing and layout groups passed (setup 21.2 ps, hold 6.6 ps, IR 2.22%)"
008-ir-drop,ac31f07,18,GDS,15.2,0.0,95.4,6.7,0,0,4785,56,"grid and bumps for IR drop: sign-off drop at 57.6 mW VDD 2.22%, VSS 1.66% (was 2.55%, 6.38%)"
009-whole-signoff,ac31f07,18,sign-off (whole),21.2,0.0,,6.6,0,0,4715.1,55.7,"SIGNOFF PASS at commit cc7ee2b; IR VDD 2.22%, VSS 1.66%; power 57.6 mW"
010-clock-gating,ac31f07,18,gating check (RTL and final netlist),,,,,,,,,"every due pulse seen, none drained; 74.5% of flops behind a gate; power 48.4 mW lines vs 29.3 mW blanking at TT (estimate)"
011-whole-signoff,ac31f07,18,sign-off (whole),21.2,0.0,219.3,6.6,0,0,4715.1,55.7,"SIGNOFF PASS at commit 0113a27 under the outline goal (die 14,011 um2, at most 14,012); 7 planted faults caught; record unchanged; clean-checkout make signoff of b17680d passed, 30 checks"
012-handoff-views,ac31f07,18,hand-off views checked,,,,,,,,,"views within 1.3 ps of the flat netlist on the same parasitics (AXI valid hold arcs up to 6.3 ps pessimistic), 4.6 ps (FF) to 11.3 ps (SS) of the sign-off parasitics; abstract, constraints and reference registers pass; old views fail with 1,628 findings"
013-release,ac31f07,18,release run and clean-checkout rebuild,21.2,0.0,219.3,6.6,0,0,4715.1,55.7,"release 1.0 at commit a126cda: signoff --release PASS, 30 checks, nothing open; clean clone make signoff PASS (final DEF unchanged), own checks incl. hand-off check pass, make handoff up to date"
014-eco-release-1.1,ac31f07 + eco/,18,functional ECO and sign-off (release 1.1),21.2,0.0,219.3,6.6,0,0,4711.8,55.6,"SIGNOFF PASS margay_pqe_eco at commit bc67ea7, 30 checks, 8 faults caught; 47 cells added, 91 removed, 0 moved, 188 nets rerouted; changed registers hold FF 31.2 -> 15.0 ps; release 1.0 configuration passes on the same commit"
015-release-1.1,ac31f07 + eco/,18,release run and clean-checkout rebuild (release 1.1),21.2,0.0,219.3,6.6,0,0,4711.8,55.6,"release 1.1 at commit 6f05d28: signoff --release PASS, 31 checks, nothing open; clean clone make signoff PASS for both releases with both layouts bit for bit, every own check of both, make handoff up to date; first clean clone of 9b2883d failed release 1.0 drc and lvs for want of its GDS, fixed in 6f05d28"
016-first-800ps,1acfa5a,18,placement at 800 ps; routing; Vt recovery (failed),3.7,0.0,17.4,5.5,0,not run,4655.6,54.2,"first synthesis and layout at 800 ps: placement WNS +12.7 ps with ideal clocks, routed +3.7 ps at SS; the Vt recovery stopped for want of margin"
020-closure-signoff,1acfa5a,18,sign-off (whole),21.4,0.0,109.7,6.3,0,0,4979.4,57.5,"release 2.0 layout with synthesis derate and 25 ps repair margin: routed +28.9 ps, +15.4 ps after Vt recovery on the flow's extraction; sign-off 30 passed, record failed on release 1.1's figures; frozen against release 1.1's final DEF passes; own checks pass after ed8d478"
017-release-1.0,ac31f07,18,rebuild of a126cda from the checkout (release 1.0),21.2,0.0,,6.6,,0,4715.1,55.7,"scripts/release.sh 1.0 a126cda: final DEF 364a01a1 as run 013; SIGNOFF FAIL on lock alone (the lock holds release 2.0's files), 29 passed, record 21 of 21, faults 7 of 7; own checks pass"
017-release-1.1,ac31f07 + eco/,18,rebuild of 6f05d28 from the checkout (release 1.1),21.2,0.0,,6.6,,0,4711.8,55.6,"scripts/release.sh 1.1 6f05d28: final DEFs 364a01a1 and f453c8fa as run 015; SIGNOFF FAIL on lock alone for both configurations (29 and 30 passed), faults 7 of 7 and 8 of 8; own checks of both pass"
018-axi-hold-arcs,ac31f07 + eco/,18,timing views of release 1.1 remade,,,,,,,,,"three AXI valid hold arcs 5.7 to 6.3 ps pessimistic traced to the router's joint-input timing; with every gate input timed alone they come within 0.06 ps of flat timing and the SS view's clk minimum period falls from 978.2 to 925.1 ps"
019-arithmetic-trial,0047061 + copy,18,placement of two RTL copies,35.1,0.0,320.6,not timed,,not run,4794.5,55.8,"hand-written Booth and Dadda products with carry-save registers gained 33 to 71 ps on the map interpolator's stages and nothing on u_gain; the map form went into the RTL at b5f8a44"
021-map-products-signoff,b5f8a44,18,sign-off (whole) with --record,21.5,0.0,93.2,5.9,0,0,5020.3,57.8,"RTL freeze of release 2.0: hand-written Booth and Dadda map products; routed +33.3 ps before and +15.2 ps after the Vt recovery on the flow's extraction; SIGNOFF PASS, 30 checks, 10 planted faults caught, record written; own checks pass"
022-release-2.0,b5f8a44,18,release run and clean-checkout rebuild (release 2.0),21.5,0.0,93.2,5.9,0,0,5020.3,57.8,"release 2.0 at commit 782ee69 (first run on 02abe5f): signoff --release PASS, 31 checks, nothing open; clean clones make signoff PASS with the same final DEF (d4b0a2a9) and record 21 of 21, own checks pass, make handoff up to date; CI 6 passed in under 6 min"
017-release-final-script,ac31f07 and ac31f07 + eco/,18,rebuild of a126cda and 6f05d28 with the final scripts/release.sh,21.2,0.0,,6.6,,0,,,"make release-1.0 and make release-1.1 side by side: final DEFs 364a01a1 and f453c8fa as runs 013 and 015; every sign-off run fails lock alone (29, 29 and 30 passed); all own checks and hand-off pass; 27 and 51 min"
023-spare-stage,b5f8a44,18,spare stage on release 2.0's routed layout (six trials),15.2,0.0,,6.0,,0,5157.4,58.8,"84 spare groups on a 12 um grid, spare flops only on leaves with room within release 2.0's clock skew and port skew; on the flow's extraction every mean arrival, spread and port offset within 0.36 ps and the worst slacks unchanged; 135 nets routed again, 168 tie nets, no violation"
024-spares-signoff,b5f8a44,18,sign-off (whole) with --record (release 2.1),21.7,0.0,,5.9,0,0,5157.4,58.8,"SIGNOFF PASS, 30 checks, frozen with placement and clock tree against release 2.0's final DEF (1,260 cells added, 0 moved, 303 nets rerouted), 12 planted faults caught, record written; clock skew 14.0 and port skew 9.0 ps against 14.0 and 9.2; own checks and spare check pass"
025-release-rebuilds,a126cda / 6f05d28 / 782ee69,18,rebuild of releases 1.0 1.1 and 2.0 against their own locks,21.5,0.0,,5.9,,0,,,"make release-1.1, release-1.0 and release-2.0 each RELEASE PASS: final DEFs f453c8fa, 364a01a1 and d4b0a2a9 bit for bit; every sign-off run SIGNOFF PASS with its own lock (30 and 31, 30, 31 checks); own checks and hand-off pass; release 2.1's views within 4.45 ps of release 2.0's at SS"
026-release-2.1,b5f8a44,18,release run and clean-checkout rebuild (release 2.1),21.7,0.0,,5.9,0,0,5157.4,58.8,"release 2.1 at commit baebb12: signoff --release PASS, 31 checks, nothing open; clean clone make signoff PASS in 32 min with release 2.0's final DEF (d4b0a2a9) and release 2.1's (ae6f5675) bit for bit, record 21 of 21, own checks pass, make handoff up to date"
027-release-2.1-rebuild,baebb12,18,rebuild of release 2.1 against its own lock,21.7,0.0,,5.9,0,0,5157.4,58.8,"make release-2.1 RELEASE PASS: final DEF ae6f5675 bit for bit, SIGNOFF PASS with 31 checks against release 2.1's lock, own checks and hand-off pass, 31 min"
028-eco-patch,68d9f14,18,metal-only patch of release 2.1 (trial timing and routing),,,,,0,0,5157.4,58.8,"13 spares rewired by eco/patch.csv; no changed net below 57 ps setup at SS or 21 ps hold at FF on the global-route estimate; 13 new and 28 changed nets routed, no violation; equiv against a full resynthesis undecided on 97 registers, against the incremental reference pass; patched netlist EQUIVALENT to the reference"
029-eco-drc-draws,68d9f14,18,drc draws of release 2.2's layout (seeds 0 11 20 22 41),,,,,,0,,,"drc pass with 0 violations in all five draws; 23 of the 27 windows holding changed wiring drawn; c05r8 c09r6 c12r8 c13r8 (M6 over SRAM macros) drawn by none of seeds 0 to 61 and not checked by the deck"
030-eco-signoff,bd5244e,18,sign-off (whole) with --record (release 2.2),21.7,0.0,,5.8,0,0,5157.4,58.8,"SIGNOFF PASS, 30 checks, frozen with base layers and clock tree against release 2.1 (0 cells added/removed/moved/resized, 41 nets rerouted), 11 faults caught; clk arrival -0.02 ps, axi_clk +0.58 ps; own checks pass; views within 2 ps of release 2.1 but s_axi_rdata[13] (+4.5 ps, explained)"
031-release-2.2,6cf1367,18,release runs (both configurations) CI and clean-checkout rebuild (release 2.2),21.7,0.0,,5.8,0,0,5157.4,58.8,"signoff --release PASS for release 2.2 (31 checks) and release 2.1 (31), nothing open; CI 11/11 in 559 s on a clean clone; clean clone make signoff and make handoff: final DEFs d4b0a2a9, ae6f5675, 8a4e8b56 and netlists bit for bit, both sign-offs PASS with record 21/21, own checks pass"
032-release-2.2-rebuild,6cf1367,18,rebuild of release 2.2 against its own lock and proof of its reference,21.7,0.0,,5.8,0,0,5157.4,58.8,"make release-2.2 RELEASE PASS: final DEF 8a4e8b56 bit for bit, SIGNOFF PASS with 31 checks in both configurations against release 2.2's lock, own checks and hand-off pass, 64 min; make release-2.2-proof: patched RTL EQUIVALENT to the incremental reference (49 s), NOT-EQUIVALENT with one gate changed"
033-fold,511e74f,18,release 2.2 folded into the base sources (tests),,,,,,,,,"lock 3/3 with the tree's bench equal to the locked one, design, bench 16/16, coverage 100/100, mutants 30/30 and 20/20, 66 model tests, four-state reset pass"
034-first-placement,65a5247,18,synthesis and detailed placement (release 3.0),34.8,0.0,355.5,not timed,0,not run,4719.2,56.0,"30,155 synthesized cells (release 2.2 30,224), 4,789 registers; first full flow: spare check failed (63.15 um flop distance, 83 groups by the grid), fixed by the reset synchronizer's placement and release 2.1's spare places"
035-clock-tree,403446c,18,clock tree with the memory gates (release 3.0),34.4,0.0,284.5,5.1,,,,,"gates one net above the leaf: memories 40-47 ps behind their registers at SS; two nets above: -9 to +1 ps at SS, -11 to -2 ps at FF; every memory clock pin within 44.9 ps of slew; 2,038 hold buffers"
036-route-spares-power,403446c,18,routing Vt recovery spares power and memory clocks (release 3.0),15.0,0.0,,7.8,0,0,,,"84 spare groups at release 2.1's places, spare check pass (flops 56.9 um); map banks clocked in 0.45% of the workload's cycles, curve 71.84%, PQ 71.32%; cells leak 87.9 uW after recovery (target about 83.8, missed by about 4 uW)"
037-whole-signoff,403446c,18,sign-off (whole) with --record (release 3.0),20.5,0.0,,7.7,0,0,5152.9,58.8,"SIGNOFF PASS, 30 checks, frozen 5/5 against release 2.2, faults 21/21; power 50.70 mW against 57.0; IR 2.10%; clock skew 25.8 ps, port skew 16.1 ps; mutants 29/30 and 19/20, the two survivors caught by the memory clock check; own checks pass"
038-release-3.0,7eb2d7c,18,release run clean-clone rebuild and CI (release 3.0),20.5,0.0,,7.7,0,0,5152.9,58.8,"signoff --release PASS, 31 checks, nothing open, faults 24/24, record 21/21; clean clone make signoff and make handoff in 49 min: release 2.2's final DEF 8a4e8b56 and release 3.0's d67f0e3e and netlist bit for bit, SIGNOFF PASS, own checks pass; CI 8/8 in 7 min 40 s"
039-vt-recovery-spares,0202a58,18,Vt recovery rounds spare leaves and clock spread trials (release 3.0),15.2,0.0,,7.5,0,0,,,"recovery putting back only the current round's cells in rounds of 500: SLVT 7260 -> 6020, cell leakage 87.6 -> 75.8 uW before the ECO (76.1 uW final); spare check failed at 83.8 um with the leaf setup bar at 20 ps (sign-off FAIL on faults: the spare check fails without a fault); at 10 ps it passed (43.9 um) and the sign-off passed, but the hand-off check failed (worst setup 9.53 ps on the hand-off parasitics against 18.78 ps); a floor of 15 ps at 2.4 ps a flop keeps the flow's worst setup at 14.38 ps; clock spread traced to the memory gates' feeds on third-level tree nets, tap-buffer trial 18.1 ps spread but room for 59 of 82 spare flops, not taken"
040-whole-signoff,0202a58,18,sign-off (whole) with --record on the layout with the new Vt recovery (release 3.0),20.2,0.0,,7.6,0,0,5152.9,58.8,"SIGNOFF PASS, 30 checks, frozen 5/5 against release 2.2, faults 25/25; power 50.58 mW against 57.0; IR 2.10%; clock skew 25.8 ps, port skew 16.1 ps; SLVT 17.66% RVT 38.30%; cells leak 76.1 uW after recovery (ceiling 83.8); spare flops within 43.9 um; own checks pass"
041-release-3.0,f631fb5,18,release run clean-clone rebuild and CI (release 3.0),20.2,0.0,,7.6,0,0,5152.9,58.8,"signoff --release PASS, 31 checks, nothing open, faults 25/25, record 21/21; clean clone make signoff and make handoff in 47 min: release 2.2's final DEF 8a4e8b56 and release 3.0's 5872c5d0 and netlist bd050f48 bit for bit, SIGNOFF PASS, own checks pass (leakage 76.1 uW under 83.8); CI 8/8 in 7 min 22 s"
042-release-3.0-rebuild,f631fb5,18,release 3.0 rebuilt from its commit against its own lock,20.2,0.0,,7.6,0,0,5152.9,58.8,"make release-3.0: release 2.2's final DEF 8a4e8b56 and release 3.0's 5872c5d0 and netlist bd050f48 bit for bit; SIGNOFF PASS 31 checks (faults 25/25, record 21/21); own checks and hand-off pass; RELEASE 3.0 PASS"
043-placement-with-spares,d9e2160,18,placement with the spare groups after global placement (release 3.1),37.6,0.0,355.2,,0,,4852.0,57,"84 groups at release 2.1's places with committed domains, middles within 0.93 um; 32214 cells (release 3.0 30924); 21 tiles over 60% of tracks (release 3.0 23), worst 72% in both"
044-clock-tree-attempts,d9e2160,18,clock tree attempts on the placement (release 3.1),,,,,,,,,"four trees on the placement's estimate; taken: memory gates on a branch of their own at the root and a 15 ps skew bound: clk spread 7.5/10.6 ps at SS/FF (release 3.0 27.0/19.6), memories 11.6-19.9 ps ahead of their earliest driver at FF, slew 27.8 ps; gates left to the builder put every memory after its earliest driver at FF"
045-whole-signoff,0295867,18,sign-off (whole) with --record (release 3.1),20.9,0.0,,6.4,0,0,5170.0,58.9,"SIGNOFF PASS, 30 checks, frozen 5/5 against release 3.0, goals 9/9, faults 27/27; clock skew 11.57 ps and port skew 5.77 ps (goals 13.95 and 8.96; release 3.0 25.77 and 16.08); power 51.06 mW against 57.0; IR 2.10%; SLVT 16.71% RVT 38.23%; cells leak 71.4 uW after recovery (ceiling 83.8)"
046-release-3.1,4dc377c,18,release run clean-clone rebuild and CI (release 3.1),20.9,0.0,,6.4,0,0,5170.0,58.9,"signoff --release PASS, 31 checks, nothing open, faults 28/28, record 21/21, frozen 5/5 against release 3.0's final DEF 5872c5d0; clean clone make signoff and make handoff in 51 min: release 3.0's final DEF 5872c5d0 and release 3.1's 94ee1259 and netlist 6e59f484 bit for bit, SIGNOFF PASS, own checks pass; CI 8/8 in 7 min 22 s"
047-release-3.1-rebuild,4dc377c,18,release 3.1 rebuilt from its commit against its own lock,20.9,0.0,,6.4,0,0,5170.0,58.9,"make release-3.1: release 3.0's final DEF 5872c5d0 and release 3.1's 94ee1259 bit for bit; SIGNOFF PASS 31 checks; own checks and hand-off pass; RELEASE 3.1 PASS"
048-floorplan-trials,8866bc8,18,floorplan trials in the 153.90 x 76.95 um outline (release 4.0),34.6,0.0,360.5,,0,,4809.5,66.6,"trials A B C at placement and global route; C chosen: no overflow, 28 tiles over 60% (release 3.1 20), busiest 86%, IR estimate 2.57% VDD 1.35% VSS; start utilization 64.9% against the 53% target; A's pins on the supply left 123 router violations"
049-tree-route-recovery,e69f897,18,clock tree routing Vt recovery and ECO (release 4.0),15.3,0.0,107.1,7.3,0,0,5177.5,69.7,"clk tree 8 levels, memory branch with 2 delay buffers; 3215 hold buffers (release 3.1 2697); routing 0 violations; SLVT 15.92% RVT 38.62%; cells leak 133.4 to 72.0 uW (ceiling 83.8); 60 spare groups"
050-whole-signoff,e69f897,18,sign-off (whole) with --record (release 4.0),20.5,0.0,,7.2,0,0,5177.5,69.7,"SIGNOFF PASS, 30 checks, frozen 2/2 (ports, pin order) against release 3.1's 94ee1259, goals 9/9 (die area 11843 of 11910), faults 30/30; clock skew 12.08 ps and port skew 6.39 ps; power 51.10 mW against 57.0; IR 2.50% VDD 1.04% VSS; memory arrival pass"
051-release-4.0,3b37d0f,18,release run clean-clone rebuild and CI (release 4.0),20.5,0.0,,7.2,0,0,5177.5,69.7,"signoff --release PASS, 31 checks, nothing open but the project's own start utilization row, faults 30/30, record 21/21, frozen 2/2 against release 3.1's final DEF 94ee1259; clean clone make signoff and make handoff in 52 min: release 3.1's final DEF 94ee1259 and release 4.0's 9871176a and netlist 8c5757e6 bit for bit, SIGNOFF PASS, own checks pass; CI 8/8 in 7 min 46 s"
052-release-4.0-rebuild-and-faults,3a500d7 35a8fc1,18,release 3.1 and 4.0 layouts rebuilt; locked bench on release 4.0's RTL; shift mode trial on release 3.1's layout,,,,,,,,,"release 3.1 DEF 94ee1259 and release 4.0 DEF 9871176a67215e47 rebuilt; resets fails on release 4.0's RTL (map_ready at 3 core resets, AXI readys at 2 AXI resets) and passes on 11b27e4; shift mode with scan_en free on release 3.1's layout: slack clocks sdc constrained exceptions pass, shift setup +244.5 ps"
053-release-4.1-layouts,35a8fc1,18,first layout of release 4.1 and whole sign-off with --record (not taken),20.5,0.0,,6.2,0,0,5217.1,70.1,"SIGNOFF PASS, 30 checks, frozen 5/5 against release 4.0's DEF, goals 9/9; synthesis estimate read map_ready's gated path 24 ps short and built a slower datapath (WNS -69.7 TNS -12582 ps ideal); SLVT 18.58%, cells leak 142.1 to 82.0 uW"
053-release-4.1-layouts,b07044a,18,second layout of release 4.1 and whole sign-off with --record,21.9,0.0,,5.4,0,0,5175.4,69.7,"SIGNOFF PASS, 30 checks, frozen 5/5 (ports pins pin order outline M9) against release 4.0's 9871176a, goals 9/9, faults 30/30; synthesis with the clocks at the mean register arrival (WNS -58.8 TNS -5645 ps ideal); clk tree 7 levels, mean 208.71 ps at SS; clock skew 13.05 ps, port skew 6.82 ps; power 51.11 mW; IR 2.50% VDD 1.04% VSS; SLVT 16.02% RVT 38.64%; cells leak 130.3 to 72.2 uW; scan_en setup +3072 ps SS hold +31.2 ps FF; own checks pass"
054-release-4.1,b322ee2,18,release run clean-clone rebuild and CI (release 4.1),21.9,0.0,,5.4,0,0,5175.4,69.7,"signoff --release PASS, 31 checks, nothing open but the project's own start utilization row, faults 30/30, record 21/21, frozen 5/5 against release 4.0's final DEF 9871176a; clean clone make signoff and make handoff in 72 min (7 min of it paused): release 4.0's final DEF 9871176a and release 4.1's ab101932 and netlist 838f2bb3 bit for bit, SIGNOFF PASS, own checks pass; CI 8/8 in 8 min 43 s"
