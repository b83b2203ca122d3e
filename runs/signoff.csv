name,figure,value
tgc_tile,bench_element_samples_per_cycle,16
tgc_tile,bench_idle_end_ns,231264
tgc_tile,bench_idle_start_ns,210902
tgc_tile,bench_latency_cycles,13
tgc_tile,bench_load_end_ns,185974
tgc_tile,bench_load_start_ns,171430
tgc_tile,cell_area_um2,307800
tgc_tile,core_area_um2,475874
tgc_tile,die_area_um2,492762
tgc_tile,excepted_endpoints,0
tgc_tile,exceptions,2
tgc_tile,hold_slack_ns,0.047249
tgc_tile,period_ns,7.2727
tgc_tile,power_mw,5.74967
tgc_tile,setup_slack_ns,1.30511
tgc_tile,synth_cells,16474
tgc_tile,timed_endpoints,10982
tgc_tile,wire_length_um,565340
