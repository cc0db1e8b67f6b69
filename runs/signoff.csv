name,figure,value
tfm,bench_cycles,233919
tfm,bench_refresh_cycles,53756
tfm,bench_refresh_symbols,4
tfm,cell_area_um2,6704.16
tfm,core_area_um2,31369.5
tfm,die_area_um2,32957.2
tfm,die_aspect_ratio,1.55037
tfm,excepted_endpoints,2892
tfm,exceptions,12
tfm,hold_slack_ns,0.006416
tfm,max_delays_ns,0.941
tfm,period_ns,0.941
tfm,power_mw,97.3287
tfm,refresh_cycles_per_symbol,13439
tfm,setup_slack_ns,0.030335
tfm,synth_cells,47593
tfm,timed_endpoints,33317
tfm,wire_length_um,379241
tfm_predict,bench_cycles,233919
tfm_predict,bench_refresh_cycles,53756
tfm_predict,bench_refresh_symbols,4
tfm_predict,cell_area_um2,7402.78
tfm_predict,core_area_um2,31369.5
tfm_predict,die_area_um2,32957.2
tfm_predict,die_aspect_ratio,1.55037
tfm_predict,excepted_endpoints,3920
tfm_predict,exceptions,12
tfm_predict,hold_slack_ns,0.006186
tfm_predict,max_delays_ns,0.941
tfm_predict,period_ns,0.941
tfm_predict,power_mw,97.6267
tfm_predict,refresh_cycles_per_symbol,13439
tfm_predict,setup_slack_ns,0.009908
tfm_predict,synth_cells,52574
tfm_predict,timed_endpoints,36225
tfm_predict,wire_length_um,395996
