name,figure,value
plr_chip,bench_channel_updates_per_sample,16
plr_chip,bench_cycles_per_sample,4
plr_chip,bench_nco_update_cycles,46
plr_chip,cell_area_um2,1.41511e+06
plr_chip,core_area_um2,3.18323e+06
plr_chip,die_area_um2,6.2997e+06
plr_chip,excepted_endpoints,819
plr_chip,exceptions,18
plr_chip,hold_slack_ns,-2.26893
plr_chip,max_delays_ns,50.036
plr_chip,period_ns,7.518
plr_chip,power_mw,66.3749
plr_chip,setup_slack_ns,-1.05154
plr_chip,synth_cells,50585
plr_chip,timed_endpoints,68865
plr_chip,wire_length_um,1.30038e+07
