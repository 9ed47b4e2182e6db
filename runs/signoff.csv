name,figure,value
woodbridge_trs,bench_bank_busy_pct,34.8
woodbridge_trs,bench_bank_occupancy_pct,59.5
woodbridge_trs,bench_cycles,117230
woodbridge_trs,bench_event_cycles,5422
woodbridge_trs,bench_l3_reads,15091
woodbridge_trs,bench_lane_occupancy_pct,95.2
woodbridge_trs,bench_lanes,5
woodbridge_trs,bench_power_from_ns,37300
woodbridge_trs,bench_power_to_ns,57948
woodbridge_trs,bench_seeds,2563
woodbridge_trs,cell_area_um2,2.34047e+06
woodbridge_trs,core_area_um2,5.56289e+06
woodbridge_trs,die_area_um2,5.63688e+06
woodbridge_trs,excepted_endpoints,10724
woodbridge_trs,exceptions,17
woodbridge_trs,hold_slack_ns,0.102961
woodbridge_trs,lane_cycles,27110
woodbridge_trs,max_delays_ns,58
woodbridge_trs,period_ns,8
woodbridge_trs,power_mw,85.5077
woodbridge_trs,setup_slack_ns,0.10968
woodbridge_trs,synth_cells,95542
woodbridge_trs,timed_endpoints,96420
woodbridge_trs,wire_length_um,9.75432e+06
woodbridge_trs_six_lanes,bench_bank_busy_pct,42.9
woodbridge_trs_six_lanes,bench_bank_occupancy_pct,68.7
woodbridge_trs_six_lanes,bench_cycles,91366
woodbridge_trs_six_lanes,bench_event_cycles,4402
woodbridge_trs_six_lanes,bench_l3_reads,15091
woodbridge_trs_six_lanes,bench_lane_occupancy_pct,91.6
woodbridge_trs_six_lanes,bench_lanes,6
woodbridge_trs_six_lanes,bench_power_from_ns,34348
woodbridge_trs_six_lanes,bench_power_to_ns,52236
woodbridge_trs_six_lanes,bench_seeds,2563
woodbridge_trs_six_lanes,cell_area_um2,2.64549e+06
woodbridge_trs_six_lanes,core_area_um2,6.20969e+06
woodbridge_trs_six_lanes,die_area_um2,6.28785e+06
woodbridge_trs_six_lanes,excepted_endpoints,10928
woodbridge_trs_six_lanes,exceptions,17
woodbridge_trs_six_lanes,hold_slack_ns,0.096698
woodbridge_trs_six_lanes,lane_cycles,26412
woodbridge_trs_six_lanes,max_delays_ns,58
woodbridge_trs_six_lanes,period_ns,8
woodbridge_trs_six_lanes,power_mw,100.774
woodbridge_trs_six_lanes,setup_slack_ns,0.161399
woodbridge_trs_six_lanes,synth_cells,108098
woodbridge_trs_six_lanes,timed_endpoints,106472
woodbridge_trs_six_lanes,wire_length_um,1.1342e+07
