name,figure,value
woodbridge_trs,bench_bank_busy_pct,30.3
woodbridge_trs,bench_bank_occupancy_pct,57.6
woodbridge_trs,bench_cycles,25463
woodbridge_trs,bench_event_cycles,6205
woodbridge_trs,bench_l3_reads,15036
woodbridge_trs,bench_lane_occupancy_pct,92.1
woodbridge_trs,bench_lanes,5
woodbridge_trs,bench_power_from_ns,37700
woodbridge_trs,bench_power_to_ns,59036
woodbridge_trs,bench_seeds,2576
woodbridge_trs,cell_area_um2,2.09575e+06
woodbridge_trs,core_area_um2,5.33876e+06
woodbridge_trs,die_area_um2,5.41124e+06
woodbridge_trs,excepted_endpoints,10394
woodbridge_trs,exceptions,17
woodbridge_trs,hold_slack_ns,0.111223
woodbridge_trs,lane_cycles,31025
woodbridge_trs,max_delays_ns,58
woodbridge_trs,period_ns,8
woodbridge_trs,power_mw,90.4567
woodbridge_trs,setup_slack_ns,0.40861
woodbridge_trs,synth_cells,84768
woodbridge_trs,timed_endpoints,90598
woodbridge_trs,wire_length_um,8.24731e+06
woodbridge_trs_six_lanes,bench_bank_busy_pct,36.9
woodbridge_trs_six_lanes,bench_bank_occupancy_pct,68.1
woodbridge_trs_six_lanes,bench_cycles,21010
woodbridge_trs_six_lanes,bench_event_cycles,5095
woodbridge_trs_six_lanes,bench_l3_reads,15036
woodbridge_trs_six_lanes,bench_lane_occupancy_pct,90.9
woodbridge_trs_six_lanes,bench_lanes,6
woodbridge_trs_six_lanes,bench_power_from_ns,34412
woodbridge_trs_six_lanes,bench_power_to_ns,52444
woodbridge_trs_six_lanes,bench_seeds,2576
woodbridge_trs_six_lanes,cell_area_um2,2.34195e+06
woodbridge_trs_six_lanes,core_area_um2,5.9189e+06
woodbridge_trs_six_lanes,die_area_um2,5.9952e+06
woodbridge_trs_six_lanes,excepted_endpoints,10570
woodbridge_trs_six_lanes,exceptions,17
woodbridge_trs_six_lanes,hold_slack_ns,0.09965
woodbridge_trs_six_lanes,lane_cycles,30570
woodbridge_trs_six_lanes,max_delays_ns,58
woodbridge_trs_six_lanes,period_ns,8
woodbridge_trs_six_lanes,power_mw,108.934
woodbridge_trs_six_lanes,setup_slack_ns,0.109909
woodbridge_trs_six_lanes,synth_cells,92529
woodbridge_trs_six_lanes,timed_endpoints,99496
woodbridge_trs_six_lanes,wire_length_um,9.39815e+06
