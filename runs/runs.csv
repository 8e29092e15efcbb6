run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
00,2026-12-19,tile,place,-2.1,-5.0,,,,34582,,LANES 8; trial outline 142 x 101; no scan; ideal clocks; 54.3% utilization
01,2026-12-20,tile,place,-723.0,-1232085.5,,,,33774,,scan enable buffered by repair_design alone; stopped in repair_timing
02,2026-12-20,tile,place,-12.5,-23.7,-2.9,,,33789,4534.2,scan enable tree of its own; ideal clocks; 53.8% utilization
