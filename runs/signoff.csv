name,figure,value
xcm,bench_bank_latency_spread_cycles,0
xcm,bench_contended_latency_cycles,17
xcm,bench_cycles,8389
xcm,bench_peak_events_per_cycle,2
xcm,bench_sustained_events_per_cycle,1.669
xcm,bench_uncontended_latency_cycles,9
xcm,cell_area_um2,6768.2
xcm,core_area_um2,156267
xcm,die_area_um2,158786
xcm,excepted_endpoints,995
xcm,exceptions,12
xcm,hold_slack_ns,-0.008539
xcm,max_delays_ns,1
xcm,period_ns,1
xcm,power_mw,126.224
xcm,setup_slack_ns,-0.28512
xcm,synth_cells,30257
xcm,timed_endpoints,28395
xcm,wire_length_um,981284
xcm_bank,bench_bank_latency_spread_cycles,0
xcm_bank,bench_contended_latency_cycles,17
xcm_bank,bench_cycles,7698
xcm_bank,bench_peak_events_per_cycle,2
xcm_bank,bench_sustained_events_per_cycle,1.819
xcm_bank,bench_uncontended_latency_cycles,9
xcm_bank,cell_area_um2,3801.62
xcm_bank,core_area_um2,14865.5
xcm_bank,die_area_um2,15137.5
xcm_bank,excepted_endpoints,4
xcm_bank,exceptions,4
xcm_bank,hold_slack_ns,0.007213
xcm_bank,period_ns,1
xcm_bank,power_mw,13.7765
xcm_bank,setup_slack_ns,0.003915
xcm_bank,synth_cells,22669
xcm_bank,timed_endpoints,16711
xcm_bank,wire_length_um,218291
