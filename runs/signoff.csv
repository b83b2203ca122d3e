name,figure,value
tgc_engine,bench_element_samples_per_cycle,16
tgc_engine,bench_idle_end_ns,231264
tgc_engine,bench_idle_start_ns,210902
tgc_engine,bench_latency_cycles,13
tgc_engine,bench_load_end_ns,185974
tgc_engine,bench_load_start_ns,171430
tgc_engine,cell_area_um2,269063
tgc_engine,core_area_um2,3.10861e+06
tgc_engine,die_area_um2,3.19274e+06
tgc_engine,die_aspect,2.22362
tgc_engine,excepted_endpoints,294
tgc_engine,exceptions,16
tgc_engine,hold_slack_ns,0.031118
tgc_engine,latency_spread_cycles,0
tgc_engine,max_delays_ns,57.9908
tgc_engine,period_ns,7.2727
tgc_engine,power_mw,27.7828
tgc_engine,setup_slack_ns,1.45285
tgc_engine,synth_cells,6995
tgc_engine,timed_endpoints,12790
tgc_engine,wire_length_um,995948
tgc_engine_160,bench_element_samples_per_cycle,16
tgc_engine_160,bench_idle_end_ns,222344
tgc_engine_160,bench_idle_start_ns,204844
tgc_engine_160,bench_latency_cycles,13
tgc_engine_160,bench_load_end_ns,183419
tgc_engine_160,bench_load_start_ns,170919
tgc_engine_160,cell_area_um2,269063
tgc_engine_160,core_area_um2,3.10861e+06
tgc_engine_160,die_area_um2,3.19274e+06
tgc_engine_160,die_aspect,2.22362
tgc_engine_160,excepted_endpoints,294
tgc_engine_160,exceptions,16
tgc_engine_160,hold_slack_ns,0.031118
tgc_engine_160,latency_spread_cycles,0
tgc_engine_160,max_delays_ns,53.9
tgc_engine_160,period_ns,6.25
tgc_engine_160,power_mw,29.7236
tgc_engine_160,setup_slack_ns,0.430152
tgc_engine_160,synth_cells,6995
tgc_engine_160,timed_endpoints,12790
tgc_engine_160,wire_length_um,995948
tgc_engine_a1,bench_element_samples_per_cycle,16
tgc_engine_a1,bench_idle_end_ns,231264
tgc_engine_a1,bench_idle_start_ns,210902
tgc_engine_a1,bench_latency_cycles,13
tgc_engine_a1,bench_load_end_ns,185974
tgc_engine_a1,bench_load_start_ns,171430
tgc_engine_a1,cell_area_um2,273709
tgc_engine_a1,core_area_um2,3.10861e+06
tgc_engine_a1,die_area_um2,3.19274e+06
tgc_engine_a1,die_aspect,2.22362
tgc_engine_a1,excepted_endpoints,294
tgc_engine_a1,exceptions,16
tgc_engine_a1,hold_slack_ns,0.023481
tgc_engine_a1,latency_spread_cycles,0
tgc_engine_a1,max_delays_ns,57.9908
tgc_engine_a1,period_ns,7.2727
tgc_engine_a1,power_mw,27.9345
tgc_engine_a1,setup_slack_ns,0.326655
tgc_engine_a1,synth_cells,7220
tgc_engine_a1,timed_endpoints,12730
tgc_engine_a1,wire_length_um,1.03266e+06
tgc_engine_eco1,bench_element_samples_per_cycle,16
tgc_engine_eco1,bench_idle_end_ns,231264
tgc_engine_eco1,bench_idle_start_ns,210902
tgc_engine_eco1,bench_latency_cycles,13
tgc_engine_eco1,bench_load_end_ns,185974
tgc_engine_eco1,bench_load_start_ns,171430
tgc_engine_eco1,cell_area_um2,280154
tgc_engine_eco1,core_area_um2,3.10861e+06
tgc_engine_eco1,die_area_um2,3.19274e+06
tgc_engine_eco1,die_aspect,2.22362
tgc_engine_eco1,excepted_endpoints,290
tgc_engine_eco1,exceptions,16
tgc_engine_eco1,hold_slack_ns,0.013652
tgc_engine_eco1,latency_spread_cycles,0
tgc_engine_eco1,max_delays_ns,57.9908
tgc_engine_eco1,period_ns,7.2727
tgc_engine_eco1,power_mw,35.7827
tgc_engine_eco1,setup_slack_ns,0.058575
tgc_engine_eco1,synth_cells,7128
tgc_engine_eco1,timed_endpoints,12682
tgc_engine_eco1,wire_length_um,1.18643e+06
tgc_engine_metal,bench_element_samples_per_cycle,16
tgc_engine_metal,bench_idle_end_ns,231264
tgc_engine_metal,bench_idle_start_ns,210902
tgc_engine_metal,bench_latency_cycles,13
tgc_engine_metal,bench_load_end_ns,185974
tgc_engine_metal,bench_load_start_ns,171430
tgc_engine_metal,cell_area_um2,273709
tgc_engine_metal,core_area_um2,3.10861e+06
tgc_engine_metal,die_area_um2,3.19274e+06
tgc_engine_metal,die_aspect,2.22362
tgc_engine_metal,excepted_endpoints,290
tgc_engine_metal,exceptions,16
tgc_engine_metal,hold_slack_ns,0.022265
tgc_engine_metal,latency_spread_cycles,0
tgc_engine_metal,max_delays_ns,57.9908
tgc_engine_metal,period_ns,7.2727
tgc_engine_metal,power_mw,27.9235
tgc_engine_metal,setup_slack_ns,0.545846
tgc_engine_metal,synth_cells,7159
tgc_engine_metal,timed_endpoints,12708
tgc_engine_metal,wire_length_um,1.02816e+06
tgc_tile,bench_element_samples_per_cycle,16
tgc_tile,bench_idle_end_ns,231264
tgc_tile,bench_idle_start_ns,210902
tgc_tile,bench_latency_cycles,13
tgc_tile,bench_load_end_ns,185974
tgc_tile,bench_load_start_ns,171430
tgc_tile,cell_area_um2,306534
tgc_tile,core_area_um2,475874
tgc_tile,die_area_um2,492762
tgc_tile,excepted_endpoints,0
tgc_tile,exceptions,2
tgc_tile,hold_slack_ns,0.029719
tgc_tile,period_ns,7.2727
tgc_tile,power_mw,5.2247
tgc_tile,setup_slack_ns,1.41118
tgc_tile,synth_cells,16474
tgc_tile,timed_endpoints,10982
tgc_tile,wire_length_um,555725
tgc_tile_160,bench_element_samples_per_cycle,16
tgc_tile_160,bench_idle_end_ns,222344
tgc_tile_160,bench_idle_start_ns,204844
tgc_tile_160,bench_latency_cycles,13
tgc_tile_160,bench_load_end_ns,183419
tgc_tile_160,bench_load_start_ns,170919
tgc_tile_160,cell_area_um2,306534
tgc_tile_160,core_area_um2,475874
tgc_tile_160,die_area_um2,492762
tgc_tile_160,excepted_endpoints,0
tgc_tile_160,exceptions,2
tgc_tile_160,hold_slack_ns,0.029719
tgc_tile_160,period_ns,6.25
tgc_tile_160,power_mw,5.57439
tgc_tile_160,setup_slack_ns,0.388484
tgc_tile_160,synth_cells,16474
tgc_tile_160,timed_endpoints,10982
tgc_tile_160,wire_length_um,555725
