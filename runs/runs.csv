run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,notes
synth3,synth,-1.730,-130.700,,,,808877,,"CHANNELS=3, synthesis estimate with ideal clocks and fan-out wires"
fp3-free,place,0.860,0.000,-0.574,4,,,,"all cells free, judge fails at the north column gap"
fp3-read,place,0.740,0.000,-0.577,140,,,,"read registers locked under their pins, judge fails in the north pin channel"
fp3-mux,place,0.563,0.000,-0.556,0,,961148,53.2,"and mux register locked in the middle band, floorplan record"
cts-stock,cts,,,,,,,,"tree builder with flow settings, insertion 1.914-2.749 ns, skew 0.835 ns, check fails"
cts-distance,cts,,,,,,,,"buffer distance 300 um, insertion 1.186-1.941 ns, skew 0.755 ns, check fails"
cts-bound,cts,,,,,,,,"and skew bound 0.45 ns, insertion 1.420-1.847 ns, skew 0.427 ns, read registers up to 0.42 ns late, check fails"
cts-aligned,cts,0.968,0.000,0.083,,,985218,53.9,"and alignment buffers, insertion 1.623-1.923 ns, skew 0.300 ns, check passes"
r1,grt,1.32,0.00,0.10,1,,986673,54.0,"one edge over derated capacity with free tracks, south-west mixers"
r1,route,,,,,0,986695,54.0,"140 antenna jumpers and 4 diodes"
r1,final,1.26,0.00,0.08,,0,986695,54.0,"sign-off setup 1.185 hold 0.064, electrical fails on port buffers, power and ir not run"
r2-ports,place,0.555,0.000,-0.551,2,,,,"port buffers added, judge fails at the foot of the column gap"
r2-metal2,place,0.524,0.000,-0.543,1,,,,"Metal2 derated 0.50, gap and channels clear, one edge in the south-west"
r2,place,0.070,0.000,-0.613,0,,962365,53.3,"placement density 0.55, adopted"
r2,cts,0.805,0.000,0.088,,,986751,54.0,"insertion 1.739-2.000 ns, skew 0.261 ns, read registers 0.12-0.18 ns after A_CLK"
r2,grt,1.35,0.00,0.10,0,,990676,54.1,"129 hold buffers, 1 diode"
r2,route,,,,,0,990697,54.1,"169 antenna jumpers and 4 diodes, fill cells only"
r2,final,1.11,0.00,0.09,,0,990697,54.1,"sign-off setup 0.778 hold 0.086, timing and layout pass but power and ir not run"
ls1,final,1.11,0.00,,,0,990697,54.1,"rebuilt from synthesis with the RTL default of 3 channels, same layout as r2, insertion 1.660-1.938 ns"
ls1,drc,,,,,0,,,"862 rules with the extra ones, 0 markers, 2168 s on 6 threads"
ls1,lvs,,,,,,,,"197221 instances, 62347 nets, 196 ports, 0 opens or shorts, 563 s"
ls1,power,,,,,,,,"52.81 mW on the workload, macros 0.005 mW from an almost empty history"
ls1,ir,,,,,,,,"310 feed points under TopMetal2 straps 151.2 um apart, VDD 0.173% VSS 0.099%"
ls2,power,,,,,,,,"55.81 mW with 0.50 mW of history reads added to each macro"
ls2,ir,,,,,,,,"VDD 0.173% (2.08 mV) VSS 0.099% (1.19 mV), goal 2%; whole straps 0.163/0.091%, quarter-pitch shift 0.167/0.096%"
ls2,em,,,,,,,,"worst 0.144 of the limit, VDD Metal1; vias 0.030"
ls3,signoff,0.778,,0.086,,0,990697,,"whole run, 28 pass, structure fails on 3 unread APB inputs, record has no row"
ls4,signoff,0.778,,0.086,,0,990697,,"unread APB inputs allowed with their reason, recorded, SIGNOFF PASS with 29 checks"
c1,final,0.948,0.000,0.074,,0,,,"derived port loads and mixer slots, sign-off electrical fails on the bare port apb_paddr[2]"
c2,final,0.932,0.000,0.070,,0,991236,54.1,"port buffers dont-touch in the repair after the tree, electrical passes"
c2,power,,,,,,,,"60.01 mW counted over 16 dumps of full histories, macros 0.036 mW each; VDD 0.206% VSS 0.156%"
cl1,signoff,0.932,,0.070,,0,991236,54.1,"closure dry run at 8695bd7, SIGNOFF PASS with 29 checks, 62.77 mW with 0.46 mW a macro added; CI judge fails on one edge at the gap foot"
m30,place,0.616,0.000,-0.605,0,,,,"cell-free mouth under the column gap 30 um, judge passes with 3 edges over outside the channels"
cl2,signoff,0.721,,0.091,,0,990084,54.1,"closure run at b6230ec in a second checkout, SIGNOFF PASS, 61.79 mW, VDD 0.160% VSS 0.109%, lock not compared there"
rel,signoff,0.721,,0.091,,0,990084,54.1,"release run at b6230ec in the project checkout, --release, lock and record compared, SIGNOFF PASS with 30 checks, main DRC rules only"
synth4,synth,,,,,,999420,,"sbt4 first synthesis at four channels on the frozen RTL, 65,638 cells, 9,775 flops, outline 2,616.96 x 1,753.92 um fixed here"
fp4-g60,place,0.407,0.000,-0.353,2,,,,"sbt4 floorplan, column gaps 64.8 um, judge fails with 2 edges in the north gap where it meets the pin channel"
fp4-g72,place,0.620,0.000,-0.299,0,,,,"sbt4 column gaps widened to 72 um, judge passes, 8 edges over in the west region's logic"
pb4,place,0.571,0.000,-0.308,0,,,,"sbt4 port buffers locked beside their pins, farthest 14.7 um"
ct4-none,route,,,,,,,,"sbt4 tree builder alone from the west pin, buffer every 300 um: insertion 2.254-2.698 ns, skew 0.443 ns on the final layout"
ct4-taps,cts,,,,,,,,"sbt4 trunk to four taps with separate trees: insertion 1.516-3.524 ns, skew 2.008 ns after the tree, clock check fails"
ct4-chain,route,,,,,,,,"sbt4 trunk of four buffers to the centre, buffer every 300 um: 2.648-3.165 ns, check fails"
ct4-900,route,,,,,,,,"sbt4 trunk of two buffers, pin and centre, tree buffer every 900 um: 1.471-1.893 ns, skew 0.422 ns; seeds 2 to 4 reach 1.764 to 1.916 ns"
fp4,signoff,0.771,,0.040,,0,1228410,54.0,"sbt4 first full pass at ad1cbf3 in a second checkout, SIGNOFF FAIL with 29 passed and the record failed (no sbt4 row), 79.34 mW, VDD 0.167% VSS 0.139%, every own check passes"
sb-dry,signoff,1.008,,0.077,,0,990309,54.1,"sbt at 65e9dc1 in a second checkout, port buffers at their pins; SIGNOFF FAIL on the record alone (setup moved from +0.721 ns), every own check passes"
sb-rec,signoff,1.008,,0.077,,0,990309,54.1,"sbt make signoff-record at 6353d52 in a second checkout, DEF identical to the dry run, SIGNOFF PASS with 29 checks, 62.98 mW, VDD 0.154% VSS 0.112%"
fp4b,signoff,0.741,,0.017,,0,1234803,54.2,"sbt4 second whole run at 6353d52 in a second checkout, SIGNOFF FAIL with 29 passed and the record failed (no sbt4 row), 79.36 mW, VDD 0.166% VSS 0.140%, every own check passes"
sb-land,signoff,1.008,,0.077,,0,990309,54.1,"sbt make signoff at cfda02d in a second checkout with the figures recorded, DEF identical, SIGNOFF PASS with 30 checks, every own check passes"
m2-sbt4,signoff,0.939,,0.091,,,,,"sbt4 with 0.2 ns more hold uncertainty at the macros during repair, sign-off slack check on the routed layout only, not kept"
m2-sbt,signoff,0.469,,0.071,,,,,"sbt with 0.2 ns more hold uncertainty at the macros, three delay cells on channel 2's integrator output cost 0.5 ns of setup, not kept"
s2-sbt4,signoff,0.710,,0.077,,,,,"sbt4 at 7d57a84 with placement seed 2 (THREADS=4), sign-off slack check, macro hold 0.209, read registers 0.047 to 0.165, latest clk pin 1.779"
s3-sbt4,signoff,0.627,,0.075,,,,,"sbt4 seed 3, macro hold 0.173, read registers 0.034 to 0.258, latest clk pin 1.902"
s4-sbt4,signoff,0.523,,0.071,,,,,"sbt4 seed 4, macro hold 0.140, read registers 0.039 to 0.231, latest clk pin 2.029"
s2-sbt,signoff,0.926,,0.095,,,,,"sbt at 7d57a84 with the trunk and seed 2, macro hold 0.165, read registers 0.031 to 0.247, latest clk pin 1.745"
s3-sbt,signoff,0.918,,0.097,,,,,"sbt seed 3, macro hold 0.115, read registers 0.012 to 0.207, latest clk pin 1.741"
s4-sbt,signoff,0.545,,0.092,,,,,"sbt seed 4, macro hold 0.149, read registers 0.054 to 0.203, latest clk pin 1.757"
rec-sbt,signoff,0.712,,0.082,,0,993653,,"sbt make signoff-record at 7d57a84 in a second checkout, trunk, SIGNOFF PASS with 29 checks, 64.08 mW, VDD 0.20% VSS 0.13%, every own check passes"
rec-sbt4,signoff,0.979,,0.092,,0,1239100,,"sbt4 make signoff-record at 7d57a84 in a second checkout, SIGNOFF PASS with 29 checks, 79.38 mW, VDD 0.17% VSS 0.14%; the view check failed on one figure (model 13.9 to 16.9 ps pessimistic), passes with the safe-side bound of a86adaf"
rel-sbt,signoff,0.712,,0.082,,0,993653,,"sbt make signoff at 3c81aae in a second checkout, DEF identical to the record run, SIGNOFF PASS with 30 checks (record compared), every own check passes"
rel-sbt4,signoff,0.979,,0.092,,0,1239100,,"sbt4 make signoff at 3c81aae in a second checkout, DEF identical to the record run, SIGNOFF PASS with 30 checks (record compared), every own check passes including the view check"
eco1-trial,eco,0.972,,0.093,,0,1240405,,"sbt4_eco1 first routed ECO at c808ed6: 85 cells added, 220 nets rerouted, timing and frozen checks pass; the first try failed slew on a nor4_1 of the high address bits (3.989 ns, limit 2.507) and got two buffers"
rec-sbt4_eco1,signoff,0.972,,0.093,,0,1240405,,"sbt4_eco1 make signoff-record at 4896cf1 in a second checkout, SIGNOFF PASS with 30 checks, 79.41 mW, VDD 0.17% VSS 0.14%; own checks pass but the supply check (header named the ECO level's settings, mended in 4f4b535)"
rel12-sbt,signoff,0.712,,0.082,,0,993653,,"sbt make signoff at 7d534aa in a second checkout, DEF identical to release 1.1, SIGNOFF PASS with 30 checks (record compared), every own check passes"
rel12-sbt4,signoff,0.979,,0.092,,0,1239100,,"sbt4 make signoff at 7d534aa in a second checkout, DEF and netlist identical to release 1.1, SIGNOFF PASS with 30 checks (record compared), every own check passes"
rel12-sbt4_eco1,signoff,0.972,,0.093,,0,1240405,,"sbt4_eco1 make signoff at 7d534aa in a second checkout, start matched, ECO DEF identical to the record run, SIGNOFF PASS with 31 checks (record compared), every own check passes; a first try beside the other two levels was killed for lack of memory"
c4-fp1,place,0.491,0.000,-0.299,119,,,,"sbt4_compact first floorplan at 91d1c51's settings without the pin channel blockage: 96 overflowing gcell edges in the north pin channel beside the column gap, 16 in the south one, 7 in the north gap; channel 1's logic in the north pin channel"
c4-fp2a,place,,,,,,,,"sbt4_compact with a partial blockage (30%) over each whole pin channel: the detailed placer refused the read registers locked under it (DPL-9532)"
c4-fp2b,place,-2.770,-86.625,-0.270,3170,,,,"sbt4_compact with a partial blockage (30%) 16 um clear of the macros: channels empty, long unbuffered wires, 2481 overflowing edges in the channels and gaps"
c4-fp3,place,-0.472,-13.087,-0.164,0,,,,"sbt4_compact with a soft blockage 16 um clear of the macros: no overflow in channels or gaps"
c4-fpA,place,,,,19,,,,"sbt4_compact at placement density 0.70 without blockage: 19 overflowing edges in the pin channels"
c4-r1,signoff,,,,2,0,1227050,,"sbt4_compact routed with the soft blockage, REMOVE_ABC_BUFFERS and shared macro tie cells (split again by placement repair): flow setup +0.63 ns, 2787 tie cells; sign-off slack, electrical, clocks, routing, antenna, grid, macros, placement pass"
c4-r2,signoff,0.349,,0.071,2,0,1223082,,"sbt4_compact with repair of failing paths only after the tree and on the global route and dont_touch shared ties (de58680): 1347 tie cells, 10843 repair buffers; sign-off slack, electrical, clocks, power 79.147 mW and ir 0.18% pass (--only, build identical to the later record)"
rec-sbt4_compact,signoff,0.349,,0.071,,0,1223092,67.3,"sbt4_compact make signoff-record at 2b37779 in a second checkout, SIGNOFF PASS with 29 checks, 79.15 mW, VDD 0.18% VSS 0.16%, every own check passes, 51 min"
rel13-sbt,signoff,0.712,,0.082,,0,993653,,"sbt make signoff at 54d121a in a second checkout, SIGNOFF PASS with 30 checks (record compared), every own check passes, 47 min beside sbt4_compact"
rel13-sbt4,signoff,0.979,,0.092,,0,1239132,,"sbt4 make signoff at 54d121a in a second checkout, DEF and netlist identical to release 1.1, SIGNOFF PASS with 30 checks (record compared), every own check passes, 64 min"
rel13-sbt4_eco1,signoff,0.972,,0.093,,0,1240405,,"sbt4_eco1 make signoff at 54d121a in a second checkout, start matched, ECO DEF identical to release 1.2, SIGNOFF PASS with 31 checks (record compared), every own check passes, 66 min"
rel13-sbt4_compact,signoff,0.349,,0.071,,0,1223092,67.3,"sbt4_compact make signoff at 54d121a in a second checkout, DEF identical to the record run, SIGNOFF PASS with 30 checks (record compared), every own check passes, 53 min"
lp-synth1,synth,,,,,,,,"sbt4_lp first synthesis with clock gating and the block's constraints alone: 70 gates for 330 bits, none in the core"
lp-synth,synth,0.300,,,,,,,"sbt4_lp with flow/synth_gating.sdc, 2 to 8 bits a gate and the exceptions: 1,036 gates for 7,730 bits, 51,987 cells, synthesis estimate"
lp-first,signoff,0.271,,0.064,0,,,,"sbt4_lp first layout at 591a89b, signoff --only slack,clocks,electrical,power: 40.41 mW, gating setup +0.542 ns (make gating-slack)"
lp-ties,route,,,,,,,,"sbt4_lp with the gates' unloaded tie cells removed in the scan swap: read registers of banks 0, 1, 4 and 5 at +0.315 to +0.470 ns after A_CLK, taken back"
rec-sbt4_lp,signoff,0.271,,0.064,,0,1135025,64.8,"sbt4_lp make signoff-record at d20d336 in a second checkout, layout equal to the first, SIGNOFF PASS with 29 checks, every own check passes, 67 min"
rel14-sbt,signoff,,,,,0,,,"sbt make signoff at 504ad73 in its own checkout, SIGNOFF PASS with 30 checks (record compared), every own check passes, 41 min"
rel14-sbt4,signoff,,,,,0,,,"sbt4 make signoff at 504ad73, DEF and netlist identical to release 1.1, SIGNOFF PASS with 30 checks, every own check passes, 67 min"
rel14-sbt4_eco1,signoff,,,,,0,,,"sbt4_eco1 make signoff at 504ad73, start matched, ECO DEF identical to release 1.2, SIGNOFF PASS with 31 checks, every own check passes, 69 min"
rel14-sbt4_compact,signoff,,,,,0,,,"sbt4_compact make signoff at 504ad73, DEF identical to its record run, SIGNOFF PASS with 30 checks, every own check passes, 56 min"
rel14-sbt4_lp,signoff,0.271,,0.064,,0,1135025,64.8,"sbt4_lp make signoff at 504ad73, DEF identical to its record run, SIGNOFF PASS with 30 checks, every own check passes, 72 min"
