name,figure,value
concentrator,bench_cycles,45852
concentrator,bench_lost_hits,0
concentrator,bench_lost_triggers,0
concentrator,bench_track_lost_hits,0
concentrator,bench_track_lost_triggers,0
concentrator,bench_track_trigger_rate_khz,993.6
concentrator,bench_track_tube_rate_khz,150.4
concentrator,bench_track_withheld,0
concentrator,bench_traffic_end_ns,373309
concentrator,bench_traffic_start_ns,14129
concentrator,bench_trigger_rate_khz,1113.6
concentrator,bench_tube_rate_khz,154.6
concentrator,bench_window_bx,16
concentrator,cell_area_um2,593641
concentrator,core_area_um2,1.02015e+07
concentrator,die_area_um2,1.03789e+07
concentrator,excepted_endpoints,12288
concentrator,exceptions,16
concentrator,hold_slack_ns,0.080046
concentrator,max_delays_ns,8.51
concentrator,period_ns,8.51
concentrator,power_mw,152.62
concentrator,setup_slack_ns,0.631391
concentrator,synth_cells,13791
concentrator,timed_endpoints,32354
concentrator,wire_length_um,2.90751e+06
superlayer,cell_area_um2,763282
superlayer,core_area_um2,1.82767e+06
superlayer,die_area_um2,1.88698e+06
superlayer,excepted_endpoints,14828
superlayer,exceptions,16
superlayer,hold_slack_ns,0.048921
superlayer,max_delays_ns,8.51
superlayer,period_ns,8.51
superlayer,power_mw,31.7801
superlayer,setup_slack_ns,0.128821
superlayer,synth_cells,38304
superlayer,timed_endpoints,36381
superlayer,wire_length_um,2.31872e+06
