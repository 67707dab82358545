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
