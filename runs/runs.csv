run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
base-first,placement,-121.6,-678.5,-18.6,,,,first full RTL with 32 entries (first_placement.rst)
q35,placement,-15.5,-35.0,-18.6,,,8077,35 entries and registered inversion mismatches (qual_entries.rst)
base-route,clock tree,-57.6,-4003,7.8,,,10548,insertion 563 ps at SS; 5973 hold buffers; setup misses on APB scan enables only
base-route,global route,-74.8,-5259,9.1,0,,10668,core clock -10.8 ps; 1207 more hold buffers
base-route,detailed route,,,,,36817,,first iteration; stopped in the second
base,placement,-13.1,-46.3,,,,9762,frozen RTL in the fixed outline; scan chains stitched after global placement
base,clock tree,-13.2,-69.3,8.9,,,10336,1485 gates at the taps; insertion 378 ps at SS (placement parasitics); 2202 hold buffers
base,global route,0.0,0.0,9.0,0,,10568,706 more hold buffers; insertion 393 ps at SS
base,detailed route,-53.9,-1618.6,-10.7,0,2,,63 min on 8 threads; 2 M4 spacing markers where stacked ring macros abut; final report with extracted parasitics
clean,placement,-103.3,-412.8,-15.2,,,9738,make signoff from a clean checkout (commit 4f7a288); ring macros 1 um apart (clean_signoff.rst)
clean,clock tree,-0.3,-0.3,9.2,,,10309,1188 hold buffers
clean,global route,-25.7,-40.5,-30.8,0,,10605,1432 hold buffers to the 2% budget; a readback hold path behind a 110 ps clock branch wire left at -30.8 ps
clean,detailed route,-38.9,-139.0,-23.9,0,0,,68 min; extracted figures before the ECO
clean,route eco,-51.3,-81.6,6.6,0,31943,10757,repair then whole reroute inside the ECO session; sign-off counted 31943 router markers and 23711 DRC violations where the router counted none; SIGNOFF FAIL
clk4,clock tree,-1.5,,9.6,,,10376,balanced tree on the second layout's placement; insertion 343.2 ps at SS; port registers within 37.9 ps (placement parasitics)
clk4,global route,0.0,0.0,14.8,0,,10590,clock nets on M5 to M7; insertion 356.1 ps at SS; port registers within 45.1 ps
eco2,route eco,-82.5,,,0,2,,mended ECO on the second layout (stock routing steps); sign-off setup at SS on 21 endpoints; hold met; 49 slew pins; equivalent (clean_signoff.rst)
tr12,clock tree,,,,,,,trunk trials on the second layout's placement without repair; insertion 343.8 ps at SS; spread 114.2 ps; port registers within 28.7 ps (clock_trunk.rst)
trk,clock tree,-14.1,-60.3,9.0,,,,clock trunk in the flow on the second layout's placement; insertion 345.5 ps at SS; spread 111.4 ps; port registers within 31.0 ps; 1561 hold buffers (clock_trunk.rst)
trk,global route,0.0,0.0,15.3,0,,,insertion 354.8 / 285.5 / 251.5 ps at SS / TT / FF; port registers within 30.6 ps; 1415 more hold buffers; setup margin of 40 ps met
trk2,placement,-87.8,-251.4,,,,,the flow with core_clk over the first channel; same netlist as the second layout
trk2,clock tree,0.0,0.0,9.1,,,,insertion 321.9 / 263.7 / 233.7 ps at SS / TT / FF (placement parasitics); port registers within 35.2 ps; 1629 hold buffers
trk2,global route,0.0,0.0,15.1,0,,,insertion 325.6 / 256.9 / 226.5 ps at SS / TT / FF; port registers within 34.3 ps; clock-pin slew at most 40.2 ps; setup +40.6 ps at SS; 1413 more hold buffers
ecoinc,route eco,14.9,0.0,9.6,0,2,,incremental ECO on the second layout (fix): 66 SLVT swaps; 47 slew and 161 hold buffers; 523 of 66535 nets rerouted (201 touched; 322 moved by the router) and 208 new; 1 slew pin; DRC; LVS and equivalence pass; route-eco 54 min and 41.5 GB
trk3,placement,0.0,0.0,,,,,trk2 with six placer reweight points; stronger weights on 20% of nets and density 0.60 (setup_paths.rst)
trk3,clock tree,-12.6,-53.6,9.3,,,,1422 hold buffers
trk3,global route,0.0,0.0,15.5,0,,,insertion 326.0 / 262.7 / 232.6 ps at SS / TT / FF; port registers within 32.8 ps; setup +42.3 ps at SS; 1378 more hold buffers
trk2,detailed route,11.9,0.0,5.4,0,0,,routed by the stock steps without the ECO; sign-off slack, clocks and routing pass (setup +11.9 ps at SS; hold +5.4 ps at FF); 12 slew pins at SS (worst 403 ps); make check-insertion passes with the final extraction at 331.7 / 270.9 / 240.4 ps
ecofn_fb,functional eco,,,,,,,follow-burst ECO on the second layout placed but not routed: 291 cells added (8 flops); 134 removed; none moved; sign-off rtl passes; equiv 1 register undecided (eco_follow_burst.rst)
ecofn_trk2,functional eco,,,,,,,follow-burst ECO on trk2 (trunk; stock routing; no route-eco): 294 cells added; 664 nets to route; detailed route at 4 threads ended with 4647 markers after its first pass and 2341 at 70% of the second (33 GB; 1 h 15 min) when the kernel stopped it for memory beside a whole-layout detailed route
trk3h,global route,0.0,0.0,16.3,0,,,trk3 with a hold buffer budget of 4% at global route (4 threads): 2755 hold buffers against 1378 for +0.8 ps; 5920 endpoints stay under +20 ps at FF and 5676 of them are scan SI pins
clean2,placement,0.0,0.0,,,,,make signoff from a clean checkout at 0252c7b (8 threads); same netlist and settings as trk3; placement 18 min (clean_signoff_2.rst)
clean2,clock tree,-12.6,-53.6,9.3,,,,1422 hold buffers (as trk3)
clean2,global route,0.0,0.0,15.5,0,,,setup +42.3 ps; 1378 hold buffers; hold repair stopped at its 2% budget (as trk3); 33 min
clean2,detailed route,8.0,0.0,4.0,0,0,,router 0 violations after 76 min (34.6 GB); extracted in the ECO's own session
clean2,route eco,22.1,0.0,10.2,0,0,,first round: 10 slew buffers in 9 nets; 15 Vt swaps; 16 hold buffers; 149 of 64293 nets rerouted (25 listed; 124 moved by the router); router 0 violations
clean2,sign-off,22.5,0.0,-7.1,0,1,10735,whole signoff run after the first ECO round: setup +22.5 ps at SS; hold -7.1 ps at FF on 1 endpoint (a scan input that the first round's slew buffer left on a short stub); 1 V1.S.2 marker; insertion 319.5 / 259.5 / 229.3 ps at SS / TT / FF with the final extraction; 167.6 mW; IR 1.78%
clean2,route eco round 2,22.5,0.0,10.6,0,,,second round from a new extraction: it read hold -7.15 ps as sign-off did; 1 hold buffer; the clock leaf net at the V1.S.2 marker routed again; 3 nets to route
clean2,sign-off,22.5,0.0,7.9,0,0,10735,after the second ECO round (2c47ebd): 32 of 64319 nets rerouted; SIGNOFF PASS (28 checks; signoff.csv recorded); hold +8.5 ps at FF func; insertion 319.7 / 259.6 / 229.7 ps at SS / TT / FF with the final extraction; port registers within 31.4 ps; 167.6 mW; IR 1.78%; own checks pass (clean_signoff_2.rst)
ecofn,sign-off,-599.6,-32300.0,,0,0,,follow-burst ECO on the signed-off base without a patch repair (flow at 54bc3e9): 296 cells added; 523 endpoints miss; 93 slew pins at SS; equiv 1 register undecided (eco_follow_burst.rst)
ecofn_t,eco placement,-116.4,,-23.7,,,,patch repair with the mean placement; placement estimate; 83 repair cells
ecofn_y,eco placement,-1.1,,-23.7,,,,patch repair with new cells 3/4 of the way from drivers to loads; placement estimate; 52 repair cells
ecofn,sign-off,-42.0,-142.5,6.8,0,0,10761,ECO on the signed-off base with the patch repair (fdd5f02): 348 of 400 cells; 2 slew pins at SS; equiv 1 register undecided and proved by check-points; insertion 324.6 / 265.7 / 235.3 ps; 167.7 mW; IR 1.79%
ecofn,eco route round,-5.8,-11.3,6.8,0,0,,first timing round on the routed ECO (37bd04a): patch repaired again from the ECO's extraction; 8 cells added (356 of 400); 145 nets' wires changed; flow's final report at the slow corner
ecofn,eco swap round,11.5,0.0,6.8,,,,flavor-swap round (58acfe7): 31 old cells LVT to SLVT; the same extraction; nothing routed; an earlier version lost the wires of 102 nets and its sign-off was stopped
ecofn,sign-off,11.5,0.0,6.8,0,0,10762,ECO after both timing rounds (sign-off at 3c20022): SIGNOFF OPEN, 28 checks pass, equiv open (tool row; check-points proves the register); insertion 324.7 / 265.8 / 235.7 ps; 167.7 mW; IR 1.79%
release,sign-off,22.5,0.0,7.9,0,0,10735,release run in a clean clone of 5b81d2c (pulled to e2175d1) on the keyed stages: layout byte for byte the signed-off one; signoff run --release SIGNOFF PASS (29 checks); own checks pass; make handoff REV=base built every view (release_1_0.rst)
release-eco,sign-off,10.6,0.0,7.6,0,0,10762,ECO revision of the release run (make release at 05a5571; release 1.0): SIGNOFF OPEN, 29 checks pass, equiv open (tool row; check-points proves the register); 356 added 0 moved 28 swapped; insertion 320.6 / 260.1 / 230.3 ps; 167.7 mW; IR 1.79%; make handoff REV=base and REV=eco built (release_1_0.rst)
r10-rerun,global route,,,,0,,,release 1.0 base stages again from a clean clone of 608bfc5 to detailed route: 1422 hold buffers after the tree and 1378 at global route as recorded; make hold-classes read by class (hold_recovery.rst)
r11-trial,clock tree,,,9.5,,,,release 1.1 RTL; macro gates on the trunk (lead 75 ps); chains from the latest leaf; 1004 hold buffers (hold_recovery.rst)
r11-trial,global route,,,10.1,0,,,hold margins by class (6/10/16/18/21 ps); 395 hold buffers; 1399 in all; worst macro-gate enable +141.5 ps at SS (hold_recovery.rst)
r11-trial,detailed route,,,6.2,,0,,no violation; extracted hold at FF +6.23 ps (flow constraints); signoff --only power 110.9 mW (hold_recovery.rst)
r11-release,final,20.8,0,10.0,0,0,,release run part 1 at e6fbb3f (clean clone); layout byte for byte the trial's; 1415 hold buffers; sign-off FAIL: electrical 4 inputs of net28770 at 326 ps (FF); 110.87 mW (release_1_1.rst)
r11-release,eco patch,,,,,,,ECO on the 1.1 base: 346 patch cells + 91 repair = 437 of 400 before the timing rounds; stopped in its route (release_1_1.rst)
r11-trial,route eco 3,20.5,0,10.0,,0,,slew mend round on the release layout: 1 buffer for 6 inputs of net28770; signoff --only electrical,slack pass (release_1_1.rst)
r11-trial,eco apply,-26.5,,,,,,ECO patch placed and repaired without routing (ecoprobe3): nearest copy + buffer inputs; 346 patch + 23 repair = 369 of 400 (was 437) (release_1_1.rst)
r11-release2,final,20.68,0,10.04,0,0,10634.6,release run part 2: clean clone at 5f89f27; 1415 hold buffers; signoff --record SIGNOFF PASS (28 passed); 110.87 mW; IR 1.41%; port skew 45.8 ps (release_1_1.rst)
r11-release2,eco patch,-26.5,,,,,,ECO on the signed-off 1.1 base: 346 patch + 23 repair = 369 of 400; route stopped in DRT iteration 3 (4953 then 471 violations) (release_1_1.rst)
r11-mend,route eco 2,24.83,0,10.18,0,1,10728.6,port mends: layout from a clean clone of b6b1ec0; signoff --record SIGNOFF FAIL on one V1.S.2 marker at a clock leaf via; the net rerouted alone (b399b71) took the same via and failed again (release_1_1.rst fourth and fifth parts)
r11-mend,final,24.83,0,10.18,0,0,10728.6,second ECO round at 2908ec2 with two V1 keepouts by the ICGx8DC clock pin; signoff --record SIGNOFF PASS (28 passed); 111.22 mW; 1604 hold buffers (release_1_1.rst fifth part)
r11-mend,eco final,25.27,0,7.94,0,0,10750.2,ECO on the signed-off mended base: 318 added 127 removed; patch stage full reroute 27141 to 0 violations; signoff --record SIGNOFF PASS (29 passed; equiv proves every register) (release_1_1.rst fifth part)
r12-mend,eco final,25.27,0,9.91,0,0,10730.6,APB slave mend as a functional ECO (make mend) on the release 1.1 base layout: 67 added 71 removed; router 666 to 0 violations; signoff --record SIGNOFF PASS (28 passed) (release_1_2.rst)
r12-rebuild,route eco,,,,0,0,,make signoff JOBS=8 in a clean clone of 16930a1 on a 2.0 GHz machine: detailed route 112 min (0 violations); first ECO round 76 min with 5_route_eco1.odb byte for byte release 1.1's (MD5 ad9eb4c9); second round 74 min (0 violations); stopped in the final report stage before the mend (release_1_2.rst second part)
