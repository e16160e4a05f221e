name,figure,value
plr_chip,bench_channel_updates_per_sample,16
plr_chip,bench_cycles_per_sample,4
plr_chip,bench_nco_update_cycles,46
plr_chip,bench_tracking_end_ns,875301
plr_chip,bench_tracking_start_ns,495751
plr_chip,cell_area_um2,1.36073e+06
plr_chip,core_area_um2,3.18323e+06
plr_chip,die_area_um2,6.2997e+06
plr_chip,excepted_endpoints,819
plr_chip,exceptions,18
plr_chip,hold_slack_ns,0.055426
plr_chip,max_delays_ns,50.036
plr_chip,period_ns,7.518
plr_chip,power_mw,62.5488
plr_chip,setup_slack_ns,0.996687
plr_chip,synth_cells,50970
plr_chip,timed_endpoints,69507
plr_chip,wire_length_um,4.50593e+06
plr_chip_eco1,bench_channel_updates_per_sample,16
plr_chip_eco1,bench_cycles_per_sample,4
plr_chip_eco1,bench_nco_update_cycles,46
plr_chip_eco1,bench_tracking_end_ns,875301
plr_chip_eco1,bench_tracking_start_ns,495751
plr_chip_eco1,cell_area_um2,1.36098e+06
plr_chip_eco1,core_area_um2,3.18323e+06
plr_chip_eco1,die_area_um2,6.2997e+06
plr_chip_eco1,excepted_endpoints,819
plr_chip_eco1,exceptions,18
plr_chip_eco1,hold_slack_ns,0.06222
plr_chip_eco1,max_delays_ns,50.036
plr_chip_eco1,period_ns,7.518
plr_chip_eco1,power_mw,62.5793
plr_chip_eco1,setup_slack_ns,0.802074
plr_chip_eco1,synth_cells,50662
plr_chip_eco1,timed_endpoints,69517
plr_chip_eco1,wire_length_um,4.52733e+06
plr_chip_eco2,bench_channel_updates_per_sample,16
plr_chip_eco2,bench_cycles_per_sample,4
plr_chip_eco2,bench_nco_update_cycles,46
plr_chip_eco2,bench_tracking_end_ns,875301
plr_chip_eco2,bench_tracking_start_ns,495751
plr_chip_eco2,cell_area_um2,1.36098e+06
plr_chip_eco2,core_area_um2,3.18323e+06
plr_chip_eco2,die_area_um2,6.2997e+06
plr_chip_eco2,excepted_endpoints,28499
plr_chip_eco2,exceptions,22
plr_chip_eco2,hold_slack_ns,0.06222
plr_chip_eco2,max_delays_ns,74.036
plr_chip_eco2,period_ns,7.518
plr_chip_eco2,power_mw,62.5793
plr_chip_eco2,setup_slack_ns,0.802074
plr_chip_eco2,synth_cells,50662
plr_chip_eco2,timed_endpoints,111288
plr_chip_eco2,wire_length_um,4.52733e+06
plr_chip_eco3,bench_channel_updates_per_sample,16
plr_chip_eco3,bench_cycles_per_sample,4
plr_chip_eco3,bench_nco_update_cycles,46
plr_chip_eco3,bench_tracking_end_ns,875301
plr_chip_eco3,bench_tracking_start_ns,495751
plr_chip_eco3,cell_area_um2,1.3932e+06
plr_chip_eco3,core_area_um2,3.18323e+06
plr_chip_eco3,die_area_um2,6.2997e+06
plr_chip_eco3,excepted_endpoints,28499
plr_chip_eco3,exceptions,22
plr_chip_eco3,hold_slack_ns,0.062087
plr_chip_eco3,max_delays_ns,74.036
plr_chip_eco3,period_ns,7.518
plr_chip_eco3,power_mw,62.5868
plr_chip_eco3,setup_slack_ns,0.802727
plr_chip_eco3,synth_cells,50662
plr_chip_eco3,timed_endpoints,111288
plr_chip_eco3,wire_length_um,4.54012e+06
plr_chip_eco4,bench_channel_updates_per_sample,16
plr_chip_eco4,bench_cycles_per_sample,4
plr_chip_eco4,bench_nco_update_cycles,46
plr_chip_eco4,bench_tracking_end_ns,875301
plr_chip_eco4,bench_tracking_start_ns,495751
plr_chip_eco4,cell_area_um2,1.3932e+06
plr_chip_eco4,core_area_um2,3.18323e+06
plr_chip_eco4,die_area_um2,6.2997e+06
plr_chip_eco4,excepted_endpoints,28499
plr_chip_eco4,exceptions,22
plr_chip_eco4,hold_slack_ns,0.062101
plr_chip_eco4,max_delays_ns,74.036
plr_chip_eco4,period_ns,7.518
plr_chip_eco4,power_mw,62.589
plr_chip_eco4,setup_slack_ns,0.43061
plr_chip_eco4,synth_cells,50680
plr_chip_eco4,timed_endpoints,111288
plr_chip_eco4,wire_length_um,4.54254e+06
plr_chip_eco5,bench_channel_updates_per_sample,16
plr_chip_eco5,bench_cycles_per_sample,4
plr_chip_eco5,bench_nco_update_cycles,46
plr_chip_eco5,bench_tracking_end_ns,875301
plr_chip_eco5,bench_tracking_start_ns,495751
plr_chip_eco5,cell_area_um2,1.3932e+06
plr_chip_eco5,core_area_um2,3.18323e+06
plr_chip_eco5,die_area_um2,6.2997e+06
plr_chip_eco5,excepted_endpoints,28499
plr_chip_eco5,exceptions,22
plr_chip_eco5,hold_slack_ns,0.062136
plr_chip_eco5,max_delays_ns,74.036
plr_chip_eco5,period_ns,7.518
plr_chip_eco5,power_mw,62.5956
plr_chip_eco5,setup_slack_ns,0.302387
plr_chip_eco5,synth_cells,50736
plr_chip_eco5,timed_endpoints,111288
plr_chip_eco5,wire_length_um,4.55319e+06
