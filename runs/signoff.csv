name,figure,value
souris_mrtt,bench_ingest_cycles,4117
souris_mrtt,bench_occasion_cycles,99685
souris_mrtt,bench_profile_cycles,45110
souris_mrtt,bench_profile_passes,22
souris_mrtt,cell_area_um2,9857.19
souris_mrtt,core_area_um2,30322.2
souris_mrtt,die_area_um2,31090
souris_mrtt,excepted_endpoints,4980
souris_mrtt,exceptions,14
souris_mrtt,hold_slack_ns,0.003785
souris_mrtt,max_delays_ns,5.94118
souris_mrtt,period_ns,0.941176
souris_mrtt,power_mw,64.9103
souris_mrtt,profile_cycles_per_16_passes,32807.3
souris_mrtt,setup_slack_ns,0.072038
souris_mrtt,synth_cells,65523
souris_mrtt,timed_endpoints,40862
souris_mrtt,wire_length_um,375367
souris_mrtt-eco,bench_ingest_cycles,4117
souris_mrtt-eco,bench_occasion_cycles,99683
souris_mrtt-eco,bench_profile_cycles,45110
souris_mrtt-eco,bench_profile_passes,22
souris_mrtt-eco,cell_area_um2,9653.91
souris_mrtt-eco,core_area_um2,30322.2
souris_mrtt-eco,die_area_um2,31090
souris_mrtt-eco,excepted_endpoints,4810
souris_mrtt-eco,exceptions,14
souris_mrtt-eco,hold_slack_ns,0.004972
souris_mrtt-eco,max_delays_ns,5.94118
souris_mrtt-eco,period_ns,0.941176
souris_mrtt-eco,power_mw,64.7721
souris_mrtt-eco,profile_cycles_per_16_passes,32807.3
souris_mrtt-eco,setup_slack_ns,0.027956
souris_mrtt-eco,synth_cells,65074
souris_mrtt-eco,timed_endpoints,40260
souris_mrtt-eco,wire_length_um,369117
