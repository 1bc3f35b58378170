name,figure,value
rha,bench_fail_latency_core_cycles,15
rha,bench_records_per_us,531
rha,cell_area_um2,7774.83
rha,core_area_um2,23072.3
rha,die_area_um2,28934
rha,excepted_endpoints,456
rha,exceptions,16
rha,hold_slack_ns,0.003334
rha,max_delays_ns,0.5
rha,period_ns,0.941
rha,power_mw,68.662
rha,setup_slack_ns,0.117659
rha,synth_cells,33691
rha,timed_endpoints,60554
rha,wire_length_um,329644
rha_1250,bench_fail_latency_core_cycles,15
rha_1250,bench_records_per_us,624
rha_1250,cell_area_um2,7936.59
rha_1250,core_area_um2,23072.3
rha_1250,die_area_um2,28934
rha_1250,excepted_endpoints,456
rha_1250,exceptions,16
rha_1250,hold_slack_ns,0.002986
rha_1250,max_delays_ns,0.5
rha_1250,period_ns,0.8
rha_1250,power_mw,80.4833
rha_1250,setup_slack_ns,0.053873
rha_1250,synth_cells,34681
rha_1250,timed_endpoints,60526
rha_1250,wire_length_um,320273
rha_1250_chains,bench_fail_latency_core_cycles,15
rha_1250_chains,bench_records_per_us,624
rha_1250_chains,cell_area_um2,7989.65
rha_1250_chains,core_area_um2,23072.3
rha_1250_chains,die_area_um2,28934
rha_1250_chains,excepted_endpoints,488
rha_1250_chains,exceptions,18
rha_1250_chains,hold_slack_ns,0.001524
rha_1250_chains,max_delays_ns,0.5
rha_1250_chains,period_ns,0.8
rha_1250_chains,power_mw,81.0316
rha_1250_chains,setup_slack_ns,0.06833
rha_1250_chains,synth_cells,34681
rha_1250_chains,timed_endpoints,60712
rha_1250_chains,wire_length_um,348540
rha_eco,bench_fail_latency_core_cycles,15
rha_eco,bench_records_per_us,531
rha_eco,cell_area_um2,7776.83
rha_eco,core_area_um2,23072.3
rha_eco,die_area_um2,28934
rha_eco,excepted_endpoints,456
rha_eco,exceptions,16
rha_eco,hold_slack_ns,0.003336
rha_eco,max_delays_ns,0.5
rha_eco,period_ns,0.941
rha_eco,power_mw,68.6655
rha_eco,setup_slack_ns,0.109924
rha_eco,synth_cells,34186
rha_eco,timed_endpoints,60554
rha_eco,wire_length_um,330213
rha_metal,bench_fail_latency_core_cycles,15
rha_metal,bench_records_per_us,531
rha_metal,cell_area_um2,7841.53
rha_metal,core_area_um2,23072.3
rha_metal,die_area_um2,28934
rha_metal,excepted_endpoints,456
rha_metal,exceptions,16
rha_metal,hold_slack_ns,0.003336
rha_metal,max_delays_ns,0.5
rha_metal,period_ns,0.941
rha_metal,power_mw,68.6678
rha_metal,setup_slack_ns,0.109735
rha_metal,synth_cells,34005
rha_metal,timed_endpoints,60554
rha_metal,wire_length_um,331325
rha_spare,bench_fail_latency_core_cycles,15
rha_spare,bench_records_per_us,531
rha_spare,cell_area_um2,7841.53
rha_spare,core_area_um2,23072.3
rha_spare,die_area_um2,28934
rha_spare,excepted_endpoints,456
rha_spare,exceptions,16
rha_spare,hold_slack_ns,0.003336
rha_spare,max_delays_ns,0.5
rha_spare,period_ns,0.941
rha_spare,power_mw,68.6658
rha_spare,setup_slack_ns,0.109698
rha_spare,synth_cells,34186
rha_spare,timed_endpoints,60554
rha_spare,wire_length_um,330538
