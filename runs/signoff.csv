name,figure,value
l1_bank,bench_cycles,3681
l1_bank,bench_hit_bytes_per_cycle,128
l1_bank,bench_hit_latency_bank0,6
l1_bank,bench_hit_latency_bank1,6
l1_bank,bench_hit_latency_bank2,6
l1_bank,bench_hit_latency_bank3,6
l1_bank,bench_hit_latency_max,6
l1_bank,cell_area_um2,2967.92
l1_bank,core_area_um2,27650.2
l1_bank,die_area_um2,28062.1
l1_bank,excepted_endpoints,0
l1_bank,exceptions,2
l1_bank,hold_slack_ns,0.007683
l1_bank,period_ns,1
l1_bank,power_mw,111.665
l1_bank,setup_slack_ns,0.018392
l1_bank,synth_cells,15598
l1_bank,timed_endpoints,18046
l1_bank,wire_length_um,222997
tillite_l1,bench_cycles,3681
tillite_l1,bench_hit_bytes_per_cycle,128
tillite_l1,bench_hit_latency_bank0,6
tillite_l1,bench_hit_latency_bank1,6
tillite_l1,bench_hit_latency_bank2,6
tillite_l1,bench_hit_latency_bank3,6
tillite_l1,bench_hit_latency_max,6
tillite_l1,cell_area_um2,7294.69
tillite_l1,core_area_um2,183082
tillite_l1,die_area_um2,184096
tillite_l1,excepted_endpoints,8
tillite_l1,exceptions,6
tillite_l1,hold_slack_ns,0.003533
tillite_l1,max_delays_ns,1
tillite_l1,period_ns,1
tillite_l1,power_mw,497.29
tillite_l1,setup_slack_ns,0.004385
tillite_l1,synth_cells,29173
tillite_l1,timed_endpoints,40286
tillite_l1,wire_length_um,972653
