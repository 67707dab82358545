run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth_first_lane,are_lane,1_synth,,,,,,3902,21071,synth_first.rst
synth_first_combine,are_combine,1_synth,,,,,,3565,20766,synth_first.rst
synth_first_top,are_top,1_synth,,,,,,2042,13987,synth_first.rst
lane_outline_99,are_lane,5_place,0,0,,not routed,not routed,3155,21425,partition_place.rst
lane_place,are_lane,5_place,0,0,-13.8,not routed,not routed,3232,22046,partition_place.rst
combine_place,are_combine,5_place,0,0,-12.1,not routed,not routed,3527,21788,partition_place.rst
top_gpl_density_050,are_top,5_1_global,,,,not routed,not routed,,,top_place.rst
top_wires_unlimited,are_top,5_place,-300.6,-1441.4,2.4,not routed,not routed,2984,17135,top_place.rst
top_place,are_top,5_place,-17.4,-118.0,2.4,not routed,not routed,3127,17963,top_place.rst
synth_rightsized_lane,are_lane,1_synth,,,,,,3838,20919,synth_rightsized.rst
synth_rightsized_combine,are_combine,1_synth,,,,,,3075,17939,synth_rightsized.rst
synth_rightsized_top,are_top,1_synth,,,,,,2012,13729,synth_rightsized.rst
lane_budget_no_margin,are_lane,5_place,0,0,-14.1,not routed,not routed,3098,21343,outline_6to1.rst
combine_budget_no_margin,are_combine,5_place,0,0,-8.9,not routed,not routed,2934,18511,outline_6to1.rst
lane_outline_6to1,are_lane,5_place,0,0,-14.1,not routed,not routed,3099,21343,outline_6to1.rst
combine_outline_6to1,are_combine,5_place,0,0,-8.9,not routed,not routed,2935,18511,outline_6to1.rst
top_reserve_before_grid,are_top,4_pdn,,,,not routed,not routed,,,eco_reserve.rst
top_port_fences,are_top,5_1_global,,,,not routed,not routed,,,top_ports.rst
top_repair_then_legalize,are_top,5_place,-1.2,-1.2,1.9,not routed,not routed,2818,16934,top_ports.rst
top_ports_placed,are_top,5_place,0,0,1.9,not routed,not routed,2819,16934,top_ports.rst
top_ports_global_route,are_top,5_place,-263.7,-7122.4,2.1,1512,not routed,2819,16934,top_ports.rst
combine_grt_center_sram,are_combine,7_grt,,,,5923,,,,route_first_pass.rst
lane_final,are_lane,final,13.8,0,4.1,0,0,3509,25945,route_first_pass.rst
combine_final,are_combine,final,5.1,0,-20.0,0,0,3346,22675,route_first_pass.rst
top_grt_first,are_top,7_grt,-72.6,-75.4,-65.3,2122,,,,route_first_pass.rst
top_final_first,are_top,final,-132,-2361,-61,2122,15850,,,route_first_pass.rst
top_west_registers,are_top,5_place,-951.5,-132270.3,2.1,6142,not routed,2832,16931,sram_clock_and_west_region.rst
top_west_logic,are_top,5_place,-178.7,-3254.5,2.0,1047,not routed,2860,16937,sram_clock_and_west_region.rst
top_tree_hold_repair,are_top,7_grt,-277.6,-548.3,-65.8,6783,not routed,,,sram_clock_and_west_region.rst
lane_second_final,are_lane,final,13.4,0,2.9,0,0,3371,24048,second_pass.rst
combine_second_final,are_combine,final,7.2,0,2.1,0,0,3255,21430,second_pass.rst
top_second_grt,are_top,7_grt,-76.8,-127.7,-108.6,1176,not routed,,17529,second_pass.rst
top_second_final,are_top,final,-92.7,-369.7,-105.0,1176,3644,3052,18036,second_pass.rst
lane_chains_by_leaf_trial,are_lane,7_grt,14.7,0,6.0,0,not routed,3311,22840,lane_chains_by_leaf.rst
top_third_grt,are_top,7_grt,-156.5,-421.2,-114.0,1148,not routed,,,third_pass_top.rst
top_third_route,are_top,8_route,,,,1148,699,,,third_pass_top.rst
top_third_eco_final,are_top,final,-166.7,-2372,-74.5,1363,619,3381,21704,third_pass_top.rst
chains_by_leaf_lane,are_lane,7_grt,14.7,0,6.0,0,not routed,3311,22840,partition_outline.rst
chains_by_leaf_combine,are_combine,7_grt,9.6,0,6.0,0,not routed,3161,19756,partition_outline.rst
outline_lane_107,are_lane,7_grt,7.1,0,6.1,0,not routed,3319,22929,partition_outline.rst
outline_lane_final,are_lane,final,25.6,0,4.5,0,0,3323,23004,partition_outline.rst
outline_combine_final,are_combine,final,12.6,0,4.4,0,0,3171,19880,partition_outline.rst
outline_top_place,are_top,5_place,-92.2,-923.3,2.3,966,not routed,2909,16921,partition_outline.rst
top_fourth_grt,are_top,7_grt,-8.7,-24.7,-77.1,1015,not routed,,,fourth_pass_top.rst
top_fourth_route,are_top,8_route,,,,1015,1809,,,fourth_pass_top.rst
top_fourth_eco_final,are_top,final,-148.7,-745.2,-51.3,1881,1853,3698,26107,fourth_pass_top.rst
top_tree_trial_grt,are_top,7_grt,-4.6,-10.0,-73.2,,not routed,,,fourth_pass_top.rst
top_eco_hb3_trial,are_top,8_eco,,,,1788,not routed,,,fourth_pass_top.rst
top_fifth_status_copy_grt,are_top,7_grt,0.0,0.0,-86.4,1047,stopped in route,3025.4,18336,fifth_pass_top.rst
top_fifth_place,are_top,5_place,0.0,0.0,2.1,,not routed,2892.6,17183,fifth_pass_top.rst
top_fifth_grt,are_top,7_grt,0.0,0.0,-93.1,1080,not routed,,,fifth_pass_top.rst
top_fifth_route,are_top,8_route,,,,1080,16016,,,fifth_pass_top.rst
top_fifth_eco_final,are_top,final,-80.0,-235.5,-2.8,1784,2548,3443.5,22507,fifth_pass_top.rst
lane_clean_checkout,are_lane,final,0.0,0.0,0.1,,0,3295.2,23004,fifth_pass_top.rst
combine_clean_checkout,are_combine,final,0.0,0.0,2.7,,0,3142.6,19880,fifth_pass_top.rst
top_sixth_trial_gaps_grt,are_top,7_grt,-22.3,-73.5,-108.9,2902,not routed,3110.5,18743,sixth_pass_top.rst
top_sixth_trial_gaps_route,are_top,8_route,,,,2902,11355,,,sixth_pass_top.rst
top_sixth_trial_wire200_grt,are_top,7_grt,,,,15135,stopped at global route,,,sixth_pass_top.rst
top_sixth_place,are_top,5_place,0.0,0.0,1.9,,not routed,3031.0,17732,sixth_pass_top.rst
top_sixth_grt,are_top,7_grt,-20.5,-30.0,-128.0,2573,not routed,,18843,sixth_pass_top.rst
top_sixth_route,are_top,8_route,,,,2573,18254,,,sixth_pass_top.rst
top_sixth_eco_final,are_top,final,-173.6,-963.6,-5.0,2683,3257,3557.2,22201,sixth_pass_top.rst
top_sixth_wide_place,are_top,5_place,0.0,0.0,1.8,,not routed,3050.0,17806,sixth_pass_top.rst
top_sixth_wide_route,are_top,8_route,,,,2885,12821,,,sixth_pass_top.rst
top_sixth_wide_eco_final,are_top,final,-127.8,-1334.6,-5.0,3836,370,3526.5,21642,sixth_pass_top.rst
top_head_place,are_top,5_place,0.0,0.0,1.9,,not routed,3025.9,17739,sixth_pass_top.rst
top_head_grt,are_top,7_grt,0.0,0.0,-143.0,2669,not routed,,18758,sixth_pass_top.rst
top_head_route,are_top,8_route,,,,2669,11561,,,sixth_pass_top.rst
seventh_grt,are_top,7_grt,0.0,0.0,-115.5,2669,not routed,,,clock_taps.rst
taps_grt,are_top,7_grt,0.0,0.0,-87.0,2950,not routed,,17992,clock_taps.rst
seventh_pass,are_top,9_final,0.0,0.0,-10.6,,319,3520.5,21908,seventh_pass_top.rst
eco_fanout,are_top,8_eco,,,,,336,,,eco_slew.rst
pin_edges,are_top,8_route,,,-60.0,2738,11466,,,pin_edges.rst
eighth_pass,are_top,9_final,0.0,0.0,-5.4,2950,303,3490.5,21309,eighth_pass_top.rst
columns_off_straps,are_top,7_grt,,,-39.9,2687,not routed,,,stagger.rst
stagger,are_top,8_route,-13.9,,-46.0,0,7077,,,stagger.rst
ninth_pass,are_top,9_final,0.0,0.0,1.8,0,0,3632.6,22858,ninth_pass_top.rst
tenth_pass,are_top,9_final,0.0,0.0,0.6,0,0,3635.5,22888,tenth_pass_top.rst
clean_c0b2eca,are_top,9_final,-5.1,-7.4,-10.2,0,8,3732.1,23101,clean_run_base.rst
eco_top_c0b2eca,are_top_eco,9_final,7.3,,-12.2,0,0,3682.2,22657,eco_top.rst
fix_incr_9687214,are_top,9_final,0.0,0.0,10.8,0,0,3762.6,23451,fix_stage.rst
eco_rows_9687214,are_top_eco,9_final,30.4,,7.9,0,0,3711.4,,eco_top_rows.rst
clean_43d0d4b,are_top,9_final,29.4,,10.9,0,0,3761.3,,clean_run_43d0d4b.rst
