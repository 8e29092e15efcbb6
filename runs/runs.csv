run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
00,2026-12-19,tile,place,-2.1,-5.0,,,,34582,,LANES 8; trial outline 142 x 101; no scan; ideal clocks; 54.3% utilization
01,2026-12-20,tile,place,-723.0,-1232085.5,,,,33774,,scan enable buffered by repair_design alone; stopped in repair_timing
02,2026-12-20,tile,place,-12.5,-23.7,-2.9,,,33789,4534.2,scan enable tree of its own; ideal clocks; 53.8% utilization
21,2026-12-20,cluster,cts,-28.5,-141.1,14.1,,,15231,,placed-tile views; own scan enable tree; stale scan_out buffers removed; setup repaired with scan_en at 0
22,2026-12-20,cluster,place,,,,,,10202,,column pitch rounded down to the M4 grid; middle channels 12.224 to 11.792 um
03,2026-12-20,tile,cts,-27.4,-89.9,8.3,,,36388,4849.6,trees with SRAM clocks on flop leaves; 1345 hold buffers
04,2026-12-20,tile,grt,-111.0,-13787.3,10.0,0,,36531,4860.0,no overflow (26.8% usage); setup worse on routed RC; hold repaired only
23,2026-12-20,cluster,cts,28.0,0.0,14.6,,,15268,,views from the tile clock tree database; trunk and H to the tile pins; late registers moved; clk span 82 ps at SS from the tile view
05,2026-12-20,tile,grt,-111.0,-13787.3,10.0,0,,36531,4860.0,setup repair on routed RC in a copy; stopped after 32 min without a reported step
06,2026-12-20,tile,route,,,,,12058,36531,4860.0,detailed route of run 04; 12058 markers after the first pass (48 min on 4 threads); not finished in this session
24,2026-12-20,cluster,drt,,,,0,6468,15380,,global route without overflow; detailed route iteration 0 left 6468 markers in 49 min; flat pre-route check on tile CTS views: setup -28.7 SS (inside tiles) hold +4.0 FF; skew 98.8 ps SS 71.5 FF
07,2026-12-20,tile,place,-2.8,-13.8,-7.7,,,33988,4555.6,buffer manager update stage (commit f6b7fb9); 53.9% utilization; worst path the bank access loop
08,2026-12-20,tile,cts,-32.8,-429.4,7.6,,,37152,4919.1,leaf clock nets over 40 um split (42 buffers); 1862 hold buffers
09,2026-12-20,tile,grt,-80.0,-8004.3,10.0,0,,37276,4928.1,launch clocked 102 ps after capture on the worst path; gated branches late; 18 TT clock pins over 60 ps
10,2026-12-20,tile,grt,-121.5,,10.0,0,,37815,,builder level balancing; gated branches later (294 ps setup skew); dropped
11,2026-12-20,tile,grt,-84.0,,9.8,0,,37164,,clock gates moved up the tree: -1.8 ps after the tree but no gain at global route; tile clk spread 168 ps (was 206)
12,2026-12-20,tile,route,-48.6,-1666.7,4.4,,0,37276,4928.1,detailed route clean in 90 min (5 passes); extracted timing; ECO sizing reached -8.3 ps but its reroute broke 5471 nets and crashed
25,2026-12-20,cluster,cts,27.8,0.0,14.5,,,15250,,scan restitched for 524-flop tile chains (80 chains, longest 565); trees against run 09 views; clk spread 209.8 ps at SS, 206 of it inside the tile
26,2026-12-20,cluster,final,-59.3,-332.0,-37.2,0,0,15501,2380.6,routed clean in 2 h 49 min at 4 threads; sign-off slack misses on scan ports; ring_clk leaf slew 476 ps; IR 2.48% VDD 10.4% VSS
27,2026-12-20,cluster,grt,5.2,,3.3,0,,,,early tile views from the clock-tree database; crossing bound at the mode period (shift setup +1141.8 ps); tile-boundary scan paths padded to 40 ps hold; far late registers buffered (clock pin slew 167.1 ps at TT); grid halo 0.81 um and denser M7 to M9 (VSS 0.98% and VDD 0.96%)
28,2026-12-20,cluster,cts,80.5,0.0,14.8,,,15156,,final tile views of run 13; run 27 fixes; skew estimate 96.2 ps on clk and 90.5 ps on ring_clk at SS after the root delay buffers (147.0 and 145.2 before); not routed
13,2026-12-20,tile,route,-4.4,-4.4,4.3,0,0,37504,4985.3,clock gates cloned at 25 um; receive engines ungated; ICGx2 SLVT gates; setup repair at global route; drt clean in 69 min at 10 threads; sign-off -4.4 ps on 1 endpoint; 3 scan inputs unbuffered
29,2026-12-20,cluster,final,-39.1,-74.1,-39.8,0,0,16213,2489.5,own buffers for long clock leaves and each tile clock pin; 320 ps limit on tile pins; drt clean in 1 h 35 min at 10 threads; sign-off FAIL (23 pass; ir and clock slew now pass); flat skew 151.2 ps clk and 168.0 ps ring_clk at SS; flat setup -90.6 ps SS and hold -39.8 ps FF
30,2026-12-20,tile,eco,5.4,,10.1,,733,37562,,ECO stage on run 13 with extraction in its own session; 3 scan-input buffers and 55 hold buffers added; 1 cell resized and 3 swapped to SLVT; no other cell moved; slack estimated on run 13 wires; reroute 852 and 733 markers after passes 0 and 1 (about 40 min each at 4 threads) then DRT-1231 restarted it; stopped; not in the chain
31,2026-12-21,tile,eco,5.7,0.0,9.9,,15,37562,4989.5,ECO on run 13 routing only the 115 touched nets with every other net frozen; clean in 2 attempts in 26 min at 8 threads; sign-off passes slack and port buffers but routing 15 corner-spacing markers and DRC 3 (M2.S.6); a halo of routed neighbours gave 74 markers and a reroute of the marked nets 24 markers and 10 DRC; not in the chain
32,2026-12-21,cluster,eco,-234.9,-670.3,-18.0,,184,,,two ECO rounds on run 29 with every other net frozen: 157 buffers without loads removed and 3 clock relays; then 13 delay stages and 767 hold and 34 slew buffers; flat skew 97.2 and 98.4 ps at SS and 73.2 and 81.4 ps at FF; setup on scan inputs into u_tile_0_3 -234.9 ps; 23 pins over 320 ps; routing check 184 markers against frozen nets; not in the chain
33,2026-12-21,tile,eco,5.4,0.0,4.3,,0,37507,4985.7,ECO on run 13 by threshold swaps only (4 cells) and BUFx6f buffers on the 3 unbuffered scan inputs; 6 nets routed among 37498 frozen; wires of nets beside the swaps held over the incremental global route (33a without that: 2 corner-spacing markers); sign-off PASS (28 checks); in the chain
34,2026-12-21,cluster,final,38.2,0.0,-11.1,,0,16213,2489.5,run 29's routed top with 121 threshold swaps chosen on both levels flat (slew drivers; clock branches to an 85 ps window at SS and FF; cells on paths under 40 ps of setup slack); no wire changed; flat skew 84.5 and 85.8 ps at SS and 76.2 and 85.0 ps at FF; hold -11.1 ps at FF on 28 endpoints; 38 pins over 320 ps; sign-off OPEN (27 pass; slack and electrical open); gatesim 24/24; DRC and routing clean; in the chain
35,2026-12-21,cluster,eco,34.5,0.0,-11.1,,0,16213,2489.5,ECO revision on run 34: 67 m_axis pins moved 38.736 um north to the north third of the east edge by query; stream ports at 647 and 588 ps; no cell added or moved (pin paths 71.7 ps and 323.5 ps of slack at SS at the ECO budgets); egress nets routed among 16721 frozen nets (2 corner-spacing markers found by sign-off routing check in 35a; the 2 pairs routed again in 35b; clean); equivalence to run 34 netlist passes; sign-off FAIL (27 pass) on the base's hold and slew misses and on a missing record row only
36,2026-12-21,cluster,final,36.9,0.0,-15.8,0,0,17983,2744.6,top rebuilt from run 28's scan database: tree without dummy loads; far clock buffers fed through 29 repeaters; roots balanced to run 29's routed offset (-56 ps on clk); wires over 100 um buffered at global route (839 buffers) and hold repaired with 20 ps margin; drt clean in 2 h 6 min at 8 threads; 102 threshold swaps (clock to 84.5 and 83.4 ps flat at SS); sign-off setup +36.9 ps; hold -15.8 ps at FF on 4 scan inputs of column 0's tiles; 12 pins over 320 ps (324.1 ps) on one egress net of 116 loads; flat setup -31.9 ps at SS on scan_in[35]
37,2026-12-21,cluster,eco,35.2,0.0,-15.8,,0,17983,2744.6,ECO revision on run 36: 67 m_axis pins moved 38.736 um north by query; stream ports at 647 and 588 ps; no cell added or moved; 67 egress nets routed among frozen nets; sign-off's routing check named one corner-spacing pair (m_axis_tdata[32] and net573) which was routed once more and came out clean; equivalence and frozen pass; slack and electrical open on the base's misses; partial sign-off only
38,2026-12-21,cluster,fix,37.0,0.0,10.8,,21,18018,2747.6,fix stage on run 36's routed top: two egress nets of 116 loads split by location (6 buffers) and 29 delay buffers on port paths and ring resets short of hold (one corner a session; SPEF read ahead of the SDC as sign-off does); port chains off after 38c (their route along the middle channel slowed the top's clock trunk: flat skew 106.0 ps); 58 nets routed among frozen nets then 20 pairs of 38c's routing check; sign-off FAIL (27 pass): setup +37.0 ps; hold +10.8 ps; no slew over 320 ps; routing check 25 and DRC 21 corner-spacing violations; flat setup -31.6 ps at SS on scan_in[35]
39,2026-12-21,cluster,eco,34.2,0.0,10.8,,22,18018,2747.6,ECO revision on run 38: 67 m_axis pins moved 38.736 um north by query; stream ports at 647 and 588 ps; no cell added or moved (at most 360); 67 egress nets routed among frozen nets and run 37's pair routed again; pin paths at SS at the ECO budgets: ingress +78.6 ps; m_axis_tready +105.4 ps; egress +307.5 ps; sign-off FAIL (28 pass): DRC 22 corner-to-corner spacings (the base's 21 and one beside m_axis_tdata[22]); routing open on the same
40,2026-12-22,cluster,fix,38.0,0.0,10.8,,0,18018,2747.6,run 38's fix stage with rounds of the router's own check after the route (route_check.tcl): the first check found sign-off's 25 corner-spacing markers; 31 nets routed again (clock nets frozen; 3 obstructions over their markers) left 2; 4 nets routed again left none; sign-off PASS (29 checks; second run after the tile's GDS had been rewritten with a new date): setup +38.0 ps; hold +10.8 ps; DRC and routing check clean; flat setup -31.6 ps at SS on scan_in[35] (open; probe 40e: its last span on M4-M7 found no path)
41,2026-12-22,cluster,eco,34.2,0.0,10.8,,0,18018,2747.6,ECO revision on run 40: 67 m_axis pins moved 38.736 um north by query; stream ports at 647 and 588 ps; no cell added or moved (at most 360); 67 egress nets routed among frozen nets; run 37's pair routed again; the router's check found run 39's marker (m_axis_tdata[22] beside u_egress/net2552) and one round cleared it; pin paths at SS at the ECO budgets: ingress +78.6 ps; m_axis_tready +105.4 ps; egress +307.5 ps; sign-off PASS (30 checks): setup +34.2 ps; hold +10.8 ps; DRC and routing check clean; flat setup -31.6 ps at SS (the base's miss)
42,2026-12-22,tile,signoff,-8.9,,,,1,,,make -j3 signoff from an empty build folder on 6f2166f: tile sign-off FAIL (26 pass): setup -8.9 ps at SS on 2 endpoints (u_bufmgr count[59]); routing check 1 corner-spacing marker on scan_in_buffered_5; the cluster's route did not finish
43,2026-12-22,cluster,fix,20.9,0.0,20.8,,0,18028,2750.2,probe on run 40's inputs: fix stage of fae9c66 with a repeater on net2731 and 9 tile-output buffers; 45 cells added; check rounds 25 then 2 then 0; flat at SS setup +8.6 ps and no pin over slew (run 40: -31.6 ps and 5 pins); not signed off
44,2026-12-22,tile,signoff,-10.2,-11.9,2.4,,1,37309,4968.4,make -k -j3 signoff from an empty build folder on fae9c66: tile sign-off FAIL (26 pass): setup -10.2 ps at SS (u_bufmgr count[59]); 1 routing-check marker on scan_in_buffered_1; 2 pins 3 ps over slew
44,2026-12-22,cluster,signoff,48.1,0.0,5.0,,1,17774,2721.5,same build: fix stage stopped on run 38c's marker pairs (dropped); cluster sign-off FAIL (27 pass): 1 routing-check marker (net4065 and scan_enable_leaf_28_net); 1 DRC M3.S.6; levels (the tile fails); ECO revision the same (28 pass); project scripts not run
45,2026-12-22,tile,eco,,,,,0,,,probe on run 44's routed tile: sizing after swaps left setup at -10.2 ps; slew repaired by 2 buffers; check rounds found and cleared sign-off's marker (second check stopped for memory); not signed off
46,2026-12-22,tile,eco,-15.6,-48.2,3.6,,0,,,make -k -j3 signoff from an empty build folder on ef36a84 (new machine): tree -14.2 ps; global route -45.9 ps (estimate); routed -15.6 ps SS before the ECO stage on u_bufmgr count[59]; ECO stage routed clean (check rounds 10; 1; 0) then stopped on a return outside a procedure (fixed in c45b508); not signed off
46a,2026-12-22,tile,cts,-26.9,,8.1,,,,,probe on run 46's placement: tree-stage setup repair with a 30 ps margin ended at -26.9 ps against -14.2 ps without; stopped
46b,2026-12-22,tile,route,,,,,,,,probe: the router's checker over the whole routed tile of run 46 on 4 threads grew to 25.3 GB in its set-up and was killed for memory; whole-die check dropped
47,2026-12-22,tile,signoff,-13.3,-35.1,3.2,,0,37364,4974.7,make -k -j3 signoff on 73cf8c8 from run 46's placement: later clock leaf at 5 ps margin (9 buffers); tree met; global route -33.6 ps; tile sign-off FAIL (25 pass): setup -13.3 ps SS on 6 endpoints (count[47]); drc and lvs failed on a GDS streamed with a layer file copied from a folder of another depth (rebuilt; not judged again); routing check and slew pass
48,2026-12-22,tile,signoff,10.3,0.0,3.1,,0,37372,4973.8,run 47's placement with later clock leaves at a 25 ps margin (12 buffers; committed as 50cbad4): routed +10.3 ps before the ECO stage; ECO check rounds 14; 2; 3; 1; 1 left and the stage stopped; round 4's route taken by hand: tile sign-off FAIL (28 pass) on electrical only: 5 pins up to 322.6 ps at FF (limit 320); routing; DRC and LVS pass
49a,2026-12-23,tile,eco,10.3,0.0,3.1,,0,37379,4974.7,probe: ECO stage of 67a9e55 on run 48's route: 3 nets split for slew (9 buffers); check rounds 19; 2; 3; 1 unchanged marker left to sign-off; signoff run --only routing;electrical;timing passed (setup +10.3 ps SS; hold +3.1 ps FF; no pin over slew)
49,2026-12-23,tile,signoff,4.6,0.0,1.4,,0,37380,4974.8,make -k -j3 signoff on 67a9e55 from an empty build folder: tile SIGNOFF PASS (29 checks); ECO stage split 3 nets (9 buffers) and routed clean (check rounds 8; 0); no pin over slew (worst 299.2 ps SS); IR 0.35%/0.50%
49,2026-12-23,cluster,signoff,59.2,0.0,8.9,,,17922,2724.2,same run: cluster on run 49's tile; sign-off clocks FAIL (port skew 60.5 ps on u_ingress/fifo[436] against 58.8); 25 checks passed; DRC not finished at the session's end; flat skew 112.6 ps SS (clock balance stopped after 12 passes at 109.6 ps); flat hold -2.6 ps FF on scan_in[8]; flat setup +8.4 ps SS
49b,2026-12-23,cluster,route,,,,,,,,probe: cluster of 67a9e55 on probe 49a's tile in a scratch folder; fix stage and ECO revision routed clean; signoff run --only routing;slack;electrical;clocks passed those four; its DRC was stopped
50,2026-12-23,cluster,signoff,54.6,0.0,6.3,,0,17939,2725.4,make -o signoff-tile -k -j3 signoff on db0164b in run 49's build folder from the swap stage: clock balance to 83.3 ps with port registers within 45 ps; fix stage pads main-clock scan inputs into tiles to 40 ps (38 cells); cluster SIGNOFF PASS (30 checks); port skew 39.1 ps; flat skew 83.1/84.2 ps SS; flat hold +2.5 ps FF; all project scripts pass
50,2026-12-23,cluster_eco,signoff,54.0,0.0,6.3,,0,17939,2725.4,same run: ECO revision on run 50's cluster: 67 pins moved; 0 cells added or moved; SIGNOFF PASS (31 checks); eco-checks pass (flat timing both modes at the ECO budgets; skew; pins)
51,2026-12-24,tile,signoff,1.3,0.0,4.2,,0,37400,4975.9,make -k -j3 signoff from an empty build folder on a new machine (05a797b; restarted on 2a23ef7 once the views were written); tile rebuilt with run 49's inputs; detailed route 37 min; SIGNOFF PASS (28 checks; record written)
51,2026-12-24,cluster,signoff,55.2,0.0,12.1,0,0,18025,2738.0,same run: reset synchronizers cleared by their pins and port registers reset by their output (05a797b); balance 84.6 ps clk at SS; first sign-off failed crossings only (pins at the second synchronizer flop unlisted); entries fixed (a7f95ee); SIGNOFF PASS (29 checks); flat setup +4.4 ps SS; hold +4.9 ps FF; reset pins through the clears +364.3 ps
51,2026-12-24,cluster_eco,signoff,55.2,0.0,12.1,,0,18025,2738.0,same run: first edit stopped on s_axis_tdata[15] (ten hold buffers; -3.5 ps at 647 ps); edit now swaps chain buffers to faster thresholds (e7379e4): 149 swapped on 14 pins; 0 added or moved of 360; SIGNOFF PASS (30 checks); ingress +76.2 ps at the ECO budget
