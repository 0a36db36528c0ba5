run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,cells,note
01-trial-place,0648924,placement,-16.1,-62.2,-8.0 (before tree),n/a,n/a,10408,84476 synthesized,first synthesis and placement of the full-size RTL
02-trial-place,34a3242,placement,+49.0,0.0,-7.9 (before tree),n/a,n/a,10550,91829 synthesized / 81060 placed,RTL round 2 with resets on every register and a two-stage multiply
04-tree-attempt,0ba1d11,clock tree (stopped),n/a,n/a,n/a,n/a,n/a,10550,91829 synthesized,SRAM clock hanging found no early enough net for the T2/T3 pair
05-trial-route,0648924 (RTL) with the hooks of 0ba1d11,detailed route,-41.2 (global route),-256.0 (global route),0.0,0,0,10408,84476 synthesized,trial of the later stages on the run-01 netlist
06-full-pass,c11f214 (RTL 34a3242),sign-off (make signoff from a clean checkout),+14.2 (SS),0.0,+3.4 (FF),0,0 (116 of 580 windows),13148 (placed with buffers),91821 synthesized / 99327 placed,SIGNOFF FAIL: slew (151 pins at SS) and port buffers (15 scan_out) in electrical; VSS drop 2.62%; no record row
07-eco-attempt,0ad5cb6 (ECO on run 06),ECO detailed route (stopped),n/a,n/a,n/a,n/a,2452 then 886 (router passes),n/a,99327 + 75 ECO cells,ECO stage stopped at DRT-1231 (pin without access point) in the third router pass
08-flow-to-global-route,0ad5cb6,global route (stopped by plan),+37.9 (global route),0.0,0.0 (no failing endpoint),0,n/a,n/a,14238 hold buffers after the tree,current flow with slew margins and scan_out buffers; not routed in detail
09-closure-trials,551faaa to 41e4830,tree stage and global route (trials),+45.2 (global route; density 0.60 with 45 ps margin),0.0,0.0 (no failing endpoint),0,n/a,n/a,93977 synthesized,hold buffers 14238 -> 2440 by leaf-ordered chains and hold margins by class; M8/M9 mesh doubled (T3 VSS 19.0 -> 10.6 mV in the flow's solver); density 0.50; byte index copies for the kit forecast (-12.7 ps on run 06)
10-closure,0685f6e (flow) and fea56ea (checks and sign-off),sign-off (make signoff from a clean checkout),+45.5 (SS),0.0,+6.9 (FF),0,0,12656,93977 synthesized / 91186 routed,SIGNOFF PASS on the record run (the make signoff run before it failed only record against run 06's figures); no pending row; 4086 hold buffers; VSS 1.46%; kit forecast +37.7 ps setup at SS
11-repeat,fea56ea (flow) and d9d2f9f (checks and sign-off),sign-off (make signoff from a clean checkout),+45.5 (SS),0.0,+6.9 (FF),0,0,12656,93977 synthesized / 91186 routed,SIGNOFF PASS against the figures recorded by run 10 (29 passed); every stage database from floorplan to detailed route identical to run 10 but global route
12-kit-eco-incremental,working copy ahead of c6546c0 (ECO on run 11),ECO detailed route (stopped),+40.9 (before the split; flow constraints),n/a,+7.1 (before the split),n/a,2328371 (first router pass at 80%),n/a,91186 + 1315 ECO cells,kept wires and incremental guides gave a second route over the first; stopped
13-kit-eco-first,working copy ahead of c6546c0 (ECO on run 11),sign-off of kit_eco,-36.8 (SS),-1246.0,+3.9 (FF),0,0,12736,92501 routed (1308 split + 7 buffers),SIGNOFF FAIL: setup on the core reset tree (repair had read the old extraction) and an unused frozen exception
14-release,c6546c0 (checks and sign-off; first closure built at fea56ea),sign-off of both configurations (make signoff in run 11's clone),base +45.5 / kit_eco +24.6 (SS),0.0,base +6.9 / kit_eco +4.1 (FF),0,0,base 12656 / kit_eco 12738,91186 / 92502 routed,base SIGNOFF PASS; kit_eco failed only frozen (one enlarged cell moved one site) and record (first run); record run then SIGNOFF PASS
15-release-bars,e8f1bdc (stages built by runs 11 and 14),make signoff with the release bars on both configurations,base +45.5 / kit_eco +24.6 (SS),0.0,base +6.9 / kit_eco +4.1 (FF),0,0,base 12656 / kit_eco 12738,91186 / 92502 routed,SIGNOFF PASS with --release for both (29 and 30 passed); release 1.0
16-port-registers,060b46f (flow; working build),first closure from placement to GDS with the port registers by their pins,+49.4 ingress at global route / +56.8 ingress final (SS),0.0,met at global route (trial 1: -2.3 FF),0,0,12715,91867 routed,trial 1 placement only missed hold by 2.3 ps on seven port_data inputs; trial 2 with the ingress clock branches met both and went to GDS
17-mutation-survivors,b370b7f,mutation check and equivalence proofs,n/a,n/a,n/a,n/a,n/a,n/a,n/a,five survivors named; four proved equivalent with SBY; mutant 90 argued
18-base-record,b370b7f (database of run 16),sign-off of the first closure with --record,+52.8 (SS),0.0,+4.7 (FF),0,0,12715,91867 routed,SIGNOFF PASS (28 passed) and every own check passed; figures recorded
19-eco-routing,working copy ahead of the release 1.1 commits (separate build; base of run 14),kit-update ECO routing only the nets it changed: three attempts with run 12,n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped: kept wires in place made the router work every window of the die; held as fixed wiring they needed a session per part of the die and left violations it may not clear; the ECO keeps the full detailed route and gives untouched nets their signed-off global routes
20-kit-eco,0f46c61 (database of run 16),"kit-update ECO on the first closure of run 16, to GDS",+28.7 after repair on the mixed parasitics (SS),n/a,+10.4 after repair (FF),n/a,0 by the router (1 found by sign-off),12812,93411 placed,"1308 gates split, 89 hold buffers by class, 87542 untouched nets on their signed-off global routes; 46606 nets keep identical wires; detailed route 51 min at 44.4 GB; finished by hand after an edit of the running script"
21-eco-record,0f46c61 then ca41a34 (database of run 20),sign-off of the kit-update ECO with --record,+25.7 (SS),0.0,+10.5 (FF),0,1 then 0,12812,93411 placed,"first attempt failed routing and drc on one M3 corner spacing; its two nets routed again with all other wires held; second attempt SIGNOFF PASS (29 passed), every own check passed, figures recorded"
22-closure-eco,0f46c61 (database of run 16),make eco on the signed-off first closure to GDS,+53.6 (SS),0.0,+10.4 (FF),n/a,0 (routing check),n/a,n/a,"6 slew and 219 hold buffers at the flow margins, 445 nets routed again globally, detailed route 43 min at 43.4 GB; routing and closure checks passed, rest of sign-off not run"
23-release,ae4d685 (fresh clone with an empty build folder),make signoff with the release bars from synthesis through both configurations,base +52.8 / kit_eco +25.7 (SS),0.0,base +4.7 / kit_eco +10.5 (FF),0,0 (one M3 corner spacing in the ECO found by the routing check and repaired by its stage),base 12715 / kit_eco 12813,91867 / 93411 placed,"SIGNOFF PASS with --release for both (29 and 30 passed), every own check passed, every figure equal to the record of runs 18 and 21; first closure byte for byte run 16's; ingress +49.4 ps at global route; 4 h 21 min; release 1.1"
24-power-groups,8b81b54 (run 23's databases),"power by group of both configurations of release 1.1, and a recovery trial on run 23's global-route database","+45.2 to +44.8 (SS, trial at global route)",0.0,"+9.7 (FF, trial)",n/a,n/a,base 12715 / kit_eco 12813 (release 1.1),n/a,"groups add up to power_mw exactly (80.535 and 81.034 mW); SRAM clock pins 23.7 mW, clock tree 7.9 mW; SLVT 17.89% to 2.02% in the trial"
25-tree-and-chain-trials,afad256 to d329df3 (placed database t1),"tree stage and global route, trials of the chains, the hold margin and the clock tree","+45.0 (SS, tr3 at global route)",0.0,"+7.4 (FF, tr3 at global route)",0,n/a,"12435 (tr3, global route)","87624 (tr3, global route)","tr3: SS 358.6 to 428.3 ps, skew 69.8 ps at global route; 248 scan-hop hold buffers; ingress +49.0 ps; SRAM pins 25.6 to 58.8 ps ahead"
26-recovery-record,d329df3 then ac95dfc (fresh clone),"make signoff --record: first detailed route killed by the kernel (48.9 GB, 12 threads); global route again with the corrected recovery, detailed route at 11 threads unfinished at the stop","+45.4 (SS, second global route)",0.0,"+8.7 (FF, second global route)",0,43 M1 spacing in the killed route (XOR2x1/XNOR2x1 overlaps),12392 (second global route),87624 (global route),SLVT 1.92%; no sign-off figure yet
26-recovery-record-final,"77f9018 (same clone, resumed from the route stage)","first closure and kit-update ECO, checks and sign-off with --record","+42.9 (SS, sign-off base); +18.7 (ECO)",0.0,"+4.6 (FF, base); +8.9 (ECO)",0,0,12393 (base); 12507 (ECO),87624 (base); 89219 (ECO),base SIGNOFF PASS but setup 4.9 ps under the 47.8 ps margin; ECO SIGNOFF FAIL on frozen placement (2 cells moved); power 62.289 / 62.797 mW; clk SS 386.1/63.4 and 396.9/69.5 ps
27-margin-record,6038678 then 12ed5c2 (run 26 clone resumed from its routed first closure),"final steps with the setup margin step, closure check, kit-update ECO, checks and sign-off with --record","+53.2 (SS, sign-off base); +30.8 (ECO)",0.0,"+4.6 (FF, base); +8.9 (ECO)",0,0,12393 (base); 12506 (ECO),87639 (base); 89231 (ECO),"SIGNOFF PASS both, every own check passed; power 62.293 / 62.803 mW; SLVT 2.00 / 2.05%; clk SS 386.1/63.4 and 395.0/65.4 ps; scan-hop hold buffers 248 / 257; first form of the setup step dropped the router patches (routing check failed), fixed in 12ed5c2"
28-release,"68ff2bb (fresh clone, empty build folder)","make signoff SIGNOFF_FLAGS=--release: first closure synthesis to GDS, closure check, kit-update ECO, checks and sign-off of both","+53.2 (SS, sign-off base); +30.8 (ECO)",0.0,"+4.6 (FF, base); +8.9 (ECO)",0,0,12393 (base); 12506 (ECO),87639 (base); 89231 (ECO),"release 1.2: SIGNOFF PASS both with the release bars (29 / 30 passed), every own check passed, figures equal to run 27's; first closure byte for byte run 26/27's; 3 h 58 min; make handoff at 052d86b"
29-routability-trial,68ff2bb with GPL_ROUTABILITY_DRIVEN=0 on the command line,"trial: placement, clock tree and global route without the placer's routability mode (not routed, not in a release)","+45.5 (SS, global route estimate)",,"+7.8 (FF, global route estimate)",0,,12289 (global route),87361 (global route),"HPWL after detailed placement 488,135 um against 551,117; global-route wire 804,304 against 892,112 um; usage 17.90% against 20.23%; SLVT 1.19%; media registers y 3.0 to 9.4 um, clk_media 88.4 ps; ingress +47.7 ps; clk at SS on the global routes 367.2 to 461.5 ps, skew 94.3 ps (tr3: 428.3, 69.8): layout checks failed on the clock report"
30-spare-cells,7709e0f to 4996546 (trial clones; first record attempt from a fresh clone of ed2a56f),"trials: placement with spares with and without the routability mode, tree and global route without it; record attempt stopped in the tree step; mapping script on a development copy of run 28's kit-update ECO",,,,0,,,,"spare placement HPWL 526,225 um (mode on, 18 rounds) against 489,288 um (mode off); mode-off trial clk at SS on global routes 368.0 to 441.9 ps, skew 73.9 ps; mode-on record attempt: no register-tree net brings table SRAMs T2/T3 in time (due 313.0 ps, best 322.6 ps); flow check spare items 0 misses on the attempt's placement (48 groups, 912 spares, 1.07%, reach 22.8 um), 3 misses on a copy with a group removed; mapping 130 pins, 19 spares, equivalence pass on the mapped netlist and fail (992 registers) on the unmapped one"
31-spare-record,"4996546 (fresh clone, empty build folder), resumed at the tree step with 1143598 and 4b9a113","record attempt of the whole flow with spare cells: stopped twice in the tree step on the table pair T2/T3, then ended with the session in the growing phase",,,,0,,,,"no figures beyond the tree step's log; T2/T3 8.5 ps behind its due time at FF after 17 delayed leaves, passed by a 10 ps allowance at FF that was then withdrawn (44dd3a6)"
32-sram-rule-record,"4b9a113 through placement (fresh clone, empty build folder), 44dd3a6 from the tree step","record run: first closure synthesis to GDS with spare cells and the SRAM rule at both corners, closure ECO, kit-update ECO, checks and sign-off with --record; revision 1 stopped","+55.7 (SS, first closure before the closure ECO); +49.7 (signed-off first closure); +31.1 (kit-update ECO)",0.0,"+8.7 (FF, before the closure ECO); +9.7; +8.3",0,0,12365 (first closure); 12454 (kit-update ECO),,"SIGNOFF PASS first closure (27) and kit-update ECO (28); SRAM clock pins ahead at SS/TT/FF in all (closest W3 at FF: 8.2 / 8.5 / 6.8 ps); own layout checks fail on clk skew at SS 84.3 / 84.4 / 88.4 ps (limit 70, one 5-register leaf of lane 0 18 ps early); closure ECO 34 slew and 125 hold buffers; metal-eco stopped: 0 spare cells found in 48 groups"
33-release-attempt,"e1ad26f (fresh clone, empty build folder, make signoff SIGNOFF_FLAGS=--release)",release run stopped in the closure ECO stage after the first closure to GDS,"+47.7 (SS, first closure before the closure ECO)",0.0,+8.4 (FF),0,0,,,"first closure only; SRAM clock pins ahead at SS/TT/FF (closest W3 10.0 / 4.7 / 1.7 ps); clk skew at SS 74.1 ps over 70 (global routes 70.5 ps), egress entry group 1 latest at +34.9 ps; 7 pins over the slew limit (worst 348.1 ps); tree step took 113 early leaves; no sign-off"
34-grt-early-leaves,841714c from the global-route stage on run 33's clock tree database (e1ad26f),"development run: first closure from global route to GDS, closure check and own layout checks only",+50.5 (SS),0.0,"-0.4 (FF, 1 endpoint)",0,0,,,"clk skew at SS 61.2 ps (global routes 60.3); W2/W3 SRAM clock pins after their first register at TT (0.1 / 2.0 ps) and FF (2.9 / 4.5 ps), ahead at SS; 4 pins over the slew limit (worst 345.0 ps); 99 early leaves split on the global routes"
35-release,"97bcc00 (fresh clone, empty build folder, make signoff SIGNOFF_FLAGS=--release)","release run: first closure, closure ECO, kit-update ECO and revision 1's mapping finished; sign-off checks not finished when recorded","+53.1 (SS, first closure before the closure ECO)",0.0,"+0.06 (FF, before the closure ECO)",0,0,,,"SRAM clock pins ahead at SS/TT/FF on the first closure (closest W2 39.2 / 26.0 / 18.7 ps) and the closure ECO (38.7 / 25.6 / 18.3 ps); clk at SS 392.5 ps skew 62.7 ps (closure ECO 392.3 / 64.0); 4 pins over the slew limit before the closure ECO (worst 346.8 ps), closure ECO 36 slew and 320 hold buffers; tree step delayed 50 leaves for T2/T3; 219 early leaves on the global routes; revision 1 routing: 2 M2 shorts; kit-update ECO: own layout checks fail on clk insertion at SS 404.1 ps over 400 (egress entry group 1), skew 65.2 ps, SRAM pins ahead (closest W2 17.1 ps at FF)"
