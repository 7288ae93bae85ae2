name,figure,value
qdec_tile,bench_peak_end_ns,609
qdec_tile,bench_peak_start_ns,209
qdec_tile,bench_slide_cycles_worst,790
qdec_tile,cell_area_um2,5727.97
qdec_tile,core_area_um2,8776.91
qdec_tile,die_area_um2,9187.95
qdec_tile,excepted_endpoints,2356
qdec_tile,exceptions,6
qdec_tile,hold_slack_ns,0.008075
qdec_tile,max_delays_ns,38.5
qdec_tile,period_ns,1
qdec_tile,power_mw,4.53227
qdec_tile,setup_slack_ns,0.036392
qdec_tile,synth_cells,33173
qdec_tile,timed_endpoints,27786
qdec_tile,wire_length_um,318051
qdec_top,bench_peak_end_ns,609
qdec_top,bench_peak_start_ns,209
qdec_top,bench_slide_cycles_worst,790
qdec_top,cell_area_um2,3268.09
qdec_top,core_area_um2,17391
qdec_top,die_area_um2,125000
qdec_top,excepted_endpoints,46
qdec_top,exceptions,17
qdec_top,hold_slack_ns,0.009347
qdec_top,max_delays_ns,1
qdec_top,period_ns,1
qdec_top,power_mw,64.4205
qdec_top,setup_slack_ns,0.064725
qdec_top,synth_cells,16724
qdec_top,timed_endpoints,25638
qdec_top,wire_length_um,518194
