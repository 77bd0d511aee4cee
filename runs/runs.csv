run,date,commit,level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,area um2,note
S1,2026-12-22,working tree before 70ce9d9,kura_lane,synthesis,,,,,,9018.6 / 9897.4 / 11201.4,NUM_FMA 1 / 2 / 3: 47988 / 54906 / 66222 cells; one unit chosen
P1,2026-12-22,working tree before 529d1f0,kura_lane,placement,-69.1,-1168.0,not timed,not routed,not routed,19182,NUM_FMA 2; 40 endpoints failing in lane_fp_mul and lane_weights
P2,2026-12-22,working tree after 7661e1b,kura_lane,placement,-44.9,-788.9,not timed,not routed,not routed,16940,NUM_FMA 1; 51 endpoints failing in lane_fp_mul and lane_weights
S2,2026-12-22,9cc2f82,kura_lane,synthesis,,,,,,5414.0 / 6408.9 / 7630.6,NUM_FMA 1 / 2 / 3: 41023 / 49290 / 59588 cells after the weight unit's rework
P3,2026-12-22,b98a493,kura_lane,placement,65.3,0.0,not timed,not routed,not routed,16994,45516 cells; utilization 57.0%; SLVT 11.2%; early sign-off PARTIAL with no failure
P4,2026-12-22,b98a493,kura_tes,placement,85.3,0.0,not timed,not routed,not routed,98561,28777 cells besides the lanes; utilization 80.1%; SLVT 14.3%; early sign-off PARTIAL with no failure
F1,2026-12-22,714c1f9,both,function checks,,,,,,,bench 12 of 12; mutants 27/30 and 18/20 (top) 29/30 and 18/20 (lane); lines 99.1% branches 98.1% (top)
P2b,2026-12-22,working tree after 7661e1b,kura_lane,placement,41.6,0.0,not timed,not routed,not routed,16940,placement of 22:16 used by run R1
R1,2026-12-22,22de2e9 stages on the P2b placement,kura_lane,GDS,-1.6,-1.6,-0.6 (SS) / +0.6 (FF),0,2,16940,extracted after fill; 2501 hold buffers; skew 78 ps (SS); insertion 381 ps; 90.6% of clock wire on M5-M6; 97 slew misses
R2,2026-12-22,22de2e9 stages on a placement of 21:33,kura_tes,global route (failed),-127.7,-863,-12.4 (SS) / -0.3 (FF),7028,not routed,98561,GRT-0116 at the west edge; setup misses are reset-pin max-delay paths; 5710 hold buffers
SO1,2026-12-22,22de2e9 stages on the P2b placement,kura_lane,sign-off (timing and layout),-13.3,-14.7,-0.6,0,2,16940,FAIL: slack; clocks (7 clock pins at 72 ps); electrical (97 slew pins); routing (2 markers); IR 0.48%; power 26.6 mW
P5,2026-12-22,fe7962b,kura_lane,placement,46.1,0.0,not timed,not routed,not routed,16994,CI run on a clean clone; 14 scan chains; register-to-register paths are the worst
P6,2026-12-22,fe7962b,kura_tes,placement,132.6,0.0,not timed,not routed,not routed,98561,CI run on a clean clone; 28871 cells besides the lanes; utilization 80.1%; SLVT 14.3%
R3,2026-12-23,3f3e1b4 stage scripts on a placement of b529e52,kura_lane,GDS,37.4,0.0,12.4 (SS) / 4.5 (FF),0,0,16994,three ECO rounds (678 hold and 354 slew buffers in all); skew 70.2 ps after the tree; 0 detailed-route markers; clock wire 87.5% on M5-M6
SO2,2026-12-23,3f3e1b4,kura_lane,sign-off (whole run),9.2,0.0,8.7,0,0,16994,SIGNOFF PASS: 27 checks passed; IR 0.52%; power 26.96 mW; skew 64.7 ps; clock slew 46.9 ps
R4,2026-12-23,07ade67 stage scripts on a placement of 02:40,kura_tes,GDS,-144.5,-563.5,19.5 (SS) / 5.4 (FF),0,0,98561,top synthesized from stale 12-chain lane views; route alone -7.7 ps / -8.9 ps hold; three full-reroute ECO rounds made the input paths -143.6 ps
T1,2026-12-23,d9f3574 floorplan on the R4 netlist,kura_tes,global route,19.4,0.0,17.3 (SS) / 10.0 (FF),0,not routed,98561,input pins below and above the FIFO block; 19 slew misses after global-route repair; stopped for run R5
R5,2026-12-23,d9f3574 stages with the tree script of f63a7c4,kura_tes,GDS,14.6,0.0,12.6 (SS) / 4.9 (FF),0,0,98561,top synthesized on the routed lane's views; T1's pin plan; no ECO round; 6969 hold buffers; lane clock pins 163.9 to 165.7 ps
SO3,2026-12-23,f63a7c4 with the SDC and crossing list of the next commit,kura_tes,sign-off (whole run),24.5,0.0,6.4,0,0,98561,SIGNOFF FAIL: ir 3.0%; clocks (sclk port skew 48.7 ps); electrical (10 slew pins); 25 checks passed incl. DRC and LVS; power 157.8 mW
SO4,2026-12-23,1a1ae89,kura_tes,sign-off (whole run),24.5,0.0,6.4,0,0,98561,"SIGNOFF OPEN on R5's GDS: 26 checks passed incl. record; ir, clocks, electrical and the workload goal open on their pending rows"
R6,2026-12-23,working tree before 0b6e84e (gate buffers not fixed in place),kura_tes,GDS,-14.4,-41.7,-5.9 (SS) / -6.6 (FF),0,0,98561,new grid (M7 5.4 um; M8 and M9 10.8 um; M5 over each SRAM); gate buffers drifted 53 um from their gates; 16 slew misses at global route
SO5,2026-12-23,working tree before 0b6e84e,kura_tes,sign-off (--only ir drc clocks electrical slack routing grid),-23.3,,-5.9,0,0,98561,ir 0.56% / 0.64% (3.0% in SO3); drc and routing pass on the new grid; clocks pass; electrical 17 pins (gate buffer input 199.5 ps); slack fails on in_data and a lane credit output
R7,2026-12-23,0b6e84e,kura_tes,GDS,0.2,0.0,-1.1 (SS) / 2.5 (FF),0,0,98561,gates fixed with their buffers 1.2 to 1.4 um away; lane lead aimed 26 ps short; 40 min to GDS on four threads
SO6,2026-12-23,0b6e84e,kura_tes,sign-off (whole run stopped in drc and mutants),-4.4,-11.1,pass,0,0,98561,ir clocks electrical pass; setup misses on three input paths with six hold buffers each
R7V1,2026-12-23,37edbb7,kura_tes,GDS (threshold-voltage ECO),11.3,0.0,-1.1 (SS) / 2.5 (FF),0,not run,98561,four hold buffers RVT to LVT; its database was saved after extraction and lost the router's patches
SO7,2026-12-23,37edbb7,kura_tes,sign-off (whole run stopped),pass,0.0,pass,0,not run,98561,routing fails (15335 M2 minimum-area markers) and lvs (five M2 shapes missing); slack electrical clocks ir mutants pass
R7V2,2026-12-23,13c114c,kura_tes,GDS (threshold-voltage ECO),11.3,0.0,-1.1 (SS) / 2.5 (FF),0,0,98561,the same four swaps applied by the finishing stage to R7's routed database
SO8,2026-12-23,13c114c stages; configuration of 55586dd,kura_tes,sign-off (whole run),6.7,0.0,4.4,0,0,98561,SIGNOFF OPEN: 28 checks passed incl. drc (258 rules) lvs ir (0.63%) clocks electrical levels; only the locked workload goal open; power 157.8 mW; recorded
R8,2026-12-23,8e0d4d6 to the route; 55586dd from the ECO rounds on,kura_lane,GDS (clean checkout),24.5,0.0,14.5 (SS) / 3.9 (FF),0,0,,rebuilt by make signoff-lane in a clean clone with four threads; first ECO rounds (8e0d4d6) ended at -2.6 ps with 21 clock slew pins; rerun with the clock-buffer upsizing: 12 slew pins left; no threshold-voltage swap needed; 56096 cells
SO9,2026-12-23,55586dd,kura_lane,sign-off (whole run),14.4,0.0,9.5,0,0,,SIGNOFF FAIL on the clean rebuild R8: electrical (11 leaf-buffer inputs up to 98.3 ps at SS) and clocks (one register clock pin at 63.9 ps at TT); 24 checks passed; power 26.97 mW; ir 0.55%
R9,2026-12-23,4c381dc; again at 30e553e,kura_lane,detailed route (stopped),,,,0,42,,double-width double-spacing rule on M5-M6 for 48 branch nets; global route: estimated skew 75.9 ps (57.0 in R8) and 37 slew misses before repair; detailed route stalled at 42 Rect Only faults on M5 at iteration 55 of 64 and was stopped; the second launch (stage folder restored) was stopped with it; eight threads
R10T,2026-12-23,fcf5b93 (working tree),kura_lane,global route (trial),0.0,0.0,0.0,0,,,R8's placement; BUFx16f at the far end of 12 branch nets reaching over 40 um; tree-stage slew misses 27 to 1; global route: skew 69.8 ps SS and 48.5 ps FF (R8: 57.0 and 50.2); 3 slew misses (R8: 30); eight threads
R10,2026-12-23,fcf5b93,kura_lane,GDS (clean checkout; make signoff in one go),11.7,0.0,18.2 (SS) / 6.4 (FF),0,0,16994,fresh clone; eight threads; 12 far-end tree buffers; ECO round 1 ran for a clock pin over 45 ps and left -31.1 ps; rounds 2 and 3 closed it; no threshold-voltage swap; 55909 cells
SO10,2026-12-23,fcf5b93,kura_lane,sign-off (whole run),32.1,0.0,9.2,0,0,16994,SIGNOFF PASS: 26 checks passed; clock skew 69.9 ps; clock slew 30.8 ps; ir 0.56%; power 26.99 mW; recorded
R10,2026-12-23,fcf5b93,kura_tes,GDS (clean checkout; make signoff in one go),10.8,0.0,-2.2 (SS) / -4.6 (FF),0,0,98561,synthesized on R10's lane views; 13 hold buffers RVT to LVT; no step after the route could add a hold buffer; 38719 cells
SO11,2026-12-23,fcf5b93,kura_tes,sign-off (whole run),9.9,0.0,-3.0,0,0,98561,SIGNOFF FAIL: slack (hold at SS: 3 endpoints; out_ready to slot_free -3.0 ps) and electrical (_40118_/B 90.4 ps); workload goal open; power 157.96 mW; ir 0.62%
R10H,2026-12-23,13bc12c,kura_tes,GDS (hold ECO in the finishing stage),10.8,0.0,12.5 (SS) / 8.0 (FF),0,0,98561,R10's routed top; slew repair and hold buffers to 8 ps: 21 cells added or resized; 42 nets routed again; 29 router markers cleared in four iterations; port budgets from before the extraction
SO12,2026-12-23,13bc12c,kura_tes,sign-off (whole run),9.9,0.0,-3.0,0,0,98561,SIGNOFF FAIL on slack alone (hold at SS: out_ready to slot_free -3.0 ps and one more endpoint); electrical passes; workload goal open
R10H2,2026-12-23,1de4e3c,kura_tes,GDS (hold ECO reading the SDC after the wires),10.9,0.0,25.0 (SS) / 8.0 (FF),0,0,98561,R10's routed top; 23 cells added or resized; 46 nets routed again; 30 router markers cleared in four iterations; 38742 cells
SO13,2026-12-23,1de4e3c,kura_tes,sign-off (whole run),9.9,0.0,9.1,0,0,98561,SIGNOFF OPEN: 27 checks passed incl. slack electrical drc lvs ir (0.62%) clocks; only the locked workload goal open; power 157.96 mW; recorded
R10B,2026-12-23,working tree before the clock-balance commit,kura_tes,GDS (clock balance and hold ECO in the finishing stage),10.9,0.0,26.4 (SS) / 5.0 (FF),0,0,98561,R10's routed top; 5 BUFx2 delay buffers (east tap and queue gates 0 to 2; gate 0 two); 34 cells added or resized and 65 nets routed again with the hold ECO; 43 router markers cleared in four iterations; hier-clock SS 95.7 ps (pass) and FF pass; flat timing passes (hold +0.3 ps SS and +2.6 ps FF)
SO14,2026-12-23,working tree before the clock-balance commit,kura_tes,sign-off (whole run; trial folder),9.9,0.0,8.6,0,0,98561,SIGNOFF FAIL on levels and record only: the trial folder linked R10's lane without its sign-off run (levels) so the lane's power was not counted (power_mw 50.01 against 157.96 recorded); every design check passed incl. slack electrical drc lvs ir clocks; workload goal open; not recorded
R11,2026-12-23,aef8afe (lane) / b6e6dda then 4d5e769 (top),both,GDS (clean checkout; top finish run twice),3.6 (top sign-off) / 33.3 (lane),0.0,9.0 (top) / 6.7 (lane),0,0,98561,lane to GDS at aef8afe then make signoff at b6e6dda; lane identical to R10 through placement; top first finish: clock balance found nothing to delay; second finish (4d5e769) buffered the slot_free register on a branch net; 39047 top cells and 55815 lane cells
SO15,2026-12-23,aef8afe,kura_lane,sign-off (stopped),,,,,,16994,first lane sign-off of R11; stopped before its end to pull the top's changes
SO16,2026-12-23,b6e6dda,kura_tes,sign-off (stopped before DRC ended),,,,0,,98561,FAIL clocks: slew/func/TT 60.388 ps on u_output_buffer.slot_free CLK (1 of 4922 pins); every other finished check passed
SO17,2026-12-23,4d5e769,kura_lane,sign-off (whole run),33.3,0.0,6.7,0,0,16994,SIGNOFF PASS 26 checks; skew 69.6 ps; latency 352.8 ps; clock slew 30.4 ps; IR 0.58%; 27.00 mW; recorded
SO18,2026-12-23,4d5e769,kura_tes,sign-off (whole run),3.6,0.0,9.0,0,0,98561,SIGNOFF FAIL on levels alone: started beside the lane's sign-off and found no lane verdict on the GDS (power counted without the lanes: 49.97 mW)
SO19,2026-12-23,4d5e769,kura_tes,sign-off (whole run),3.6,0.0,9.0,0,0,98561,SIGNOFF OPEN: 27 checks passed incl. slack electrical drc lvs ir (0.62%) clocks (skew 80 ps; slew 33.3 ps); only the workload goal open; 157.96 mW; recorded
R12,2026-12-24,1f423d3,both,top global route (clean checkout; stopped),10.6 (lane final stage),0.0,21.9 (SS) / 6.4 (FF) (lane),0,0,16994,make signoff from a fresh clone on a new machine; lane to GDS (its final stage then read the SDC before extraction); stopped at the top's global route once R13 ran; probe of its lane's final clock window at SS: 312.7 to 399.0 ps after the clock pin with the banks at 358.0 to 399.0 ps
Q1,2026-12-24,1f423d3 (probe script outside the repository),kura_tes,global route (probe),,,,,,98561,R12's top tree routed globally in a probe session: trunk share on M6-M7 in the guides 88.4% after the first route; 88.8% after the repairs and incremental routes with gclk_trunk (162 um) wholly on M4; 92.2% after a full route of the repaired placement
R13,2026-12-24,41b2ad0,both,GDS and every check (clean checkout; one make signoff),3.3 (top sign-off) / 33.8 (lane),0.0,9.0 (top) / 9.8 (lane),0,0,98561,one make signoff from a fresh clone in 3 h 25 min beside other runs; lane banks' buffers one level up (banks 335.2 to 379.9 ps in a window of 315.8 to 386.0 ps); top clock balance delayed the lanes by one BUFx2 (17.5 ps) and six top trees; hold ECO 74 cells and 145 nets; hier-clock SS 88.4 ps (pass); flat timing passes; top clock layers 79.8% (miss); 39087 top cells and 55581 lane cells
SO20,2026-12-24,41b2ad0,kura_lane,sign-off (whole run),33.8,0.0,9.8,0,0,16994,SIGNOFF PASS 26 checks; skew 70.2 ps; latency 350.9 ps; clock slew 31.1 ps; IR 0.59%; 26.98 mW; recorded
SO21,2026-12-24,41b2ad0,kura_tes,sign-off (whole run),3.3,0.0,9.0,0,0,98561,SIGNOFF OPEN: 27 checks passed incl. slack electrical drc lvs ir (0.79%) clocks (skew 65.8 ps; latency 475.0 ps; slew 36.7 ps); only the workload goal open; worst setup in_data[144] to the input FIFO's port register; 157.94 mW; recorded
R14,2026-12-24,5076414,kura_tes,detailed route (stopped),-3.6 (global route),-7.6,11.0 (SS) / 5.9 (FF) at global route,0,,98561,R13's lane and top tree with a full global route after the global-route stage's repairs: trunk share on M6-M7 88.6% in the guides (R13 88.9%) and 80.3% after the detailed route (R13 79.8%); stopped and the change taken out (b50fddf)
Q2,2026-12-24,5076414 (probe script outside the repository),kura_tes,global route (probe),,,,,,98561,"R14's global route reopened: every trunk net's driver pin disconnected and connected again, and in a second try each driver moved in place, inside an incremental route with only M6-M7 open; the router took no net up again and the guides stayed at 88.6%; the same on a fresh route of R14's tree (90.7% before and after)"
Q3,2026-12-24,41b2ad0 and 5076414 (probe script outside the repository),kura_tes,detailed route (probe),,,,,,98561,trunk nets of R13's and R14's detailed routes by wire below M6: R13 1152 um in all (238 um on nets under 20 um); gclk_trunk 162 um on M4 in both; clknet_0_u_input_fifo.port_clk 66 um on M3 (R13); tap and gate branch nets with their vertical runs on M5
Q4,2026-12-24,41b2ad0 and cbb8c00 (probe scripts outside the repository),kura_tes,global and detailed route (probe),,,,0 / 2 (trunks alone),0,98561,R13's top tree and global route: trunk guides below M6 came from the first route too (gclk_trunk 159 um on M4; east tap 29.6 um on M5); routed alone with M6-M7 as the signal range as well: 100.0% of trunk guides on M6-M7 (two gcells over by one track); a detailed route of R13's global route with those guides restored: 93.1% of trunk wire on M6-M7 and 0 violations in 12.6 min at 7 threads; trunks routed first in detail with M3-M5 blocked outside their cells: stopped after 25 min in its first iteration
R15,2026-12-24,cbb8c00,kura_tes,GDS and own checks (top from R13's lane and tree),5.4 (flow),0.0,11.2 (SS) / 7.3 (FF) (flow),0,0,98561,trunks routed globally alone first: top clock layers 93.1% (R13 79.8%); clock balance left the lanes in place (431.9 ps against the top's 444.5 ps); flat timing missed setup by 7.4 ps at SS on scan_in[53] into lane 3 (miss); hier-clock gclk skew 95.6 ps at SS (pass); not signed off
SO22,2026-12-24,cbb8c00,kura_lane,sign-off (whole run),33.8,0.0,9.8,0,0,16994,R13's lane database under signoff 1.6d: SIGNOFF PASS 27 checks; the same figures as SO20; recorded
R16,2026-12-24,ef49b97,kura_tes,GDS and own checks (R15's route with a new finishing stage),5.4 (flow),0.0,13.5 (SS) / 8.0 (FF) (flow),0,0,98561,clock balance aims the lanes at the top's earliest register: one BUFx2 moved them to 449.8 to 523.6 ps; flat setup +7.1 ps at SS (pass) but hold -3.3 ps at FF on scan_in[16] into lane 1 (miss; 26.6 ps on the views); hier-clock gclk skew 73.8 ps at SS; clock layers 93.1%
SO23,2026-12-24,ef49b97,kura_tes,sign-off (stopped after its clocks check failed),,,,0,,98561,clocks FAIL: port_skew func SS sclk 53.2 ps at scan_out_stage_66 (at most 45.5 ps; behind the strip tap's 16 balance buffers); lock design electrical slack equiv lvs ir routing and the function checks passed; stopped before drc and goals so that R17 could run; not recorded
R17,2026-12-24,working tree of the commit after ef49b97,kura_tes,GDS (R16's route with a new finishing stage),7.1 (flow),0.0,13.5 (SS) / 8.0 (FF) (flow),0,0,98561,sclk strip taps 2 and 3 lost 1 and 2 balance buffers (strip 3 from 53.5 to 35.4 ps after the sclk mean at SS); hold ECO against 38 ps of hold uncertainty at the lane clock pins: 49 cells; neither sign-off nor the own checks ran on it before the session ended
SO24,2026-12-24,f606fb8,kura_tes,sign-off (whole run) on R17,6.8,0.0,8.5,0,0,98561,SIGNOFF OPEN: 28 checks passed (lock size structure design equiv grid placement parasitics electrical slack corners clocks constrained exceptions sdc bench crossings coverage routing rtl gatesim power macros ir lvs mutants drc levels); only the workload goal open on its pending row; sclk port skew 24.0 ps (SO23 53.2 ps; limit 45.5); gclk port skew 43.2 ps (limit 55.6); skew 68.2 ps; latency 462.7 ps; clock slew 47.7 ps at TT at u_input_fifo.port_data[184] (limit 50); 157.92 mW; 42 min at -j 6; recorded
R17 checks,2026-12-24,f606fb8,both,own checks on R17 (make -k own-checks),7.1 (flat SS),0.0,16.1 (flat SS) / 8.1 (flat FF),,,98561,every own check passes: four-state; scan shift through every chain; clock layers 90.5% (lane; R13's lane) and 93.2% (top); flow and floorplan checks of both levels; flat timing setup +7.1 ps and hold +16.1 ps at SS and +8.1 ps at FF (R16 -3.3 ps on the same scan_in[16] endpoint); register to register setup +24.1 ps and hold +18.6 / +8.5 ps; hier-clock gclk skew 73.8 ps at SS (437.4 to 511.3 ps; insertion 511.3 ps) and sclk 35.5 ps; SLVT share and utilization pass
Q5,2026-12-24,293cb7d (probe script outside the repository),kura_lane,global route (probe),,,,,,16994,R13's lane global route: 96.1% of the 182 trunk nets' guides on M5-M6 (M4 200.6 um); routed alone first as the top's trunks are: 100.0%
Q6,2026-12-24,f606fb8 (probe script outside the repository),kura_lane,timing of R13's routed lane alone at FF,,,34.8 / 4.2 (scan_in[2]),,,16994,hold at the lane's scan inputs with the lane's constraints as the views are written (no derates) and then with the derates of FF: scan_in[2] 34.8 to 4.2 ps; scan_in[5] 31.2 to 2.3 ps; scan_in[7] 32.4 to 4.6 ps; the 28 to 31 ps that the derates take inside the lane are the gap between the fast view (26.6 ps) and flat timing (-3.3 ps) seen in R16
Q7,2026-12-24,da9eaf1's tree stage (probe stage folders outside the repository),kura_tes,tree global and detailed route (probe; R13's placement at six threads),-15.6 (global route),-19.6,0.0,0,0 / 9,98561,the leaf split moved 5 registers of clknet_leaf_7_u_input_fifo.port_clk (74.4 um) to a copy of its driver; with the wide rule on every layer of the lane trunk and both branch nets the detailed route kept 9 rect-only violations on the trunk's M5 jogs at its buffers' pins from the 6th iteration on and was stopped; with the rule on M4 M6 M7 and the branch nets alone it ended at 0 violations
R18,2026-12-24,293cb7d (clean clone; flow/kura_tes/cts.tcl of da9eaf1 copied in before the top's tree stage),kura_lane,GDS and views (make signoff from an empty build),39.0 (flow),0.0,23.6 (SS) / 2.8 (FF) (flow),0,0,16994,lane trunks routed globally alone first: trunk wire on M5-M6 94.6% after the detailed route and 94.2% on the final database (R13 90.5%); ECO rounds 5_3 to 5_5 ran (last round at 0.0 ps at both corners); no threshold-voltage swap; lane GDS 1 h 45 min after the start
SO25,2026-12-24,293cb7d,kura_lane,sign-off (whole run) on R18,38.1,0.0,7.4,0,0,16994,SIGNOFF PASS: 26 checks (lock not applicable in a clone outside the project's folder); skew 64.8 ps; latency 355.0 ps; clock slew 30.0 ps; port skew 35.8 ps; IR 0.57%; 27.00 mW; recorded
R18,2026-12-24,293cb7d with da9eaf1's top tree stage (see the row above),kura_tes,GDS (make signoff from an empty build),11.9 (flow),0.0,8.4 (SS) / 5.8 (FF) (flow),0,0,98561,the tree stage split one leaf (clknet_leaf_7_u_input_fifo.port_clk 80.7 um; 5 registers); branch nets routed at twice the width on M4 (146 um each) with 0 violations; their extracted resistance is that of R17 (2817 against 2815 ohm) and the lane pins see 60.1 to 61.8 ps at TT; clock balance took out one balance buffer on each of sclk strip taps 2 and 3 and delayed one output-buffer gate; hold ECO 92 cells; top GDS 2 h 45 min after the start
SO26,2026-12-24,293cb7d with da9eaf1's top tree stage,kura_tes,sign-off (whole run) on R18,10.5,0.0,9.0,0,0,98561,SIGNOFF OPEN: 27 checks passed (lock not applicable in the clone); only the workload goal open on its pending row; skew 78.3 ps; latency 456.4 ps; clock slew 35.0 ps at TT (SO24 47.7 ps at the split leaf); port skew gclk 40.3 ps and sclk 24.3 ps; IR 0.62%; 157.98 mW; 41 min; recorded
R18 checks,2026-12-24,293cb7d with da9eaf1's top tree stage,both,own checks on R18 (make signoff),14.1 (flat SS),0.0,3.0 (flat SS) / -4.0 (flat FF),,,98561,every own check passes but flat timing: flat hold at FF -4.0 ps on scan_in[16] into lane 1 (6 endpoints; tns -14.6 ps) where the views read 41.0 ps (miss); flat setup +14.1 ps and hold +3.0 ps at SS; register to register setup +41.8 ps and hold +18.8 / +9.0 ps; lane clock pins within 6.2 ps (SS) and 5.3 ps (FF); hier-clock gclk skew 81.4 ps at SS (420.7 to 502.1 ps) and 63.0 ps at FF; sclk 35.8 ps; clock layers 94.2% (lane) and 93.3% (top); scan shift through 14 and 67 chains; four-state; flow and floorplan checks; SLVT 9.7% and 12.2%; utilization 62.4% and 81.0%
Q6b,2026-12-24,33308e1 (probe script outside the repository),kura_lane,timing of R18's routed lane alone at FF,,,33.2 / 2.3 (scan_in[2]),,,16994,as Q6 on R18's lane: the derates take 30.9 ps (scan_in[2]); 29.2 ps (scan_in[5]) and 28.4 ps (scan_in[7]) of hold; of the 45 ps gap between the top's views and flat timing in R18 about 30 ps is thus the lane's derate; the rest was not traced
R19,2026-12-24,33308e1,kura_tes,GDS (R18's top finishing stage run again in a copy of R18's build),11.9 (flow),0.0,8.4 (SS) / 5.8 (FF) (flow),0,0,98561,hold ECO against 60 ps of hold uncertainty on the lane clock pins (R18 38 ps): 120 new or resized cells and 228 nets routed again (R18 92 and 185); finish stage 11 min
R19 checks,2026-12-24,33308e1,both,own checks on R19 with R18's lane,14.1 (flat SS),0.0,3.0 (flat SS) / 7.4 (flat FF),,,98561,every own check run passes: flat timing setup +14.1 ps and hold +3.0 ps at SS and +7.4 ps at FF (the lane scan inputs no longer among the worst); register to register setup +41.8 ps and hold +18.8 / +9.0 ps; lane clock pins within 6.2 / 5.3 ps; hier-clock gclk skew 81.4 ps at SS and 63.0 ps at FF (insertion 502.1 ps) and sclk 35.8 ps; top clock layers 93.3%; SLVT 9.7% and 12.2%; utilization 62.4% and 81.0%; scan shift through 14 and 67 chains; the lane's clock layers and the four-state run are R18's
SO27,2026-12-24,33308e1,kura_tes,sign-off (whole run) on R19,10.5,0.0,9.0,0,0,98561,SIGNOFF OPEN: 27 checks passed (lock not applicable in the clone); only the workload goal open on its pending row; skew 78.3 ps; latency 456.4 ps; clock slew 35.0 ps at TT; lane clock pins 60.1 to 61.8 ps at TT (not judged by sign-off); IR 0.62%; 157.98 mW; 47 min; recorded
Q8,2026-12-24,511ded4,kura_tes,detailed route of a deeper lane tree on R18's placement (probe),0.0 (flow at global route),0.0,0.0 (flow at global route),0,0,,"tree stage and global route of 511ded4 at six threads on R18's top placement: lane clock pins 20.0 to 20.9 ps of slew at SS on the global-route estimate (R18's global route read the same way: 76.5 to 78.1 ps); lane tree buffer inputs at most 46.6 ps (R18's branch buffers 101.0 to 102.5 ps); lane tree nets on M6 and M7 but the four pin nets (3 um each); lane pins 173.2 to 174.7 ps at SS against R18's 165.4 to 167.2 ps in the tree stage's estimate; one more delay buffer on the register tree (top registers 522.6 ps against 497.5 ps there); flow slew violations 0 at global route (R18 2); the detailed route ended with no violation at its 6th iteration, the lane tree's nets with 99% of their wire on M6 but the pin nets (M5 and M3, 3 um each); ECO rounds and finishing stage of 511ded4 then gave flow setup +8.5 ps at SS and hold +8.0 ps at FF; flat timing (R18's lane) setup +11.9 ps and hold +1.5 ps at SS, hold +8.8 ps at FF; hier-clock gclk skew 96.0 ps at SS (top's registers 441.7 to 525.9 ps, lanes 429.9 to 506.9 ps; R19 81.4 ps) and 65.4 ps at FF; insertion 525.9 ps; lane clock pin spread 8.1 ps at SS (R19 6.2 ps); the finishing stage had estimated the lanes at 455.3 to 532.3 ps and put no lane delay buffer in"
Q9,2026-12-24,working tree of the next commit (clock_balance_eco.tcl and the top's stages.mk),kura_tes,finishing stage again on Q8's routed top with R18's lane (probe),8.5 (flow),0.0,23.0 (SS) / 8.0 (FF) (flow),0,,,the lanes' clock window taken 25 ps off the lane's report (LANE_CLOCK_EARLY) and a lane delay buffer put in wherever it narrows the span of both levels: one buffer went in (estimated lanes 430.3 to 507.3 ps became 448.2 to 525.2 ps; flat 450.2 to 527.1 ps); flat timing setup +11.9 ps at SS and hold +23.0 ps at SS and +8.8 ps at FF; hier-clock gclk skew 90.3 ps at SS (Q8 with the earlier rule: 96.0 ps) and 58.7 ps at FF; insertion 527.1 ps; lane clock pin spread 8.1 ps at SS and 4.9 ps at FF (limit 10 ps)
R20,2026-12-24,0d63c28 (clone of 2257a09 fast-forwarded twice and restarted once; see the record),both,GDS of both levels from a clean checkout in one make signoff,39.0 (lane flow) / 8.5 (top flow),0.0,2.8 (lane FF) / 8.0 (top FF) (flow),0,0,16994 / 98561,lane final netlist the same file as R18's; top final netlist the same file as probe Q9's; lane GDS 1 h 47 min after the start; top GDS 42 min after the restart at 23:22; the top's tree stage took one more register-tree delay buffer than R18 and the finishing stage one lane delay buffer; hold ECO 91 cells and 163 nets
SO28,2026-12-24,0d63c28,kura_lane,sign-off (whole run) on R20,38.1,0.0,7.4,0,0,16994,SIGNOFF PASS: 27 checks passed (the lock check among them); every figure equal to SO25's: skew 64.8 ps; latency 355.0 ps; clock slew 30.0 ps; port skew 35.8 ps; IR 0.57%; 27.00 mW; recorded
SO29,2026-12-24,0d63c28,kura_tes,sign-off (whole run) on R20,6.8,0.0,8.8,0,0,98561,SIGNOFF OPEN: 28 checks passed (the lock check among them); only the workload goal open on its pending row; worst setup the sclk input in_data[99] into the input FIFO behind six hold buffers; skew 83.5 ps; latency 475.3 ps; clock slew 35.2 ps at TT; port skew 42.1 ps; IR 0.62%; 158.04 mW; 38947 cells; 44 min; recorded
Q10,2026-12-25,0d63c28 (probe script outside the repository),kura_tes,lane clock pin slew on SO29's database and parasitics,,,,,,,with the top's SDC and sign-off's Liberty at each corner: the lane clock pins see 13.7 to 14.1 ps at TT and 18.6 to 19.0 ps at SS (SO26 on R18: 60.1 to 61.8 ps at TT); the lane tree's buffer inputs at most 31.5 ps at TT and 37.3 ps at SS
R20 checks,2026-12-25,0d63c28,both,own checks on R20 (make signoff's own-check step),11.9 (flat SS),0.0,23.0 (flat SS) / 8.8 (flat FF),,,98561,every own check passes: flat timing setup +11.9 ps and hold +23.0 ps at SS and +8.8 ps at FF; register to register setup +42.2 ps; lane clock pins within 8.1 / 4.9 ps; hier-clock gclk skew 90.3 ps at SS and 58.7 ps at FF (insertion 527.1 ps) and sclk 39.1 ps; clock layers 94.2% (lane) and 93.3% (top); SLVT 9.7% and 12.2%; utilization 62.4% and 81.0%; scan shift through 14 and 67 chains; four-state run; flow and floorplan checks of both levels; make handoff then wrote every hand-off view of both levels
SO30,2026-12-25,d327d06 (R20's databases of 0d63c28),kura_lane,sign-off (whole run) on R20 under the RTL-freeze limits,38.1,0.0,7.4,0,0,16994,SIGNOFF PASS: 28 checks passed (lock and the new die-area goal among them); every figure equal to SO28's; recorded
SO31,2026-12-25,d327d06 (R20's databases of 0d63c28),kura_tes,sign-off (whole run) on R20 under the RTL-freeze limits,6.8,0.0,8.8,0,0,98561,SIGNOFF PASS: 29 checks passed (lock; goals: workload 11.42 against 16.4 and die area 98561 um2); every figure equal to SO29's; mutants 24 min and drc 36 min of its 36 min; recorded
Q12,2026-12-25,working tree of f150e60 (views.tcl and the lane-inputs check),both,lane views written again from R20's routed lane and timed against flat (probe),,,,,,,views written with and without set_timing_derate came out byte-identical; with the lane's derates added to the check arcs (at most 64.9 ps at SS and 26.5 ps at FF) and the clock port driven at 19 / 14 / 12 ps the views' hold at the lanes' inputs less flat went from 44.2 to 57.1 ps at SS and 4.6 to 27.4 ps at FF to -10.5 to 16.2 ps at SS and -18.3 to 8.4 ps at FF; the residual is on the hops from lane to lane (the views' one clock-to-output delay per arc: 406.6 ps on the view against 386.4 ps flat into u_lane1/result_in_data[0] at SS); lane clock window from the views' session 295.6 to 365.0 ps at SS and 180.4 to 230.0 ps at FF
Q13,2026-12-25,f150e60,kura_tes,finishing stage again on R20's top with the Q12 views (probe),8.5 (flow),0.0,23.0 (SS) / 8.0 (FF) (flow),,,,clock balance estimated the lanes at 449.6 to 526.5 ps at SS and 274.3 to 328.6 ps at FF against flat 450.2 to 527.1 ps and 273.4 to 327.7 ps (R20's tree; no LANE_CLOCK_EARLY); one lane delay buffer as in R20; hold ECO at 25 ps of lane pin uncertainty: 75 cells (R20 at 60 ps: 91); flat timing setup +11.9 ps and hold +23.0 ps at SS and +8.8 ps at FF; make lane-inputs PASS (largest excess of the views 16.2 ps at SS against a 17 ps margin)
Q11,2026-12-25,f150e60,kura_tes,tree stage and global route on R20's top placement with the Q12 views (probe),0.0 (flow at global route),0.0,0.0 (flow at global route),0,,,the tree stage's hold repair left the 514 input stream nets alone: 5491 hold buffers there (R20 7134) and 1538 at global route (R20 81); 7029 in all against 7215; worst setup on the input stream ports at global route on placement parasitics +122.6 ps (R20's global route in the same session +92.7 ps); kept
R21,2026-12-25,65c53d0 (clone of 29d92f7 stopped after the lane's sign-off and fast-forwarded; see the record),both,GDS of both levels in make signoff (restarted once),33.8 (lane flow) / 12.6 (top flow),0.0,4.0 (lane FF) / 8.7 (top FF) (flow),0,0,16994 / 98561,first lane GDS failed sign-off (SO32) after its third ECO round found nothing to repair and wrote the database after extraction; the run was restarted from that round with 65c53d0's eco.tcl; lane GDS 1 h 13 min after the start; the top's tree stage left the input stream to the routed stages (5838 hold buffers there and 1580 at global route); no lane delay buffer; hold ECO 35 cells at 25 ps of lane pin uncertainty
SO32,2026-12-25,29d92f7,kura_lane,sign-off (whole run) on R21's first lane,,,,0,13353 minimum-area markers on M2 (routing),16994,SIGNOFF FAIL: routing (Min_Area and Corner_Spacing on M2 to M6); LVS and DRC (four M2 shapes missing from the GDS; M2.S.6 and M3.S.6); the other 25 checks passed
SO33,2026-12-25,65c53d0,kura_lane,sign-off (whole run) on R21,34.8,0.0,8.9,0,0,16994,SIGNOFF PASS: 28 checks; skew 61.0 ps; latency 352.9 ps; clock slew 30.5 ps; port skew 31.2 ps; IR 0.57%; 26.99 mW; recorded
SO34,2026-12-25,65c53d0,kura_lane,sign-off with --release on R21,34.8,0.0,8.9,0,0,16994,SIGNOFF PASS: 29 checks with the release bars
SO35,2026-12-25,65c53d0,kura_tes,sign-off (whole run) on R21,11.7,0.0,9.2,0,0,98561,SIGNOFF PASS: 29 checks (workload 11.42 against 16.4; die area); worst setup out_ready into the output buffer; skew 80.0 ps; latency 464.4 ps; clock slew 25.2 ps at TT; port skew 42.7 ps; IR 0.69%; 157.98 mW; 38940 cells; recorded
SO36,2026-12-25,65c53d0,kura_tes,sign-off with --release on R21,11.7,0.0,9.2,0,0,98561,SIGNOFF PASS: 30 checks with the release bars
R21 checks,2026-12-25,65c53d0,both,own checks on R21 and make handoff,21.3 (flat SS),0.0,17.7 (flat SS) / 9.2 (flat FF),,,98561,"every own check passes: flat timing setup +21.3 ps and hold +17.7 ps at SS and +9.2 ps at FF; lane clock pins within 6.0 / 4.0 ps; hier-clock gclk skew 80.0 ps at SS and 52.9 ps at FF (insertion 509.5 ps) and sclk 28.4 ps; lane-inputs PASS (views above flat by at most 14.9 ps at SS and 6.9 ps at FF; margin 17 ps); clock layers 94.1% and 93.8%; SLVT 9.7% and 11.9%; utilization 62.4% and 81.0%; scan shift through 14 and 67 chains; make handoff wrote views, SDC by mode and corner (eight read back with no warning), derate and limit scripts, aging timing reports and clock-layer reports"
R22,2026-12-25,8359e61 (clean clone; release run),both,GDS of both levels in one uninterrupted make signoff,39.0 (lane flow) / 33.2 (top flow),0.0,2.8 (lane FF) / 8.0 (top FF) (flow),0,0,16994 / 98561,release run of release 1.0: make signoff 07:25 to 10:27 (3 h 2 min) with exit status 0 and every summary line PASS; lane GDS 1 h 17 min after the start and top GDS 46 min after it; lane final netlist and DEF byte-identical to R20's (GDS and SPEF differ in time stamps only) and different from R21's from the tree stage on; top netlist differs from R21's; top tree stage 5772 hold buffers and global route 1534; no lane delay buffer; hold ECO 76 cells at 25 ps of lane pin uncertainty
SO37,2026-12-25,8359e61,kura_lane,sign-off (whole run) on R22,38.1,0.0,7.4,0,0,16994,SIGNOFF PASS: 28 checks; skew 64.8 ps; latency 355.0 ps; clock slew 30.0 ps; port skew 35.8 ps; IR 0.57%; 27.00 mW; every figure equal to SO28's; recorded
SO38,2026-12-25,8359e61,kura_lane,sign-off with --release on R22,38.1,0.0,7.4,0,0,16994,SIGNOFF PASS: 29 checks with the release bars (record: 18 of 18 figures)
SO39,2026-12-25,8359e61,kura_tes,sign-off (whole run) on R22,33.2,0.0,8.6,0,0,98561,SIGNOFF PASS: 29 checks (workload 11.42 against 16.4; die area); worst setup u_input_fifo.in_ready into the scan input of u_reset_ctrl.hold_count[1]; skew 62.5 ps; latency 466.8 ps; clock slew 28.5 ps; port skew 33.6 ps; IR 0.68%; 158.03 mW; 38970 cells; recorded
SO40,2026-12-25,8359e61,kura_tes,sign-off with --release on R22,33.2,0.0,8.6,0,0,98561,SIGNOFF PASS: 30 checks with the release bars
R22 checks,2026-12-25,8359e61,both,own checks on R22 and make handoff,22.5 (flat SS),0.0,9.6 (flat SS) / 8.6 (flat FF),,,98561,every own check passes: flat timing setup +22.5 ps and hold +9.6 ps at SS and +8.6 ps at FF; lane clock pins within 5.9 / 3.7 ps; hier-clock gclk skew 75.1 ps at SS and 53.1 ps at FF (insertion 503.1 ps) and sclk 34.6 / 23.3 ps; lane-inputs PASS (views above flat by at most 16.1 ps at SS and 8.2 ps at FF; margin 17 ps); clock layers 94.2% and 93.5%; SLVT 9.7% and 12.1%; utilization 62.4% and 81.0%; scan shift through 14 and 67 chains; make handoff wrote every item and read back the eight SDCs with PASS
Q14,2026-12-25,8359e61 (second clone; R22's files up to the top's placement),kura_tes,GDS of the top again from R22's placement (probe),33.2 (flow),0.0,17.4 (SS) / 8.0 (FF) (flow),0,0,98561,make top-final at eight threads in 44 min; tree-stage database equal to R22's; final netlist and DEF byte-identical to R22's (SPEF differs in its date line and GDS in 232 time-stamp records); global-route and later intermediate databases differ as files with the same hold buffer counts (5772 and 1534)
Q15,2026-12-25,8359e61 (R22's placed lane),kura_lane,tree stage four times (probe),,,,,,,"eight threads, two at a time: copies a and c mirrored 20555 instances, b and d 20554; 4_cts.odb of a equals R21's, of b and d R20's and R22's, of c a third; c and d without address randomization"
Q16,2026-12-25,8359e61 (database written just before the mirroring),kura_lane,optimize_mirroring in fresh sessions (probe),,,,,,,"nine sessions at one, four and eight threads, side by side and alone, with and without address randomization: the same orientation of every instance (20555 mirrored)"
Q17,2026-12-25,de4ca2a (working tree),kura_lane,tree stage twice side by side (probe),,,,,,,mirroring in a session of its own: both 4_cts.odb md5 345399a03b86 (R21's)
Q18,2026-12-25,de4ca2a (working tree),kura_lane,placement stage (probe),,,,,,,mirroring in a session of its own: 4_place.odb md5 341d9f787a0f as in every earlier build
H1,2026-12-25,49ccabb,kura_lane,probe: shift-mode clock arrival on R22's lane netlist at FF (no parasitics),,,,,,,5319 of 6390 register clock pins without a clock in shift mode with the stock SEQ files and 0 with sign-off's copies; 0 in func mode with either
H2,2026-12-25,384d3ea,both,twelve hand-off timing reports on R22's databases with the SEQ copies,22.5 (flat SS),0.0,9.6 (flat SS) / 8.6 (flat FF),,,,every report COMPLETE with no register lacking a clock (R22: 5319 lane / 1673 top / 22949 flat in shift mode); shift hold at SS lane 31.9 to 23.6 ps and flat 15.3 to 9.6 ps; shift hold at FF lane 10.9 to 7.7 ps; func reports equal to R22's apart from the line naming the SEQ files; nine copies equal to sign-off's apart from blank lines
H3,2026-12-25,bb33572 to 786917d,kura_lane,own checks on bad inputs (SEQ generator; timing report and hand-off clock sinks on the stock SEQ files),,,,,,,seq_liberty.py FAIL on 9 and on 0 conditions; lane shift SS report FAIL with 5319 registers without a clock; handoff_clocks FAIL on R22's lane shift SDC with 5319 registers without a clock
H4,2026-12-25,786917d,both,hand-off SDCs again on R22's databases with the SEQ copies; read-back and clock sinks,,,,,,,func SDCs byte-identical to R22's; shift SDCs take the reference pins of sign-off's shift sessions; eight read-backs PASS within 0.0005 ps; clock sinks PASS in all eight sessions: lane 6390 of 6390 on gclk and top 4624 gclk + 309 sclk of 4933
H5,2026-12-25,786917d,both,make hier-clock on R22's databases with the SEQ copies,,,,,,,PASS at SS and FF; gclk skew 75.1 ps at SS and 53.1 ps at FF and sclk 34.6 / 23.3 ps over 30180 and 309 sinks as in R22
V1,2026-12-25,working tree before a998cca (R22's views),both,view-outputs on R22's databases and views (measurement),,,,,,,make view-outputs FAIL as expected on R22's views: lane outputs read hold up to 21.5 ps kinder than flat at SS and 12.7 ps at FF; top outputs up to 13.2 ps at SS and 7.0 ps at FF; top view reads setup up to 14.9 ps kinder at SS
V2,2026-12-25,b5528f6,both,lane views from R22's routed lane and top views from R22's routed top with early arcs; view-outputs,,,,,,,early arcs on 532 lane and 325 top outputs (at most 29.5 ps before the late arc at SS); lane outputs up to 2.3 ps kinder than flat at SS and 2.0 ps at FF; top outputs 4.9 to 15.2 ps pessimistic for hold; top setup excess 14.9 ps at SS unchanged; make view-outputs FAIL on both
V3,2026-12-25,b5528f6 (margin from cf42461),both,lane-inputs on R22's databases with V2's lane views,,,2.9 (views above flat SS) / 2.5 (FF),,,,"lane-inputs PASS at the 5 ps margin of 13 ps lane pin uncertainty: hops from lane to lane 1.5 to 6.2 ps below flat (16.1 / 8.2 ps above in R22); largest excess u_lane1 scan_in[3] from the top, 2.9 ps at SS and 2.5 ps at FF"
V4,2026-12-25,b5528f6,kura_tes,"top alone on V2's lane views, hand-off timing reports func SS and FF",33.2 (SS),0.0,17.1 (SS) / 8.6 (FF),,,,"lane hops: setup +38.6 ps at SS as on R22's views; hold +17.5 ps at SS (33.8 on R22's views, 15.6 flat) and +10.6 ps at FF (19.3 on R22's views, 9.3 flat)"
V5,2026-12-25,c2f18db (working tree),both,views again from R22's routed levels with the top's clock ports at the BUFx4 slew and output arc guards; make view-outputs on V2's flat reports,,,,,,,"top clock port slew from R22's SDC driver: gclk 28.8 / 19.1 / 14.2 ps and sclk 21.0 / 14.1 / 10.7 ps at SS / TT / FF; the top's setup excess at SS fell from 14.9 to 5.8 ps with the slew alone; with guards (lanes 3 ps early, 6 ps late at FF; top 6 / 6 / 15 ps late) every group reads no kinder than flat: largest excess -0.5 ps (lane hold SS), -0.8 (lane hold FF), -0.5 (lane setup FF), -0.9 (top setup SS); view_outputs: PASS"
R23,2026-12-25,918f0b0,kura_lane,GDS from a clean clone (make lane-final),33.8 (flow),0.0,12.5 (SS) / 4.0 (FF) (flow),,,16994,"eight threads, 18:56 to 19:54 beside other work; 4_place.odb 341d9f787a0f and 4_cts.odb 345399a03b86 as in Q17 and Q18; final netlist md5 a2ffcc12c79f3073264fef3d1d46ebe4 and DEF md5 4de45dbfaf68388f3af50ac40734a615, byte-identical to R21's and to the second machine's build of 49ccabb"
R25,2026-12-25,b2267dd,both,GDS of both levels from a second clean clone beside release run R24 (make lane-final top-final),19.1 (top flow),0.0,21.3 (SS) / 8.2 (FF) (top flow),0,0,98561,"eight threads, 19:49 to 21:33, side by side with R24 on one machine; final netlists and DEFs of both levels byte-identical to R24's (lane 6_final.v a2ffcc12c79f3073264fef3d1d46ebe4 and DEF 4de45dbfaf68388f3af50ac40734a615, as on the second machine; top 6_final.v ec2f61f3db495787bf94cb740ecdd6d5 and DEF 9cef485939388d9ae5150654a4715b08); SPEF differ only in the date line and GDS only in time-stamp records (182 and 230); global-route and later intermediate databases differ as files with logs equal apart from CPU times"
R24,2026-12-25,b2267dd,both,release run of release 1.1: make signoff from a clean clone in one uninterrupted run (2 h 32 min) then make handoff and make pictures,18.0 (top sign-off),0.0,8.8 (top sign-off),0,0,98561,"release 1.1; eight stage threads, side by side with R25; lane GDS at 1 h 1 min, top GDS at 1 h 45 min; every line of make signoff-summary PASS; final netlists and DEFs of both levels byte-identical to R25's; lane equal to the second machine's build of 49ccabb"
SO41,2026-12-25,b2267dd,kura_lane,sign-off (whole run) on R24,34.8,0.0,8.9,0,0,16994,"SIGNOFF PASS: 28 checks; skew 61.0 ps; latency 352.9 ps; clock slew 30.5 ps; port skew 31.2 ps; IR 0.57%; 26.99 mW; 55663 cells; recorded"
SO42,2026-12-25,b2267dd,kura_lane,sign-off with --release on R24,34.8,0.0,8.9,0,0,16994,SIGNOFF PASS: 29 checks with the release bars (record: 18 of 18 figures)
SO43,2026-12-25,b2267dd,kura_tes,sign-off (whole run) on R24,18.0,0.0,8.8,0,0,98561,"SIGNOFF PASS: 29 checks (workload 11.42 against 16.4; die area); worst setup out_ready into u_output_buffer.out_data[226]; skew 70.2 ps; latency 467.6 ps; clock slew 22.2 ps; port skew 36.0 ps; IR 0.74%; 158.00 mW; 38983 cells; recorded"
SO44,2026-12-25,b2267dd,kura_tes,sign-off with --release on R24,18.0,0.0,8.8,0,0,98561,SIGNOFF PASS: 30 checks with the release bars (record: 19 of 19 figures)
R24 checks,2026-12-25,b2267dd,both,own checks on R24 and make handoff,23.4 (flat SS),0.0,21.3 (flat SS) / 8.8 (flat FF),,,98561,"every own check passes: flat timing setup +23.4 ps and hold +21.3 ps at SS and +8.8 ps at FF; lane clock pins within 7.6 / 4.8 ps; hier-clock gclk skew 79.7 ps at SS and 50.9 ps at FF (insertion 514.6 ps) and sclk 31.7 / 24.3 ps; lane-inputs PASS (views below flat at every input, by at least 5.3 ps at SS and 4.6 ps at FF; margin 5 ps); clock layers 94.1% and 93.1%; SLVT 9.7% and 12.1%; utilization 62.4% and 81.0%; scan shift through 14 and 67 chains; make handoff: eight SDCs read back with PASS, no register without a clock in the twelve timing reports or the eight clock sessions, view-outputs PASS (smallest margin 0.0 ps on the top's out_* setup at SS)"
A1,2026-12-26,b2267dd,both,RTL simulation of the sustained workload with access counters bound in (power account),,,,,,,"SRAM accesses over the whole run (37457 gclk and 45780 sclk edges): each lane bank 25.20%, FIFO write clock 0.79%, FIFO read clock 0.96%, header queue 0.21%, each output-buffer macro 17.30%; clock-gate open shares by unit (record: power account of release 1.1)"
R26,2026-12-26,f5ac682,kura_lane,global route (stopped),-19.0 (global route),-171.4,-7.8 (FF),GRT-0232,,16994,"SRAM clocks gated; tree stage 6195 hold buffers (BUFx2), 648 of them within 14 um of the west edge's north end on the spine inputs (chains of ten); the incremental route after the global-route stage's repairs overflowed there by up to 3 tracks and the stage stopped; the clean-clone release attempt of f5ac682 and its second build were stopped"
R27,2026-12-26,a1d2fa5,kura_lane,global route (stopped),-19.0 (global route),-82.8,0.0,GRT-0116,,16994,"SDC read after the parasitics and incremental routes allowed to keep overflow: tree stage 6166 hold buffers; the final full route with 30 congestion iterations still ended with congestion and the stage stopped"
Q19,2026-12-26,a1d2fa5 (working tree),kura_lane,tree stage with -balance_levels (probe),,,,,,,"the option is obsolete in this OpenROAD (CTS-0132) and changed nothing: arrivals 298.4 to 394.8 ps at SS"
Q20,2026-12-26,0da50cf (working tree before),kura_lane,tree stage and global route with the HB delay cells freed for hold repair (probe),0.0 (global route),0.0,0.0,0,,16994,"tree stage 1483 hold buffers against 6166; global route without overflow"
Q21,2026-12-26,0da50cf (working tree before),kura_lane,tree stage with the gates hung by arrival and the earliest leaves delayed (probe),-17.5 (tree stage),-30.6,0.0,,,16994,"bank gates two levels above their leaves, banks estimated 325.7 to 340.1 ps against 328.9 ps; 8 leaves and 24 registers delayed; arrivals 317.2 to 394.8 ps at SS (298.4 to 394.8 before); 1513 hold buffers"
Q22,2026-12-26,0da50cf (working tree before),kura_tes,tree stage on lane views from placement (probe),,,,,,,"five SRAM gates hung at their targets: gate and buffers 78.8 to 113.8 ps, pins estimated 400.5 to 440.3 ps against 394.9 (sclk) and 436.0 ps (gclk); the register tree is not representative, since views from the placed lane have no lane tree"
R28,2026-12-26,0da50cf,both,release attempt from a clean clone (stopped in the lane's global route),,,,,,,"stopped once probe Q21 (the same tree-stage database, md5 f28faaa2) showed result port registers 55.4 ps after the registers' mean at SS, against sign-off's 55.5 ps port window; its second build was stopped with it"
Q23,2026-12-26,fea77ed (working tree before),kura_lane,tree stage with the earliest leaves delayed in two passes within 55 ps of the latest (probe),0.0 (tree stage),0.0,0.0,,,16994,"293 leaves and 120 registers delayed; arrivals 328.4 to 394.8 ps at SS (mean 346.7) and 184.7 to 238.5 ps at FF; worst port register 47.9 ps after the mean at SS (34.2 ps at FF); 1271 hold buffers"
R31,2026-12-26,fea77ed,both,GDS of both levels from a second clean clone beside release attempt R30 (make lane-final top-final),-2.4 (top flow),-2.4,21.8 (SS) / 8.0 (FF) (top flow),0,0,98561,"eight threads, 01:46 to 03:32, side by side with R30; final netlists and DEFs of both levels byte-identical to R30's (lane 6_final.v bcc5c037, top 71e280ca); SPEF equal apart from the date line; GDS equal apart from 179 and 224 time-stamp records"
SO45,2026-12-26,fea77ed,kura_lane,sign-off (whole run) on R30,13.5,0.0,10.2,0,0,16994,"SIGNOFF PASS: 28 checks (goals: die area, power 19.80 mW against 22.0); skew 52.2 ps; latency 340.0 ps; clock slew 32.5 ps; port skew 29.0 ps; IR 0.39%; 51553 cells; power by kind 9.95 / 3.22 / 0.63 mW (internal, switching, leakage); recorded"
SO46,2026-12-26,fea77ed,kura_lane,sign-off with --release on R30,13.5,0.0,10.2,0,0,16994,SIGNOFF PASS: 29 checks with the release bars (record: 18 of 18 figures)
SO47,2026-12-26,fea77ed,kura_tes,sign-off (whole run) on R30,-2.0,-2.0,8.5,0,0,98561,"SIGNOFF FAIL: 26 checks pass, goals among them (workload 11.42 against 16.4; die area; power 101.10 mW against 125.0); failed: slack (setup -2.0 ps at SS, scan_in[52] into u_lane3/scan_in[10]), crossings (u_input_fifo.read_pointer[6] not listed), ir (VSS 2.87% against 1.0%, one M1 rail of the north strip); skew 64.3 ps; latency 445.0 ps; port skew 47.0 ps; 34293 cells; recorded"
X1,2026-12-26,working tree after fea77ed,kura_tes,signoff --only crossings on R30's netlist with read_pointer[6] listed,,,,,,,PASS: every crossing listed; naming write_pointer[6] as well failed (matches no crossing)
X2,2026-12-26,working tree after fea77ed (not committed),kura_tes,finishing stage again on a copy of R30's databases with a setup-driven BUFx2 ahead of the lanes' clock root,-1.9 (flow),,,,,,"worst setup -2.4 to -1.9 ps with the buffer, span of both levels' sinks 115.6 ps against 95 ps allowed, so the buffer was taken out; change not kept"
R30,2026-12-26,fea77ed,both,release attempt of release 1.2: make signoff from a clean clone in one uninterrupted run (2 h 36 min) then make handoff and make pictures,-2.0 (top sign-off),-2.0,8.5 (top sign-off),0,0,98561,"lane SIGNOFF PASS (SO45, SO46) at 19.80 mW; top SIGNOFF FAIL (SO47) on slack, crossings and ir with the power goal met at 101.10 mW; eight stage threads, 01:46 to 04:23; hold buffers in the final netlists 3684 (lane) and 2741 (top) against 8048 and 7468 in R24; record: release attempt R30"
R30 checks,2026-12-26,fea77ed,both,own checks on R30,-38.6 (flat SS),-65.6,15.3 (flat SS),,,98561,"every own check passes but flat_timing: setup -38.6 ps at SS from scan_in[52] into u_lane3's scan flops and lane clock pins 26.6 ps apart at SS (19.4 ps at FF) against 10 ps; hier-clock gclk skew 84.4 ps at SS (418.8 to 503.2 ps) and 65.6 ps at FF, sclk 42.7 / 24.5 ps; lane-inputs PASS (views below flat by 4.5 to 38.4 ps); clock layers 93.7% and 93.7%; SLVT 9.8% and 11.4%; utilization 61.1% and 80.7%; scan shift through 14 and 67 chains"
SO48,2026-12-26,fea77ed,kura_tes,sign-off with --release on R30,-2.0,-2.0,8.5,0,0,98561,"SIGNOFF FAIL: 27 checks pass, record among them; failed: slack, crossings, ir, as in SO47"
