name,figure,value
tfm,bench_cycles,233919
tfm,bench_refresh_cycles,53756
tfm,bench_refresh_symbols,4
tfm,cell_area_um2,6721.6
tfm,core_area_um2,32240.8
tfm,die_area_um2,33853.7
tfm,die_aspect_ratio,1.58081
tfm,excepted_endpoints,2892
tfm,exceptions,12
tfm,hold_slack_ns,0.005703
tfm,max_delays_ns,0.941
tfm,period_ns,0.941
tfm,power_mw,97.2476
tfm,refresh_cycles_per_symbol,13439
tfm,setup_slack_ns,0.026621
tfm,synth_cells,47586
tfm,timed_endpoints,33311
tfm,wire_length_um,397279
tfm_predict,bench_cycles,233919
tfm_predict,bench_refresh_cycles,53756
tfm_predict,bench_refresh_symbols,4
tfm_predict,cell_area_um2,7366.33
tfm_predict,core_area_um2,32240.8
tfm_predict,die_area_um2,33853.7
tfm_predict,die_aspect_ratio,1.58081
tfm_predict,excepted_endpoints,3920
tfm_predict,exceptions,12
tfm_predict,hold_slack_ns,0.00774
tfm_predict,max_delays_ns,0.941
tfm_predict,period_ns,0.941
tfm_predict,power_mw,97.6652
tfm_predict,refresh_cycles_per_symbol,13439
tfm_predict,setup_slack_ns,0.025319
tfm_predict,synth_cells,52680
tfm_predict,timed_endpoints,36229
tfm_predict,wire_length_um,409514
