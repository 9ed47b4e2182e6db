name,figure,value
woodbridge_trs,bench_bank_busy_pct,34.9
woodbridge_trs,bench_bank_occupancy_pct,58.8
woodbridge_trs,bench_cycles,53406
woodbridge_trs,bench_event_cycles,5424
woodbridge_trs,bench_l3_reads,15165
woodbridge_trs,bench_lane_occupancy_pct,94.1
woodbridge_trs,bench_lanes,5
woodbridge_trs,bench_power_from_ns,38132
woodbridge_trs,bench_power_to_ns,59020
woodbridge_trs,bench_seeds,2567
woodbridge_trs,cell_area_um2,2.30166e+06
woodbridge_trs,core_area_um2,5.56289e+06
woodbridge_trs,die_area_um2,5.63688e+06
woodbridge_trs,excepted_endpoints,10694
woodbridge_trs,exceptions,17
woodbridge_trs,hold_slack_ns,0.101735
woodbridge_trs,lane_cycles,27120
woodbridge_trs,max_delays_ns,58
woodbridge_trs,period_ns,8
woodbridge_trs,power_mw,94.597
woodbridge_trs,setup_slack_ns,0.500224
woodbridge_trs,synth_cells,88468
woodbridge_trs,timed_endpoints,98490
woodbridge_trs,wire_length_um,8.84933e+06
woodbridge_trs_six_lanes,bench_bank_busy_pct,44.9
woodbridge_trs_six_lanes,bench_bank_occupancy_pct,67.3
woodbridge_trs_six_lanes,bench_cycles,41178
woodbridge_trs_six_lanes,bench_event_cycles,4222
woodbridge_trs_six_lanes,bench_l3_reads,15165
woodbridge_trs_six_lanes,bench_lane_occupancy_pct,89.7
woodbridge_trs_six_lanes,bench_lanes,6
woodbridge_trs_six_lanes,bench_power_from_ns,34412
woodbridge_trs_six_lanes,bench_power_to_ns,52668
woodbridge_trs_six_lanes,bench_seeds,2567
woodbridge_trs_six_lanes,cell_area_um2,2.5501e+06
woodbridge_trs_six_lanes,core_area_um2,6.20969e+06
woodbridge_trs_six_lanes,die_area_um2,6.28785e+06
woodbridge_trs_six_lanes,excepted_endpoints,10892
woodbridge_trs_six_lanes,exceptions,17
woodbridge_trs_six_lanes,hold_slack_ns,0.101568
woodbridge_trs_six_lanes,lane_cycles,25332
woodbridge_trs_six_lanes,max_delays_ns,58
woodbridge_trs_six_lanes,period_ns,8
woodbridge_trs_six_lanes,power_mw,110.924
woodbridge_trs_six_lanes,setup_slack_ns,0.391444
woodbridge_trs_six_lanes,synth_cells,97703
woodbridge_trs_six_lanes,timed_endpoints,108956
woodbridge_trs_six_lanes,wire_length_um,1.00617e+07
