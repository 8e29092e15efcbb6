name,figure,value
cluster,bench_egress_beats_pct,100
cluster,bench_ingress_beats_pct,100
cluster,cell_area_um2,2738.02
cluster,core_area_um2,152395
cluster,die_area_um2,154409
cluster,excepted_endpoints,746
cluster,exceptions,7
cluster,hold_slack_ns,0.012119
cluster,max_delays_ns,11.176
cluster,period_ns,1.176
cluster,power_mw,288.779
cluster,setup_slack_ns,0.055229
cluster,synth_cells,9892
cluster,timed_endpoints,17474
cluster,wire_length_um,213825
cluster_eco,bench_egress_beats_pct,100
cluster_eco,bench_ingress_beats_pct,100
cluster_eco,cell_area_um2,2738.02
cluster_eco,core_area_um2,152395
cluster_eco,die_area_um2,154409
cluster_eco,eco_cells,0
cluster_eco,excepted_endpoints,746
cluster_eco,exceptions,7
cluster_eco,hold_slack_ns,0.012119
cluster_eco,max_delays_ns,11.176
cluster_eco,period_ns,1.176
cluster_eco,power_mw,288.785
cluster_eco,setup_slack_ns,0.055225
cluster_eco,synth_cells,18025
cluster_eco,timed_endpoints,17474
cluster_eco,wire_length_um,216354
tile,bench_mac_busy_pct,100
tile,bench_tile_latency_cycles,3
tile,cell_area_um2,4975.86
tile,core_area_um2,14555.2
tile,die_area_um2,15119.9
tile,excepted_endpoints,606
tile,exceptions,5
tile,hold_slack_ns,0.004185
tile,max_delays_ns,11.176
tile,period_ns,1.176
tile,power_mw,35.853
tile,setup_slack_ns,0.001304
tile,synth_cells,36124
tile,timed_endpoints,25523
tile,wire_length_um,242560
