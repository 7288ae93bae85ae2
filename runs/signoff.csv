name,figure,value
qdec_tile,bench_slide_cycles_worst,790
qdec_tile,cell_area_um2,5791.41
qdec_tile,core_area_um2,8776.91
qdec_tile,die_area_um2,9187.95
qdec_tile,excepted_endpoints,2356
qdec_tile,exceptions,6
qdec_tile,hold_slack_ns,0.01053
qdec_tile,max_delays_ns,38.5
qdec_tile,period_ns,1
qdec_tile,power_mw,6.95753
qdec_tile,setup_slack_ns,0.025548
qdec_tile,synth_cells,32063
qdec_tile,timed_endpoints,27644
qdec_tile,wire_length_um,295121
