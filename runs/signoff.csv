name,figure,value
carnelian_mot,bench_frame_cycles,28876
carnelian_mot,cell_area_um2,9576.51
carnelian_mot,core_area_um2,34780.2
carnelian_mot,die_area_um2,36454.9
carnelian_mot,excepted_endpoints,2669
carnelian_mot,exceptions,25
carnelian_mot,hold_slack_ns,0.006157
carnelian_mot,max_delays_ns,3.611
carnelian_mot,period_ns,1.111
carnelian_mot,power_mw,41.2084
carnelian_mot,setup_slack_ns,0.034206
carnelian_mot,synth_cells,56577
carnelian_mot,timed_endpoints,45291
carnelian_mot,wire_length_um,637002
