name,figure,value
woodbridge_trs,bench_bank_busy_pct,34.4
woodbridge_trs,bench_bank_occupancy_pct,59.7
woodbridge_trs,bench_cycles,85337
woodbridge_trs,bench_event_cycles,5499
woodbridge_trs,bench_l3_reads,15117
woodbridge_trs,bench_lane_occupancy_pct,95.5
woodbridge_trs,bench_lanes,5
woodbridge_trs,bench_power_from_ns,37892
woodbridge_trs,bench_power_to_ns,58476
woodbridge_trs,bench_seeds,2564
woodbridge_trs,cell_area_um2,2.28994e+06
woodbridge_trs,core_area_um2,5.56289e+06
woodbridge_trs,die_area_um2,5.63688e+06
woodbridge_trs,excepted_endpoints,10724
woodbridge_trs,exceptions,17
woodbridge_trs,hold_slack_ns,0.102442
woodbridge_trs,lane_cycles,27495
woodbridge_trs,max_delays_ns,58
woodbridge_trs,period_ns,8
woodbridge_trs,power_mw,85.9713
woodbridge_trs,setup_slack_ns,0.295521
woodbridge_trs,synth_cells,88673
woodbridge_trs,timed_endpoints,96420
woodbridge_trs,wire_length_um,9.19327e+06
woodbridge_trs_six_lanes,bench_bank_busy_pct,41.4
woodbridge_trs_six_lanes,bench_bank_occupancy_pct,67.9
woodbridge_trs_six_lanes,bench_cycles,67254
woodbridge_trs_six_lanes,bench_event_cycles,4561
woodbridge_trs_six_lanes,bench_l3_reads,15117
woodbridge_trs_six_lanes,bench_lane_occupancy_pct,90.6
woodbridge_trs_six_lanes,bench_lanes,6
woodbridge_trs_six_lanes,bench_power_from_ns,34412
woodbridge_trs_six_lanes,bench_power_to_ns,52500
woodbridge_trs_six_lanes,bench_seeds,2564
woodbridge_trs_six_lanes,cell_area_um2,2.53577e+06
woodbridge_trs_six_lanes,core_area_um2,6.20969e+06
woodbridge_trs_six_lanes,die_area_um2,6.28785e+06
woodbridge_trs_six_lanes,excepted_endpoints,10928
woodbridge_trs_six_lanes,exceptions,17
woodbridge_trs_six_lanes,hold_slack_ns,0.101187
woodbridge_trs_six_lanes,lane_cycles,27366
woodbridge_trs_six_lanes,max_delays_ns,58
woodbridge_trs_six_lanes,period_ns,8
woodbridge_trs_six_lanes,power_mw,98.3578
woodbridge_trs_six_lanes,setup_slack_ns,0.134917
woodbridge_trs_six_lanes,synth_cells,99441
woodbridge_trs_six_lanes,timed_endpoints,106472
woodbridge_trs_six_lanes,wire_length_um,9.95644e+06
