run,date,commit,window_bytes,stage_reached,cells,wns_ps,tns_ns,hold_ps,overflow,drc,core_area_um2,ir_drop_pct,record
synth_256,2026-12-22,26832e1,256,synthesis,151584,,,,,,,,synth_first.rst
place_256,2026-12-22,26832e1,256,legal placement (no repair),151584,-2144,,,,,54961,10.9,place_first.rst
synth_192,2026-12-22,26832e1,192,synthesis,138378,,,,,,,,synth_first.rst
place_192,2026-12-22,e876a77,192,legal placement with repair_design,134552,-793.7,-620.1,40.3,,,49130,12.1,place_first.rst
place_192b,2026-12-22,ff2afc7,192,legal placement with repair_design,134289,-712.8,-671.8,40.3,,,49130,5.06,place_second.rst
place_192c,2026-12-23,145d566,192,legal placement with repair_design and setup repair,134207,-334.2,-53.5,31.2,,,49130,7.50,place_second.rst
groute_trial_b,2026-12-23,8d5be0a,192,global route on legal placement (no clock tree),140730,-317.5,-73.2,,34,,49130,,groute_trial.rst
place_192d,2026-12-23,160be74,192,legal placement with repair_design and setup repair,146376,2.7,0.0,33.5,,,52501,1.88,place_third.rst
back_first,2026-12-23,eb9c204 on 8d5be0a placement,192,scan stitch clock tree and two-corner repair; global route,172576,-312.4,-97.1,-55.7,0,,49130,,back_first.rst
back_192d,2026-12-23,5cc780c on 160be74 placement,192,scan stitch clock tree and two-corner repair,,-49.0,-0.05,9.6,,,52501,,back_second.rst
groute_192d,2026-12-23,84ccc38 on 160be74,192,global route of the repaired database (before its repair),,-215.8,,-129.2,0,,52501,,groute_first.rst
back_192e,2026-12-23,c7a4fd7,192,synthesis to scan stitch clock tree and two-corner repair,,-33.1,-0.13,9.2,,,52501,,back_third.rst
clock_192d,2026-12-23,31cbba8 on 160be74,192,global route with clock tree nets first (before repair),,-210.5,-7.75,-0.9,0,,52501,,clock_groute.rst
groute_192e,2026-12-23,31cbba8 on c7a4fd7,192,global route with clock tree nets first and repair at both corners,,-108.6,-2.88,13.2,0,,52501,,clock_groute.rst
route_192d,2026-12-23,b444665 on 160be74,192,detailed route with 20 passes (stopped after pass 14),,,,,,8448,52501,,route_first.rst
route_192f,2026-12-23,b444665 on 160be74,192,detailed route with 3 passes then finish GDS hand-off and full sign-off,,-271.6,-17.33,-141.5,,89367,52501,,route_first.rst
back_192g,2026-12-23,224c960 on c7a4fd7,192,synthesis to scan stitch clock tree and two-corner repair with the gather band spread,,-5.6,-0.01,7.3,,,52501,,route_second.rst
groute_192g,2026-12-23,2f81b2c on c7a4fd7,192,global route with clock tree nets first and repair at both corners,,-19.7,-0.08,6.5,0,,52501,,route_second.rst
route_192g,2026-12-23,2f81b2c on c7a4fd7,192,detailed route (11 passes),,,,,0,0,52501,,route_second.rst
phys_192g,2026-12-23,9249bf1 on c7a4fd7,192,finish GDS and sign-off drc and lvs (pass),,-97.9,-9.67,-9.1,0,0,52501,,route_second.rst
synth_192h,2026-12-24,45d1f00 on c7a4fd7,192,synthesis with every opt at -keepdc (all registers kept),151788,,,,,,52501,,route_third.rst
back_192h,2026-12-24,45d1f00 on c7a4fd7,192,legal placement scan stitch clock tree and two-corner repair,,-184.8,-1.64,9.3,,,52501,,route_third.rst
place_td,2026-12-24,45d1f00 on c7a4fd7,192,timing-driven global placement trial (stopped with signal 8),,,,,,,52501,,route_third.rst
groute_192h,2026-12-24,45d1f00 on c7a4fd7,192,global route with clock tree nets first and repair at both corners,,-127.3,-1.19,10.6,0,,52501,,route_third.rst
route_192h,2026-12-24,45d1f00 on c7a4fd7,192,detailed route (10 passes),,,,,0,0,52501,,route_third.rst
eco_192h,2026-12-24,45d1f00 on c7a4fd7,192,extraction and threshold-voltage ECO then finish and GDS,,-194.4,-3.01,-10.0,0,0,52501,,route_third.rst
signoff_h,2026-12-24,ba5bd77 on c7a4fd7,192,full sign-off in every mode at every corner (24 pass; slack electrical clocks miss),151522,-194.4,-3.05,-10.0,0,0,52501,,route_third.rst
rtl_legal,2026-12-24,45d1f00 on c7a4fd7,192,sign-off rtl check on the legal placement (pass),,,,,,,52501,,route_third.rst
routing_h,2026-12-24,45d1f00 on c7a4fd7,192,sign-off routing check on the routed database (pass),,,,,0,0,52501,,route_third.rst
place_region,2026-12-24,45d1f00 on c7a4fd7,192,global placement with lane fence regions (stopped: region overflow unchanged),,,,,,,52501,,lane_placement.rst
place_td3,2026-12-24,45d1f00 on c7a4fd7,192,timing-driven global placement (stopped after 14 min in the buffer pass),,,,,,,52501,,lane_placement.rst
place_td4,2026-12-24,45d1f00 on c7a4fd7,192,timing-driven global placement without kept resizing (stopped in the buffer pass),,,,,,,52501,,lane_placement.rst
place_fence,2026-12-24,45d1f00 on c7a4fd7,192,lanes legalized into exclusive regions (stopped after 17 min),,,,,,,52501,,lane_placement.rst
place_f,2026-12-24,45d1f00 on c7a4fd7,192,legal placement from lane seeds (kit wire RC),,-6.8,-0.007,35.4,,,52501,,lane_placement.rst
rc_192h,2026-12-24,45d1f00 on c7a4fd7,192,estimate against extraction on route_192h (global route with measured RC),,-191.7,,11.5,0,,52501,,rc_estimate.rst
place_i,2026-12-24,2857c91 on c7a4fd7,192,legal placement from lane seeds (measured wire RC),,-112.1,-16.94,31.0,,,52501,,lane_placement.rst
clock_tree_h,2026-12-24,52b6f38 on c7a4fd7,192,clock report after the tree of back_192h (clk registers: skew 99.5 ps SS / 51.9 ps FF; insertion 480.8 to 580.3 ps SS; budget 83 ps and 450 ps missed),,,,,,,52501,,route_third.rst
clock_route_h,2026-12-24,52b6f38 on c7a4fd7,192,clock report on the extracted route of eco_192h (clk registers: skew 110.7 ps SS / 82.1 ps FF; insertion up to 610.0 ps SS; ring_clk skew 93.5 ps SS),,,,,,,52501,,route_third.rst
back_192i,2026-12-24,2857c91 on c7a4fd7,192,placement to the tree's repair (reset path misses),,-141.0,-25.61,13.6,,,52501,,back_fourth.rst
groute_192i,2026-12-24,a7eb207 on c7a4fd7,192,global route (repair with 35 ps hold margin stopped after 80 min),,-148.0,,-25.2,0,,52501,,back_fourth.rst
back_192j,2026-12-24,d52cfdb on c7a4fd7,192,placement to the tree's repair (reset synchronizer at the centre),,-36.3,-0.20,9.1,,,52501,,back_fourth.rst
groute_192j,2026-12-24,0d2c1b5 on c7a4fd7,192,global route and its repair (15 ps hold margin),,-34.1,-1.16,13.0,0,,52501,,back_fourth.rst
clock_tree_j,2026-12-24,cfc7776 on c7a4fd7,192,clock report after the tree of back_192j (clk registers: skew 79.1 ps SS / 60.5 ps FF; insertion 535.4 to 614.4 ps SS; macros up to 110.3 ps early SS; ring_clk skew 26.0 ps SS; budget met for clk skew at SS only),,,,,,,52501,,back_fourth.rst
route_192j,2026-12-24,6ae7f1f on c7a4fd7,192,detailed route (9 passes 118037 to 0; 4042 s at 12 threads),,,,,0,0,52501,,back_fourth.rst
eco_192j,2026-12-24,6ae7f1f on c7a4fd7,192,extraction and threshold-voltage ECO then finish and GDS,,-13.6,-0.014,0.3,0,0,52501,,back_fourth.rst
signoff_j,2026-12-24,32a61fb on c7a4fd7,192,full sign-off of eco_192j (6262 s at 8 cores; open slack clocks electrical; crossings and record failed),151520,-16.1,-0.029,0.47,,0,52502,,signoff_fourth.rst
eco_192k,2026-12-24,697bbe9 on c7a4fd7,192,per-corner ECO in two rounds (154 and 27 flavor swaps) then finish and GDS; flow reports,,3.5,0,0.3,,0,52502,,signoff_fourth.rst
signoff_k,2026-12-24,697bbe9 on c7a4fd7,192,full sign-off of eco_192k with --record (8294 s at 12 cores; open slack electrical; clocks failed on its stale pending row),151520,-16.0,-0.016,0.47,,0,52502,1.69,signoff_fourth.rst
eco_192l,2026-12-24,697bbe9 with the parasitics read before the SDC,192,third ECO round trial (6 swaps) and sign-off slack check alone (run slack_l: setup +4.7 ps),,4.7,0,0.47,,,52502,,signoff_fourth.rst
eco_192m,2026-12-24,5a66a50 on c7a4fd7,192,two-round ECO on route_192j with the parasitics read first (158 and 27 flavor swaps) then finish and GDS; sign-off slack check alone (run slack_m: every item passes),,4.7,0,0.47,,,52502,,signoff_fifth.rst
groute_192n,2026-12-24,d887043 on c7a4fd7,192,global-route repair from groute_clock of back_192j with scan_out port buffers and 135 scan-enable nets split,,-34.2,-0.70,13.0,0,,52502,,signoff_fifth.rst
route_192n,2026-12-24,d887043 on c7a4fd7,192,detailed route (9 passes 118890 to 0; 4958 s at 12 threads),,,,,,0,52502,,signoff_fifth.rst
eco_192n,2026-12-24,d887043 on c7a4fd7,192,two-round ECO (90 and 14 flavor swaps; no slew pin over 320 ps) then finish and GDS,,4.3,0,3.7,,0,52502,,signoff_fifth.rst
signoff_n,2026-12-24,1121df5 on c7a4fd7,192,sign-off of eco_192n on the physical checks (18 of the checks; 2885 s at 9 cores; slack and electrical pass every item; clocks sdc constrained exceptions routing not finished),151522,5.3,0,3.8,,0,52502,1.69,signoff_fifth.rst
signoff_o,2026-12-25,219e9b2 (flow of d887043) on c7a4fd7,192,full sign-off of eco_192n with --record (7565 s at 12 cores; SIGNOFF PASS; port-register skew 32.9 ps SS),151522,5.3,0,3.8,,0,52502,1.69,signoff_sixth.rst
legal_m0,2026-12-25,219e9b2 on c7a4fd7,192,legal placement trial with repair_design margins at 0 (8517 buffers; utilization 51.0 percent; not taken),,0.08,0,36.2,,,52502,,signoff_sixth.rst
release_a,2026-12-25,219e9b2 on c7a4fd7,192,flow from a clean checkout to the hand-off views (stages equal to build/flow up to global routing but for the names of 10 macro clock buffers; detailed route 9 passes 118767 to 0 in 4484 s at 12 threads; two-round ECO 89 and 12 swaps),,3.9,0,4.3,0,0,52502,,signoff_sixth.rst
slack_r,2026-12-25,219e9b2 on c7a4fd7,192,sign-off slack and electrical checks alone on the final database of release_a (2068 s at 8 cores; every item passes),151522,4.2,0,4.3,,,52502,,signoff_sixth.rst
cts_b0,2026-12-25,050ec2d on c7a4fd7,192,clock tree trial with the unchanged script at 4 threads (clk insertion 614.4 ps SS; skew 79.1 ps SS 61.0 ps FF),,,,,,,52502,,clock_budget.rst
cts_b1,2026-12-25,050ec2d on c7a4fd7,192,clock tree trial: trunk from the clk pin and SLVT tree buffers (insertion 822.9 ps SS; skew 134.0 ps SS),,,,,,,52502,,clock_budget.rst
cts_b2,2026-12-25,050ec2d on c7a4fd7,192,clock tree trial: tool delay buffers removed and register tree padded by the branch balance (insertion 726.2 ps SS; skew 187.0 ps SS),,,,,,,52502,,clock_budget.rst
cts_b3,2026-12-25,050ec2d on c7a4fd7,192,clock tree trial: clock gates centred on their registers (insertion 560.0 ps SS; skew 109.7 ps SS 115.6 ps FF),,,,,,,52502,,clock_budget.rst
cts_b4,2026-12-25,050ec2d on c7a4fd7,192,clock tree trial: long clock wires buffered and padding to the latest leaf; then repair (insertion 583.1 ps SS 373.2 ps FF; skew 140.7 ps SS 82.6 ps FF; 7046 hold buffers; not taken),,-28.8,-0.10,11.5,,,52502,,clock_budget.rst
signoff_p,2026-12-25,050ec2d (flow of d887043) on c7a4fd7,192,make signoff from a clean checkout on the layout of release_a (11571 s; SIGNOFF PASS in 6669 s; four_state gate_bench tap_mbist scan_shift_qdelay slvt check_scan pass; scan_shift 4 of 12 chains and check_floorplan 51.3 percent and clock reports miss),151522,4.15,0,4.33,,0,52502,1.69,release_one.rst
release_p,2026-12-25,050ec2d (flow of d887043) on c7a4fd7,192,signoff run --release on the layout of release_a (7907 s; SIGNOFF PASS with the release bars; figures equal to signoff_p),151522,4.15,0,4.33,,0,52502,1.69,release_one.rst
legal_v,2026-12-25,050ec2d with a trial legalize script on c7a4fd7,192,legal placement trial: BUFx10 to BUFx24 kept out of the repair and BUFx2 port buffers (utilization 50.5 percent; setup -69.7 ps with ideal clocks; not taken),,-69.7,-0.52,12.6,,,52502,,gate_cloning.rst
legal_x,2026-12-25,050ec2d with a trial legalize script on c7a4fd7,192,legal placement trial: BUFx12f BUFx16f BUFx24 kept out of the repair and BUFx2 port buffers (utilization 50.5 percent; setup -69.6 ps with ideal clocks; not taken),,-69.6,-0.35,12.6,,,52502,,gate_cloning.rst
legal_w,2026-12-25,050ec2d with a trial legalize script on c7a4fd7,192,legal placement trial: BUFx16f BUFx24 kept out of the repair and BUFx2 port buffers (utilization 50.7 percent; setup -33.2 ps with ideal clocks; taken),,-33.2,-0.04,12.6,,,52502,,gate_cloning.rst
clone_y,2026-12-25,9d66f7a on c7a4fd7,192,clock gate cloning rule on the back_192j placement (60 um and 24 registers: 75 gates split into 316 copies; 80 um and 32 registers: 57 gates and 212 copies; taken),,,,,,,52502,,gate_cloning.rst
back_192q,2026-12-25,9d66f7a on c7a4fd7,192,legal placement to the tree's repair with clock gates cloned by region (utilization 50.8 percent; clk insertion 460.2 to 525.2 ps SS and 286.8 to 331.8 ps FF; skew 65.0 ps SS 45.0 ps FF; 18 hold buffers),,-28.8,-0.24,5.3,,,52502,,gate_cloning.rst
cts_z,2026-12-25,9d66f7a with the trunk of cts_b2 on c7a4fd7,192,clock tree trial on the cloned gates with a root trunk and every gate centred at 4 threads (branch target 513.9 ps SS 311.0 ps FF; not taken),,,,,,,52502,,gate_cloning.rst
groute_192q,2026-12-25,9d66f7a on c7a4fd7,192,global route and its repair on the cloned gates (331 hold buffers; slew margin 20 percent),,6.0,0,12.5,0,,52502,,gate_cloning.rst
route_192q,2026-12-25,9d66f7a on c7a4fd7,192,detailed route (9 passes 117847 to 0; 4323 s at 12 threads),,,,,,0,52502,,gate_cloning.rst
eco_192q,2026-12-25,9d66f7a on c7a4fd7,192,two-round ECO (27 and 0 flavor swaps; one pin 328.1 ps over the 320 ps slew limit with an SLVT driver; port registers 32.8 ps; routed clk insertion 513.8 ps SS 307.6 ps FF and skew 87.6 ps SS 46.9 ps FF) then finish and GDS; not taken to sign-off,,3.0,0,4.8,,0,52502,,gate_cloning.rst
groute_192r,2026-12-25,42a6454 on c7a4fd7,192,global-route repair again from groute_192q with a 30 percent slew margin (1407 buffers in 708 nets; 363 hold buffers),,6.5,0,12.5,0,,52502,,gate_cloning.rst
route_192r,2026-12-25,42a6454 on c7a4fd7,192,detailed route (9 passes 125162 to 0; 4464 s at 12 threads),,,,,,0,52502,,gate_cloning.rst
eco_192r,2026-12-25,42a6454 on c7a4fd7,192,two-round ECO (38 and 0 flavor swaps; no slew pin over 320 ps; port registers 32.8 ps; routed clk insertion 427.1 to 513.8 ps SS 262.5 to 306.8 ps FF; skew 86.7 ps SS 44.2 ps FF) then finish GDS and hand-off views; sign-off not run,,5.7,0,3.3,,0,52502,,gate_cloning.rst
slack_s,2026-12-25,4b83044 (flow of 42a6454) on c7a4fd7,192,sign-off slack and electrical checks alone on the final database of eco_192r (1662 s at every core; every item passes; worst data-pin slew 288 ps); zero-delay scan shift 12 of 12 chains,,6.95,0,3.35,,,52502,,gate_cloning.rst
ir_t0,2026-12-25,2746a37 on c7a4fd7,192,flow IR estimate on the legal placement of back_192q with the committed activity map (30925 pins annotated; no clock gate or macro pin; 125 mW timer total; 89.5 mW in the solve),,,,,,,52502,1.93,ir_activity.rst
ir_t1,2026-12-25,2746a37 with flow/activity.py changed,192,flow IR estimate with clock gate and macro pins in the workload and the copies unannotated (33385 pins; 126 mW; 90.1 mW in the solve),,,,,,,52502,1.93,ir_activity.rst
ir_t2,2026-12-25,2746a37 with flow/activity.py and flow/ir.tcl changed,192,make ir with the copies read from their gates' workload signals (34233 pins; 848 copy pins; 134 mW; 97.7 mW in the solve; 16 of 212 copy outputs read another rate than their gate's),,,,,,,52502,1.95,ir_activity.rst
signoff_t,2026-12-25,2746a37 (flow of 42a6454) on c7a4fd7,192,make signoff in a clean clone with the built folder of eco_192r (10791 s; sign-off 6159 s at every core: SIGNOFF PASS 28 checks; port registers 32.8 ps SS; clock-pin slew 57.1 ps TT; 169.8 mW; IR 1.55/1.68 %; own checks pass but clock_report_tree and clock_report_route (clk insertion 513.8 ps SS routed; skew 86.7 ps SS routed),,6.95,0,3.35,,0,52502,1.68,signoff_cloned.rst
cts_rep,2026-12-25,2746a37 (flow of 42a6454) on c7a4fd7,192,tree stage repeated at 8 threads from the stitched database in a folder of its own (980 s): every instance name master location and connection equal to those of the tree of eco_192r,,,,,,,52502,,signoff_cloned.rst
signoff_u,2026-12-25,f4ea998 (flow of 42a6454) on c7a4fd7,192,signoff run --record on the final database of eco_192r in the same clone (5958 s at every core): SIGNOFF PASS with the figures of signoff_t; runs/signoff.csv written,,6.95,0,3.35,,0,52502,1.68,signoff_cloned.rst
empty_a,2026-12-26,5d28b62 (flow of 42a6454) on c7a4fd7,192,make handoff from an empty folder in a clean clone at the pinned thread counts (detailed route 125162 to 0 in 9 passes 7994 s; 38 and 0 flavor swaps; port registers 32.8 ps; SLVT 20.9 %): every database to the global-route repair byte-identical to empty_b; every stage figure equal to the record of eco_192r; final netlist md5 equal to that of eco_192r,151788,5.7,0,3.3,0,0,52502,,empty_build.rst
empty_b,2026-12-26,5d28b62 (flow of 42a6454) on c7a4fd7,192,make groute from an empty folder in a clean clone beside empty_a (pinned threads): every database byte-identical to empty_a from synthesis to the global-route repair; figures equal to those of groute_192r,151788,6.51,0,12.51,0,,52502,,empty_build.rst
function_s,2026-12-27,0d7a08d,192,signoff run --only lock design bench coverage mutants on the repaired RTL (lock 2 of 2; bench 17 of 17; coverage 99.7 / 97.9 %; mutants 27 of 30 and 19 of 20; 880 s for the mutants),,,,,,,,,repair_layout.rst
synth_192s,2026-12-27,35cc3ed,192,synthesis of the repaired RTL (523 s; netlist md5 4cce80440b3f13534c1cbf6e6334bee6),152149,,,,,,,,repair_layout.rst
four_state_s,2026-12-27,0d7a08d,192,make four_state on the synthesis netlist of synth_192s (no unknown control output after reset),,,,,,,,,repair_layout.rst
tap_192s,2026-12-27,0d7a08d,192,make tap_mbist on the synthesis netlist of synth_192s (21 runs pass with mbist_restart and mbist_reset; the expected miss fails),,,,,,,,,repair_layout.rst
back_192s,2026-12-27,35cc3ed,192,floorplan to the repair after the tree (utilization 50.8 percent; SLVT 22.2 percent; branch target 493.0 / 299.4 ps; 9 hold buffers; clk insertion 547.8 / 332.3 ps SS / FF; skew 79.4 / 43.4 ps; clock-pin slew 36.8 ps TT),,-38.4,-0.23,14.4,,,52502,,repair_layout.rst
cross_s,2026-12-27,0d7a08d,192,signoff run --only crossings on the legal placement of back_192s (15 of 15 items in every mode),,,,,,,52502,,repair_layout.rst
early_s,2026-12-27,0d7a08d,192,make early on the legal placement of back_192s (sdc 40 of 40; constrained 33 of 33; exceptions 3 of 3; placement 2 of 2),,,,,,,52502,,repair_layout.rst
groute_192s,2026-12-27,4093ab9,192,global route (no overflow) clock nets routed again and the global-route repair with the scan_en hold step (1485 buffers in 759 nets; 294 hold buffers and 1 on scan_en; 12 port buffers; 77 scan-enable nets split),,6.55,0,15.0,0,,52502,,repair_layout.rst
route_192s,2026-12-27,4093ab9,192,detailed route from groute_192s at 12 threads (three passes 124831 33938 29985 in 2 h 15 min; stopped unfinished with the session),,,,,,,52502,,repair_layout.rst
route_192t,2026-12-27,4093ab9,192,detailed route from groute_192s at 12 threads (nine passes 124831 to 0 in 8193 s; no signal net without wires; extraction 176862 nets),,,,,,0,52502,,repair_layout.rst
eco_192t,2026-12-27,5864306,192,ECO in three rounds on route_192t (23 flavor swaps; port registers 45.1 to 38.4 ps at SS) then final database GDS and hand-off views (chain check 29487 of 29487),178121,4.8,0,3.4,,,52502,,repair_layout.rst
slack_t,2026-12-27,5864306,192,signoff run --only slack electrical on the final database of eco_192t (func shift capture bist at SS TT FF),,6.06,0,3.48,,,52502,,repair_layout.rst
back_192u,2026-12-27,44bfac2 without the padding after a driver that feeds tree cells,192,"tree with the late flavor step (271 and 18 cells one step faster) and macro taps for both corners, then the repair, in a folder of its own (tree 2119 s, repair 749 s; clk insertion 529.2 / 327.8 ps SS / FF; skew 63.5 / 38.9 ps; macros 57.6 to 79.0 / 29.1 to 46.5 ps early)",,-38.3,-0.18,11.0,,,52502,,tree_repair.rst
groute_192u,2026-12-27,44bfac2 without the padding after a driver that feeds tree cells,192,"global route, clock nets routed again and the global-route repair on back_192u (1824 + 364 + 1318 s); not routed further",,24.4,0,15.0,0,,52502,,tree_repair.rst
back_192v,2026-12-27,44bfac2,192,"tree with the padding after 2 drivers that feed tree cells, the late flavor step (266 and 22 cells) and macro taps for both corners, then the repair (tree 2644 s, repair 828 s; clk insertion 525.1 / 325.7 ps SS / FF; skew 59.3 / 36.8 ps; macros 57.5 to 78.9 / 29.0 to 46.5 ps early); the tree of the present layout",,-38.3,-0.13,11.0,,,52502,,tree_repair.rst
eco_clock_t,2026-12-27,earlier form of the clock step of 44bfac2 (slow corner alone; windows 38 ps),192,"one ECO clock round on route_192t in a scratch folder (117 swaps kept; routed clk skew 81.0 / 47.6 ps; insertion 524.0 / 317.6 ps; macros 42.0 to 95.7 / 30.2 to 50.2 ps early)",,-12.3,-0.02,5.5,,,52502,,tree_repair.rst
eco_clock_u,2026-12-27,44bfac2,192,"make eco (clock rounds and timing rounds) on route_192t in a folder of its own at 2 threads (swaps 161 11 35 1 0; routed clk skew 74.6 / 45.3 ps SS / FF; insertion 516.5 / 315.3 ps; macros 41.2 to 94.9 / 29.9 to 50.0 ps early; port registers 26.7 ps on the ECO timing)",,4.8,0,6.9,,,52502,,tree_repair.rst
groute_192v,2026-12-27,44bfac2,192,"global route (no overflow), clock nets routed again and the global-route repair on back_192v (1524 buffers in 778 nets; 232 hold buffers and 1 on scan_en; 12 port buffers; 70 scan-enable nets split)",,8.41,0,15.0,0,,52502,,tree_repair.rst
route_192v,2026-12-27,44bfac2,192,"detailed route from groute_192v at 12 threads (stopped with a session after three passes and taken up again from the kept global route: ten passes 125572 to 0 in 8608 s; no signal net without wires; extraction 176650 nets)",,,,,,0,52502,,tree_repair.rst
eco_192v,2026-12-28,44bfac2,192,"make handoff on route_192v: ECO rounds (swaps 28 37 3 1 0; routed clk skew 68.6 / 38.2 ps SS / FF; insertion 507.8 / 308.3 ps; macros 54.4 to 82.6 / 27.2 to 47.9 ps early; port registers 27.7 ps on the ECO timing; 5 pins over the 320 ps slew limit at SS) then final database GDS and hand-off views (12 chains checked)",177909,7.9,0,5.2,,,52502,,tree_repair.rst
eco_clock_k,2026-12-28,eco_clock_keep of 975f12f,192,"one ECO clock round with a keep of 6 ps on eco_1.odb of eco_192v in a folder of its own at 4 threads (4 swaps; routed clk skew 68.6 / 35.5 ps SS / FF; insertion 507.8 / 305.6 ps; macros 54.4 to 82.5 / 27.2 to 47.9 ps early)",,2.5,0,5.2,,,52502,,tree_repair.rst
groute_192w,2026-12-28,975f12f,192,"global-route repair again from groute_clock.odb of groute_192v with the second slew repair (1524 buffers in 778 nets, then 6 buffers in 5 nets; no pin over a limit); the global route of the present flow",,8.41,0,15.0,0,,52502,,tree_repair.rst
slack_v,2026-12-28,44bfac2,192,"signoff run --only slack clocks electrical on the final database of eco_192v (slack 96 of 96; electrical 13 of 25, slew 5 pins over at SS 2 at TT 1 at FF in every mode; clocks check stopped unfinished with the session)",177909,8.9,0,5.3,,,52502,,tree_repair.rst
function_w,2026-12-28,2b6e023,192,signoff run --only lock design bench coverage mutants on the RTL with the bench whose ring reset run reads the counter registers after each ring reset (17 of 17 bench items; coverage 99.7 / 97.9 %; mutants 27 of 30 and 19 of 20 control; the same figures as function_s),,,,,,,,,tree_repair.rst
route_192w,2026-12-29,53055c8,192,"make -j6 handoff from an empty build folder: tree and repair with the figures of back_192v again (1216 s and 484 s), global route with the figures of groute_192w again (no overflow; setup +8.41 ps hold +15.00 ps on the estimate), then detailed route at 12 threads (ten passes 125278 to 0 in 4636 s; no signal net without wires; extraction 136 s)",,,,,,0,52502,,tree_repair.rst
eco_192w,2026-12-29,53055c8,192,ECO rounds on route_192w (swaps 30 28 4 2 1; slew_pins_over 0 in every round; routed clk skew 69.2 / 35.8 ps SS / FF; insertion 507.0 / 305.2 ps; macros 54.5 to 81.3 / 27.3 to 49.8 ps early; port registers 26.7 ps on the ECO timing) then final database GDS and hand-off views (12 chains checked); make clock_report_route passes with the three misses listed; the layout of the present flow,177905,6.1,0,5.0,,,52502,,tree_repair.rst
signoff_w,2026-12-29,7868e3c,192,make signoff on eco_192w (checkout of 7868e3c with the kept build folder; 8822 s): every sign-off check passes but record (timed endpoints 274966 against 244950; exceptions 15 against 17; excepted endpoints 5350 against 5358; moved by the repaired constraints); every project check passes (four-state; netlist bench 8 runs; TAP and MBIST 21 runs; scan shift zero-delay and 100 ps; floorplan; SLVT; scan; clock reports with three misses listed); port registers 26.8 ps SS 13.3 ps FF,177905,7.27,0,5.00,,0,52502,1.70,signoff_repaired.rst
signoff_y,2026-12-29,0c0648b,192,make -j6 handoff from an empty build folder on a new machine (15:03 to 18:54; tree cts 1543 s repair 534 s groute_repair 988 s no overflow; droute ten passes 125278 to 0 in 4787 s at 12 threads; ECO swaps 30 28 4 2 1 setup +6.1 hold +5.0 ps; final netlist byte for byte that of eco_192w) then make signoff --record from 18:54 stopped unfinished at about 20:50: 24 sign-off checks passed (slack 96 of 96; electrical 25 of 25; ir; clocks 44 of 44; sdc; drc; lvs; crossings) with routing and record still running; project checks passed (four-state; netlist bench; TAP and MBIST; scan shift zero-delay and 100 ps; floorplan; tree clock report with three misses listed),177905,6.1,0,5.0,,,52502,,signoff_repaired.rst
