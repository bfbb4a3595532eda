name,figure,value
kasane_rpu,bench_cycles,173131
kasane_rpu,bench_pixel_throughput_pct,100
kasane_rpu,cell_area_um2,671551
kasane_rpu,core_area_um2,3.58533e+06
kasane_rpu,die_area_um2,3.67028e+06
kasane_rpu,excepted_endpoints,4804
kasane_rpu,exceptions,19
kasane_rpu,hold_slack_ns,0.025394
kasane_rpu,max_delays_ns,8
kasane_rpu,period_ns,8.6088
kasane_rpu,power_mw,37.9647
kasane_rpu,setup_slack_ns,0.808528
kasane_rpu,synth_cells,27816
kasane_rpu,timed_endpoints,59660
kasane_rpu,wire_length_um,2.42651e+06
kasane_rpu_compact,bench_cycles,173131
kasane_rpu_compact,bench_pixel_throughput_pct,100
kasane_rpu_compact,cell_area_um2,707572
kasane_rpu_compact,core_area_um2,2.76874e+06
kasane_rpu_compact,die_area_um2,2.84345e+06
kasane_rpu_compact,excepted_endpoints,4804
kasane_rpu_compact,exceptions,19
kasane_rpu_compact,hold_slack_ns,0.071075
kasane_rpu_compact,max_delays_ns,8
kasane_rpu_compact,period_ns,8.6088
kasane_rpu_compact,power_mw,21.1324
kasane_rpu_compact,setup_slack_ns,0.63066
kasane_rpu_compact,synth_cells,28086
kasane_rpu_compact,timed_endpoints,61068
kasane_rpu_compact,wire_length_um,2.48465e+06
kasane_rpu_fix,bench_cycles,173131
kasane_rpu_fix,bench_pixel_throughput_pct,100
kasane_rpu_fix,cell_area_um2,718479
kasane_rpu_fix,core_area_um2,2.76874e+06
kasane_rpu_fix,die_area_um2,2.84345e+06
kasane_rpu_fix,excepted_endpoints,4852
kasane_rpu_fix,exceptions,21
kasane_rpu_fix,hold_slack_ns,0.065178
kasane_rpu_fix,max_delays_ns,8
kasane_rpu_fix,period_ns,8.6088
kasane_rpu_fix,power_mw,21.3625
kasane_rpu_fix,setup_slack_ns,0.431097
kasane_rpu_fix,synth_cells,28345
kasane_rpu_fix,timed_endpoints,61240
kasane_rpu_fix,wire_length_um,2.61379e+06
kasane_rpu_metal,bench_cycles,173131
kasane_rpu_metal,bench_pixel_throughput_pct,100
kasane_rpu_metal,cell_area_um2,697746
kasane_rpu_metal,core_area_um2,3.58533e+06
kasane_rpu_metal,die_area_um2,3.67028e+06
kasane_rpu_metal,excepted_endpoints,4800
kasane_rpu_metal,exceptions,19
kasane_rpu_metal,hold_slack_ns,0.087349
kasane_rpu_metal,max_delays_ns,8
kasane_rpu_metal,period_ns,8.6088
kasane_rpu_metal,power_mw,39.1991
kasane_rpu_metal,setup_slack_ns,0.838094
kasane_rpu_metal,synth_cells,27810
kasane_rpu_metal,timed_endpoints,60546
kasane_rpu_metal,wire_length_um,2.60911e+06
kasane_rpu_power,bench_cycles,173131
kasane_rpu_power,bench_pixel_throughput_pct,100
kasane_rpu_power,cell_area_um2,708389
kasane_rpu_power,core_area_um2,3.58533e+06
kasane_rpu_power,die_area_um2,3.67028e+06
kasane_rpu_power,excepted_endpoints,4800
kasane_rpu_power,exceptions,19
kasane_rpu_power,hold_slack_ns,0.044493
kasane_rpu_power,max_delays_ns,8
kasane_rpu_power,period_ns,8.6088
kasane_rpu_power,power_mw,21.6697
kasane_rpu_power,setup_slack_ns,0.475256
kasane_rpu_power,synth_cells,28086
kasane_rpu_power,timed_endpoints,61342
kasane_rpu_power,wire_length_um,2.53911e+06
kasane_rpu_spare,bench_cycles,173131
kasane_rpu_spare,bench_pixel_throughput_pct,100
kasane_rpu_spare,cell_area_um2,697746
kasane_rpu_spare,core_area_um2,3.58533e+06
kasane_rpu_spare,die_area_um2,3.67028e+06
kasane_rpu_spare,excepted_endpoints,4800
kasane_rpu_spare,exceptions,19
kasane_rpu_spare,hold_slack_ns,0.087341
kasane_rpu_spare,max_delays_ns,8
kasane_rpu_spare,period_ns,8.6088
kasane_rpu_spare,power_mw,39.1988
kasane_rpu_spare,setup_slack_ns,0.838082
kasane_rpu_spare,synth_cells,27862
kasane_rpu_spare,timed_endpoints,60538
kasane_rpu_spare,wire_length_um,2.60536e+06
kasane_rpu_sync,bench_cycles,173131
kasane_rpu_sync,bench_pixel_throughput_pct,100
kasane_rpu_sync,cell_area_um2,674897
kasane_rpu_sync,core_area_um2,3.58533e+06
kasane_rpu_sync,die_area_um2,3.67028e+06
kasane_rpu_sync,excepted_endpoints,4804
kasane_rpu_sync,exceptions,19
kasane_rpu_sync,hold_slack_ns,0.019439
kasane_rpu_sync,max_delays_ns,8
kasane_rpu_sync,period_ns,8.6088
kasane_rpu_sync,power_mw,37.9711
kasane_rpu_sync,setup_slack_ns,0.791602
kasane_rpu_sync,synth_cells,27862
kasane_rpu_sync,timed_endpoints,59700
kasane_rpu_sync,wire_length_um,2.42147e+06
