name,figure,value
l2_slice,bench_bytes_per_cycle,128
l2_slice,bench_drain_end_ns,1062.3
l2_slice,bench_drain_sectors_per_fabric_cycle,1
l2_slice,bench_drain_sectors_per_fabric_cycle_single,0.271
l2_slice,bench_drain_start_ns,776.6
l2_slice,bench_load_hit_cycles,10
l2_slice,bench_loads_per_cycle_after_store,1
l2_slice,bench_loads_per_cycle_one_sector,1
l2_slice,cell_area_um2,9290.97
l2_slice,core_area_um2,31705.8
l2_slice,die_area_um2,32483.5
l2_slice,excepted_endpoints,0
l2_slice,exceptions,4
l2_slice,hold_slack_ns,0.010828
l2_slice,period_ns,0.7407
l2_slice,power_mw,166.559
l2_slice,setup_slack_ns,0.009882
l2_slice,synth_cells,53287
l2_slice,timed_endpoints,50702
l2_slice,wire_length_um,689091
siargao_l2,bench_bytes_per_cycle,128
siargao_l2,bench_drain_end_ns,1062.3
siargao_l2,bench_drain_sectors_per_fabric_cycle,1
siargao_l2,bench_drain_sectors_per_fabric_cycle_single,0.271
siargao_l2,bench_drain_start_ns,776.6
siargao_l2,bench_load_hit_cycles,10
siargao_l2,bench_loads_per_cycle_after_store,1
siargao_l2,bench_loads_per_cycle_one_sector,1
siargao_l2,cell_area_um2,23219.9
siargao_l2,core_area_um2,519992
siargao_l2,die_area_um2,526371
siargao_l2,excepted_endpoints,5021
siargao_l2,exceptions,20
siargao_l2,hold_slack_ns,0.005789
siargao_l2,max_delays_ns,25.2214
siargao_l2,period_ns,0.7407
siargao_l2,power_mw,1453.23
siargao_l2,setup_slack_ns,-0.037106
siargao_l2,synth_cells,97798
siargao_l2,timed_endpoints,224468
siargao_l2,wire_length_um,5.07503e+06
