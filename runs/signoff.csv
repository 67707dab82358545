name,figure,value
are_combine,bench_cycles,22936
are_combine,bench_pairs_per_cycle,1
are_combine,bench_reg_ack_cycles,6
are_combine,bench_stream_credit_cycles,7
are_combine,cell_area_um2,3142.65
are_combine,core_area_um2,6567.3
are_combine,die_area_um2,7121.57
are_combine,excepted_endpoints,0
are_combine,exceptions,2
are_combine,hold_slack_ns,0.004339
are_combine,period_ns,0.9375
are_combine,setup_slack_ns,0.01264
are_combine,synth_cells,17937
are_combine,timed_endpoints,18430
are_combine,wire_length_um,126360
are_lane,bench_cycles,22936
are_lane,bench_pairs_per_cycle,1
are_lane,bench_reg_ack_cycles,6
are_lane,bench_stream_credit_cycles,7
are_lane,cell_area_um2,3295.24
are_lane,core_area_um2,7772.89
are_lane,die_area_um2,8398.08
are_lane,excepted_endpoints,0
are_lane,exceptions,2
are_lane,hold_slack_ns,0.00431
are_lane,period_ns,0.9375
are_lane,setup_slack_ns,0.025992
are_lane,synth_cells,20915
are_lane,timed_endpoints,17036
are_lane,wire_length_um,137291
are_top,bench_cycles,22936
are_top,bench_pairs_per_cycle,1
are_top,bench_reg_ack_cycles,6
are_top,bench_stream_credit_cycles,7
are_top,cell_area_um2,3732.14
are_top,core_area_um2,57520.4
are_top,die_area_um2,57946.8
are_top,excepted_endpoints,300
are_top,exceptions,15
are_top,hold_slack_ns,-0.010179
are_top,max_delays_ns,0.9375
are_top,period_ns,0.9375
are_top,power_mw,88.4731
are_top,setup_slack_ns,-0.005101
are_top,synth_cells,13807
are_top,timed_endpoints,21912
are_top,wire_length_um,439891
are_top_eco,bench_cycles,22936
are_top_eco,bench_pairs_per_cycle,1
are_top_eco,bench_reg_ack_cycles,6
are_top_eco,bench_stream_credit_cycles,7
are_top_eco,cell_area_um2,3711.4
are_top_eco,core_area_um2,57520.4
are_top_eco,die_area_um2,57946.8
are_top_eco,eco_instances,510
are_top_eco,hold_slack_ns,0.007908
are_top_eco,period_ns,0.9375
are_top_eco,power_mw,88.3554
are_top_eco,setup_slack_ns,0.030394
are_top_eco,synth_cells,13807
are_top_eco,wire_length_um,449501
