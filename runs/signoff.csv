name,figure,value
tile,bench_mac_busy_pct,100
tile,bench_tile_latency_cycles,3
tile,cell_area_um2,4928.14
tile,core_area_um2,14450.7
tile,die_area_um2,15015.7
tile,excepted_endpoints,604
tile,exceptions,5
tile,hold_slack_ns,0.004401
tile,max_delays_ns,11.176
tile,period_ns,1.176
tile,power_mw,34.4514
tile,setup_slack_ns,-0.048626
tile,synth_cells,34920
tile,timed_endpoints,25439
tile,wire_length_um,243046
