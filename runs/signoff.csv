name,figure,value
erft_aut,bench_limb_cycles,16416
erft_aut,cell_area_um2,4131.11
erft_aut,core_area_um2,11556.8
erft_aut,die_area_um2,12508.1
erft_aut,excepted_endpoints,2078
erft_aut,exceptions,7
erft_aut,hold_slack_ns,0.007629
erft_aut,max_delays_ns,12.829
erft_aut,period_ns,0.943
erft_aut,power_mw,37.7218
erft_aut,setup_slack_ns,0.032494
erft_aut,synth_cells,25323
erft_aut,timed_endpoints,23041
erft_aut,wire_length_um,213423
erft_aut-progress,bench_limb_cycles,16416
erft_aut-progress,cell_area_um2,4150.27
erft_aut-progress,core_area_um2,11556.8
erft_aut-progress,die_area_um2,12508.1
erft_aut-progress,excepted_endpoints,2142
erft_aut-progress,exceptions,7
erft_aut-progress,hold_slack_ns,0.008046
erft_aut-progress,max_delays_ns,12.829
erft_aut-progress,period_ns,0.943
erft_aut-progress,power_mw,37.7673
erft_aut-progress,setup_slack_ns,0.020527
erft_aut-progress,synth_cells,25440
erft_aut-progress,timed_endpoints,23105
erft_aut-progress,wire_length_um,214778
erft_aut_1200,bench_limb_cycles,16416
erft_aut_1200,cell_area_um2,4187.51
erft_aut_1200,core_area_um2,11556.8
erft_aut_1200,die_area_um2,12508.1
erft_aut_1200,excepted_endpoints,2146
erft_aut_1200,exceptions,7
erft_aut_1200,hold_slack_ns,0.000267
erft_aut_1200,max_delays_ns,12.499
erft_aut_1200,period_ns,0.833
erft_aut_1200,power_mw,42.968
erft_aut_1200,setup_slack_ns,0.0092
erft_aut_1200,synth_cells,25504
erft_aut_1200,timed_endpoints,23325
erft_aut_1200,wire_length_um,213819
erft_aut_1200-spares,bench_limb_cycles,16416
erft_aut_1200-spares,cell_area_um2,4332.84
erft_aut_1200-spares,core_area_um2,11556.8
erft_aut_1200-spares,die_area_um2,12508.1
erft_aut_1200-spares,excepted_endpoints,2144
erft_aut_1200-spares,exceptions,8
erft_aut_1200-spares,hold_slack_ns,0.009091
erft_aut_1200-spares,max_delays_ns,12.499
erft_aut_1200-spares,period_ns,0.833
erft_aut_1200-spares,power_mw,43.6272
erft_aut_1200-spares,setup_slack_ns,0.003418
erft_aut_1200-spares,synth_cells,25570
erft_aut_1200-spares,timed_endpoints,23457
erft_aut_1200-spares,wire_length_um,218593
