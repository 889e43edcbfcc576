run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
t01,lra_tile stand-in,none,place,,,,,,984,6869,flow bring-up on a 6000-cell stand-in; stopped once on unconstrained scan_en and test_mode
t02,lra_tile units,working tree,synth,,,,,,10473,79048,six units synthesized alone with three rotation cells; the tile will be over twice the planned area
t03,lra_tile,9591caf,place,-94.3,-8463.7,25.6,,,10409,77702,first complete tile; no repair after placement; over the 54000-cell ceiling
t04a,lra_tile,36ceb5b,place,-166.2,-61340.6,11.7,,,7163,,fences; placement turned 31000 cells to RVT
t04b,lra_tile,36ceb5b,place,-185.1,-31357.7,23.1,,,7157,,no fences; RVT as in t04a
t04c,lra_tile,36ceb5b,place,14.7,0.0,16.7,,,7072,,no fences; RVT barred
t04d,lra_tile,36ceb5b,place,-60.0,-2003.5,5.1,,,7078,,fences; RVT barred
t04e,lra_tile,36ceb5b,place,-50.5,-673.8,19.7,,,7080,,fences on the boundary cell and rotation cell 3 only
t04f,lra_tile,36ceb5b,place,49.7,0.0,5.1,,,7096,49277,fences; timing repair after placement with RVT barred
t05,lra_tile,36ceb5b,place,32.3,0.0,4.8,,,7067,48833,Givens modules kept in synthesis for the fences (+14.2 ps before repair); equivalence in two steps with the glitch rule off
t06,lra_tile,36ceb5b,place,49.9,0.0,5.0,,,7078,48827,fences made before the grid; dense M6 straps over the fences; SLVT 11%
t07,lra_tile,604bd8d,place,51.7,0.0,4.7,,,6914,48178,synthesis with -provable; both equivalence steps proved (layout 5 s; RTL 3.5 min); SLVT 9.8%; CI run stopped at the tile's early sign-off for want of port entries
p00,anemone_lra sram trial,none,route,,,,0,0,,,one result bank and one QR bank routed in a scratch block in all four orientations; no router marker (top_sram_trial)
p01,anemone_lra,not recorded,place,40.8,0.0,,75,,,10144,sorted QR a one-register stand-in; tile stand-in 126 x 63 um; spine 34.1% full (top_place_1)
p02,anemone_lra,not recorded,place,17.2,0.0,,40,,,10242,channels shared; scan ports 200 ps (top_place_2)
p03,anemone_lra,not recorded,place,-61.8,-1317,,145,,,62799,first placement with sorted QR; no repair; rst_n to res_valid (top_place_3)
p04,anemone_lra,not recorded,place,-124.2,-17357,,50,,,53779,tile stand-in 208 x 104 um; die 1035 x 360 um; trial repair -53.0 (top_place_4)
p05,anemone_lra,not recorded,place,-303.3,-2699,,137,,,55253,tile stand-in 175 x 87 um; die 900 x 315 um; trial repair -109.4 (top_place_5)
p06,anemone_lra,not recorded,place,-67.7,-167.5,,153,,,53614,repair after placement; rst_n to res_valid; SLVT 4.5%; spine 37% (top_place_6)
t08,lra_tile,604bd8d,signoff,31.9,0.0,9.4,0,0,7370,52470,first route and whole sign-off; FAIL on clock slew at TT (95.5 ps) and IR (0.70%); utilization 50.3% (tile_route_1)
p07,anemone_lra,not recorded,place,37.3,0.0,10.6,192,,,54548,outputs gated by rst_n; pins at the mouths' south ends; counter gate from registered steps; before repair +3.7; p06 figure was before repair (top_place_7)
t09,lra_tile,604bd8d,signoff,29.1,0.0,12.5,0,0,,,leaves of 24 sinks and M6 pairs every 5.4 um over the port band; slew 65.1 ps; VSS drop 0.64% (tile_route_2)
t10,lra_tile,604bd8d,route,,,,0,0,,,M5 straps every 2.7 um; flow's drop estimate 4.4% to 2.0% (tile_route_2)
t11,lra_tile,604bd8d,signoff,50.4,0.0,12.0,0,0,7368,52275,x8 clock leaves at least; every check passes but record; drop 0.31% at the M7 crossings; slew 54.4 ps (tile_route_2)
p08,anemone_lra,not recorded,cts,-78.8,-11176.4,14.4,,,,54510,stand-in with 200 ps tile insertion; trunk and H-tree on the port; top's tree 140 ps after the tiles' registers (top_route_1)
p09,anemone_lra,not recorded,route,-21.2,-55.8,-19.7,0,0,153077,55415,trunk held off the port while the tree is built; tile pins 303 ps; top 477 to 545 ps; reciprocal's local skew; FF hold -7.8; 19700 hold buffers (top_route_1)
p10,anemone_lra,not recorded,route,-166.3,-39524.8,-0.7,0,0,,55415,trunk rule with double spacing only; tile pins priced 290 ps late before global route; dropped (top_route_1)
p11,anemone_lra,not recorded,route,-33.0,-204.4,-7.7,0,0,,55415,setup margin 25 ps at global route; 21 endpoints; dropped (top_route_1)
p12,anemone_lra,not recorded,route,-51.6,-1278.2,4.5,0,0,153254,57052,tile's own views (t11); collect gate opens on space; top 484 to 525 ps against tile registers near 510; tile pins 317 ps; router's extraction reads +11.0 (top_route_2)
p13,anemone_lra,1fed45f,signoff,-3.0,-3.0,9.1,0,0,,,repair on the routed database (router's reading -51.3/+4.5 to +31.4/+9.5 ps); whole sign-off: one setup miss into u_tile_2's scan input; gate-level runs stop on the tile's phase assertion (top_signoff_1)
t12,lra_tile,d16edfd,signoff,44.1,0.0,13.6,0,0,7367,52156,phase checks armed by the first reset; tree from the placement after its repair; SIGNOFF PASS; clock 208.9 ps and 41.6 ps skew at SS; SLVT 4.7%; utilization 50.3% (excerpt lra_tile_signoff)
p14,anemone_lra,d16edfd,route,-32.8,-1774.8,9.8,0,,,,on t12's views; router's reading after its routed repair; -154.1 at global route; far tiles' matrix inputs (top_route_3)
p15,anemone_lra,d16edfd,route,-32.5,-841.5,9.6,0,,,,routed repair with a higher price of area against period; whole sign-off stopped after gatesim and grid passed (top_route_3)
p16,anemone_lra,d16edfd,route,-71.6,-684.5,7.8,0,,,,tree from the placement before its repair; dropped (top_route_3)
p17,anemone_lra,d16edfd,signoff,-8.3,-32.8,12.9,0,,,,dispatch word's clock gate 43.4 ps sooner; router's reading +9.0/+13.1; sign-off stopped after slack: -6.4 ps u_tile_4 to collect and -8.3 ps at two scan outputs in the function mode (top_route_3)
p18,anemone_lra,d16edfd,signoff,13.2,0.0,12.9,0,127,16615,,p17 to detailed route; routed repair with 20 ps of setup in hand and the scan outputs at one period (router +28.7/+13.1); whole sign-off to its verdict: SIGNOFF FAIL on drc alone (127 markers of M9.W.5 in 576 of 2880 windows: the 11.9 um M9 straps and 15 um bump landings); routing and levels passed; tile pins 312.8 ps (top_signoff_2; top_signoff_3)
t13,lra_tile,d16edfd,signoff,44.4,0.0,12.5,0,0,7363,52277,die 171.72 x 85.86 um sized on t12's routed area; utilization 52.2%; SIGNOFF PASS with its record row; clock 204.0 ps and 38.1 ps skew at SS; SLVT 8.9% (excerpt lra_tile_signoff; top_route_4)
p19,anemone_lra,d16edfd,route,-44.4,-5667.4,12.4,0,0,,,t13's views; die 855 um; trunk rule 0.16 um on M6 and M7 and upper clock nets on M6 and M7; tile pins 268.9 ps on the flow's parasitics; dispatch word into u_tile_7 -300 ps at global route (top_route_4)
p20,anemone_lra,d16edfd,route,-33.3,-3521.0,9.3,0,0,,,dispatch word's gate 97 ps sooner; six rounds of routed repair; dispatch into u_tile_7 and west tiles into collect still short (top_route_4)
p21,anemone_lra,d16edfd,route,33.9,0.0,7.1,0,0,,,dispatch word's gate 152 ps sooner; routed repair closed in two rounds; port registers 48.5 ps from their mean (top_route_4)
p22,anemone_lra,d16edfd,route,34.6,0.0,7.6,0,0,,,matrix input's gates 30 ps sooner; port registers 30.1 ps from their mean at SS (top_route_4)
p23,anemone_lra,d16edfd,route,33.4,0.0,6.3,0,0,,,matrix input's gates 40 ps sooner and its ungated port registers one level higher; every clock target met on the flow's parasitics (port registers 20.8 ps from their mean) (top_route_4)
p24,anemone_lra,d16edfd,signoff,45.1,0.0,9.1,0,0,,,p23 with M9 straps and bump landings in strips of 2 um (M9.W.5); sign-off of parasitics slack IR and electrical alone: all passed (setup +45.1 ps func SS; hold +9.1 ps FF; IR 0.96%); tile pins 284.4 ps and every clock target met on sign-off's parasitics; DRC and the rest of the whole sign-off not run at first; later the whole sign-off in make signoff from a fresh clone of c119391: SIGNOFF FAIL on clocks alone (slew 96.5 ps at TT on 16 port-register clock pins against 60); DRC and the 27 other checks passed (top_route_4; top_signoff_4)
p25,anemone_lra,d16edfd,signoff,23.5,0.0,11.7,0,0,16633,,p24 with a BUFx12f of its own for the 19 moved port registers (clock slew); make signoff from a fresh clone of 34486e3: SIGNOFF PASS (29 passed) with its record row; tile pins 284.7 ps; project's checks miss port registers 49.0 and 33.5 ps from their mean at SS and TT and SLVT 25.2%; flat timing and IR pass (top_signoff_4)
p26a,anemone_lra,d16edfd,route,41.6,0.0,6.3,,,,150458,first search of the port registers' buffer over cell and net; where no pair met the slew bound it took the least slew and so the highest net (85 ps early; port registers 64.3 ps from their mean in the flow's estimate); figures of the routed repair's own extraction; not committed and not signed off (top_signoff_5)
p26,anemone_lra,d16edfd,signoff,26.4,0.0,8.1,0,0,17097,150362,committed search (0b1a38d) and threshold recovery after the routed repair (096a24e; share already 22.1% so nothing swapped); make signoff from fresh clones of 0b1a38d and ff9a537 (same DEFs and figures): SIGNOFF PASS (29 passed) and every project check met: port registers 21.5/17.3/16.9 ps from their mean; SLVT 22.1%; 11701 more cells than p25 from the global-route repair (top_signoff_5)
p27,anemone_lra,d16edfd,signoff,39.7,0.0,12.5,0,0,13493,105940,p26 with the repair at global route free of the router's crosstalk buffering over the tiles (3cb2f68): 43167 buffers and 490 ps of setup gone; make signoff from a fresh clone of 23b08f3: SIGNOFF PASS (29 passed) and every project check met; SLVT 14.8%; port registers 24.2/16.4/16.1 ps; DRC seeds 2 and 3 clean (top_signoff_6)
r1.0,lra_tile and anemone_lra,d16edfd,release,39.7,0.0,12.5,0,0,13493,105940,release 1.0: make signoff with --release from a fresh clone of ee7f438 rebuilt t13 and p27 to the same DEFs; SIGNOFF PASS at both levels (28 and 30 passed) and every project check met; hand-off views built and every hand-off SDC equal to sign-off in OpenSTA; DRC seeds 4 to 6 of p27 clean (50.8% of the top's windows drawn); figures of the top (release_1_0)
p28a,anemone_lra,399de97,signoff,23.1,0.0,-15.2,,,,,first layout on the repaired RTL (sorted QR's residue pivot and the configuration after a core reset); sign-off of slack alone: hold missed by 15.2 ps at FF on 79 matrix inputs of u_tile_0 where the routed repair read +5.6 ps; the repair's extraction reads the trunk to the tile pins 50 ps faster than sign-off's (top_signoff_7)
p28b,anemone_lra,790561c,signoff,36.1,0.0,13.0,,,,,p28a with config_busy held until the resend after a core reset and 60 ps of hold uncertainty at the tile clock pins in the routed repair (85fc4d1); slack and electrical pass; clocks fail with the port registers 134.1 ps from their mean at SS: u_cfg_core's three climbed six nets and their own buffer put them 100 ps early (top_signoff_7)
p28c,anemone_lra,790561c,cts,,,,,,,,own buffers also try the nets passed on the climb (7878c41); the flow's estimate still left the port registers 68.8 ps from their mean since the search by the spread of all port registers tied; stopped after the tree and not signed off (top_signoff_7)
p28d,anemone_lra,790561c,signoff,28.1,0.0,11.4,,,,,each own buffer judged by its own registers (eed282d): 24.5 ps in the flow's estimate; sign-off's slack clocks and electrical pass; make check-clock-tree misses the plan's 30 ps with out_valid 30.4 ps after the mean at SS (top_signoff_7)
p28,anemone_lra,790561c,signoff,25.8,0.0,6.0,0,0,13318,102729,p28d with the port registers' own buffers chosen again on routed wires (948b171 and 14fa910): two of five moved and the port registers lie 18.9 22.2 and 25.2 ps from their mean at SS TT and FF; make signoff with --release from a fresh clone of 4b0d58f: SIGNOFF PASS (30 passed) and every project check met; flat timing +25.5 and +5.9 ps; IR 2.90% at the worst placement; SLVT 12.7%; DRC default draw and seed 2 clean (top_signoff_7)
r1.1,lra_tile and anemone_lra,790561c,release,25.8,0.0,6.0,0,0,13318,102729,release 1.1: make signoff with --release from a fresh clone of 4b0d58f rebuilt t13 to the same DEF and laid out p28; SIGNOFF PASS at both levels (28 and 30 passed) and every project check met; hand-off views built and every hand-off SDC equal to sign-off in OpenSTA; figures of the top (release_1_1)
p29,anemone_lra,3325f8a,signoff,26.0,0.0,13.4,0,0,13600,103751,new layout for the reset masks of the handshakes (95845e6) with the flow of release 1.1; the first crossings check found hresetn unlisted (fixed by 847bf9e); port registers 16.0 14.0 and 14.7 ps from their mean at SS TT and FF; make signoff with --release from a fresh clone of 1db925c: SIGNOFF PASS (30 passed) and every project check met; flat timing +27.8 and +10.6 ps; IR 2.90% at the worst placement; SLVT 22.4%; DRC default draw and seed 2 clean (top_signoff_8)
r1.2,lra_tile and anemone_lra,3325f8a,release,26.0,0.0,13.4,0,0,13600,103751,release 1.2: make signoff with --release from a fresh clone of 1db925c rebuilt t13 to the same DEF and laid out p29; SIGNOFF PASS at both levels (28 and 30 passed) and every project check met; hand-off views built and every hand-off SDC equal to sign-off in OpenSTA; figures of the top (release_1_2)
