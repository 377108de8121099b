name,figure,value
pfe,bench_cycles_per_flush,8
pfe,bench_idle_end_ns,11630
pfe,bench_idle_start_ns,9748
pfe,bench_load_end_ns,8790
pfe,bench_load_start_ns,3415
pfe,bench_lookup_cycles,7
pfe,bench_lookup_cycles_bank0,7
pfe,bench_lookup_cycles_bank1,7
pfe,bench_lookup_cycles_bank2,7
pfe,bench_lookup_cycles_bank3,7
pfe,bench_lookup_cycles_bank4,7
pfe,bench_lookup_cycles_bank5,7
pfe,bench_lookup_cycles_bank6,7
pfe,bench_lookup_cycles_bank7,7
pfe,bench_records_per_cycle,3.323
pfe,cell_area_um2,15377.1
pfe,core_area_um2,37019.2
pfe,die_area_um2,37883.6
pfe,excepted_endpoints,6234
pfe,exceptions,20
pfe,hold_slack_ns,0.005701
pfe,max_delays_ns,10.941
pfe,period_ns,0.941
pfe,power_mw,80.6151
pfe,setup_slack_ns,-0.034821
pfe,synth_cells,105176
pfe,timed_endpoints,56038
pfe,wire_length_um,758618
pfe_metal_trial,bench_cycles_per_flush,8
pfe_metal_trial,bench_idle_end_ns,11630
pfe_metal_trial,bench_idle_start_ns,9748
pfe_metal_trial,bench_load_end_ns,8790
pfe_metal_trial,bench_load_start_ns,3415
pfe_metal_trial,bench_lookup_cycles,7
pfe_metal_trial,bench_lookup_cycles_bank0,7
pfe_metal_trial,bench_lookup_cycles_bank1,7
pfe_metal_trial,bench_lookup_cycles_bank2,7
pfe_metal_trial,bench_lookup_cycles_bank3,7
pfe_metal_trial,bench_lookup_cycles_bank4,7
pfe_metal_trial,bench_lookup_cycles_bank5,7
pfe_metal_trial,bench_lookup_cycles_bank6,7
pfe_metal_trial,bench_lookup_cycles_bank7,7
pfe_metal_trial,bench_records_per_cycle,3.323
pfe_metal_trial,cell_area_um2,15109.3
pfe_metal_trial,core_area_um2,37019.2
pfe_metal_trial,die_area_um2,37883.6
pfe_metal_trial,excepted_endpoints,6112
pfe_metal_trial,exceptions,20
pfe_metal_trial,hold_slack_ns,0.007094
pfe_metal_trial,max_delays_ns,10.941
pfe_metal_trial,period_ns,0.941
pfe_metal_trial,power_mw,80.6562
pfe_metal_trial,setup_slack_ns,0.001012
pfe_metal_trial,synth_cells,103433
pfe_metal_trial,timed_endpoints,55815
pfe_metal_trial,wire_length_um,739101
pfe_spare,bench_cycles_per_flush,8
pfe_spare,bench_idle_end_ns,11630
pfe_spare,bench_idle_start_ns,9748
pfe_spare,bench_load_end_ns,8790
pfe_spare,bench_load_start_ns,3415
pfe_spare,bench_lookup_cycles,7
pfe_spare,bench_lookup_cycles_bank0,7
pfe_spare,bench_lookup_cycles_bank1,7
pfe_spare,bench_lookup_cycles_bank2,7
pfe_spare,bench_lookup_cycles_bank3,7
pfe_spare,bench_lookup_cycles_bank4,7
pfe_spare,bench_lookup_cycles_bank5,7
pfe_spare,bench_lookup_cycles_bank6,7
pfe_spare,bench_lookup_cycles_bank7,7
pfe_spare,bench_records_per_cycle,3.323
pfe_spare,cell_area_um2,15109.3
pfe_spare,core_area_um2,37019.2
pfe_spare,die_area_um2,37883.6
pfe_spare,excepted_endpoints,6112
pfe_spare,exceptions,20
pfe_spare,hold_slack_ns,0.007123
pfe_spare,max_delays_ns,10.941
pfe_spare,period_ns,0.941
pfe_spare,power_mw,80.6523
pfe_spare,setup_slack_ns,0.001084
pfe_spare,synth_cells,103433
pfe_spare,timed_endpoints,55815
pfe_spare,wire_length_um,738595
