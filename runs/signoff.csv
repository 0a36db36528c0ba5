name,figure,value
dsd2pcm,bench_instant_cycles,2223
dsd2pcm,cell_area_um2,12393
dsd2pcm,core_area_um2,52970.9
dsd2pcm,core_aspect,1.5
dsd2pcm,die_area_um2,55019.1
dsd2pcm,excepted_endpoints,144
dsd2pcm,exceptions,8
dsd2pcm,hold_slack_ns,0.004553
dsd2pcm,instants_per_second,494876
dsd2pcm,max_delays_ns,55.198
dsd2pcm,period_ns,0.909
dsd2pcm,power_mw,62.2931
dsd2pcm,setup_slack_ns,0.053179
dsd2pcm,synth_cells,94001
dsd2pcm,timed_endpoints,58780
dsd2pcm,wire_length_um,735895
dsd2pcm_eco,bench_instant_cycles,2223
dsd2pcm_eco,cell_area_um2,12506.5
dsd2pcm_eco,changed_cells_pct,3.35695
dsd2pcm_eco,core_area_um2,52970.9
dsd2pcm_eco,core_aspect,1.5
dsd2pcm_eco,die_area_um2,55019.1
dsd2pcm_eco,excepted_endpoints,144
dsd2pcm_eco,exceptions,8
dsd2pcm_eco,hold_slack_ns,0.008946
dsd2pcm_eco,instants_per_second,494876
dsd2pcm_eco,max_delays_ns,55.198
dsd2pcm_eco,period_ns,0.909
dsd2pcm_eco,power_mw,62.8032
dsd2pcm_eco,setup_slack_ns,0.030769
dsd2pcm_eco,synth_cells,94001
dsd2pcm_eco,timed_endpoints,58780
dsd2pcm_eco,wire_length_um,736944
