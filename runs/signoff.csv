name,figure,value
carnelian_mot,bench_frame_cycles,28940
carnelian_mot,cell_area_um2,9036.17
carnelian_mot,core_area_um2,34020.1
carnelian_mot,die_area_um2,35676.6
carnelian_mot,excepted_endpoints,2376
carnelian_mot,exceptions,25
carnelian_mot,hold_slack_ns,0.010557
carnelian_mot,max_delays_ns,3.611
carnelian_mot,period_ns,1.111
carnelian_mot,power_mw,31.26
carnelian_mot,setup_slack_ns,0.047877
carnelian_mot,synth_cells,51274
carnelian_mot,timed_endpoints,46469
carnelian_mot,wire_length_um,598117
carnelian_mot_1ghz,bench_frame_cycles,28940
carnelian_mot_1ghz,cell_area_um2,9083.06
carnelian_mot_1ghz,core_area_um2,34020.1
carnelian_mot_1ghz,die_area_um2,35676.6
carnelian_mot_1ghz,excepted_endpoints,2376
carnelian_mot_1ghz,exceptions,25
carnelian_mot_1ghz,hold_slack_ns,0.010173
carnelian_mot_1ghz,max_delays_ns,3.5
carnelian_mot_1ghz,period_ns,1
carnelian_mot_1ghz,power_mw,32.3675
carnelian_mot_1ghz,setup_slack_ns,0.047789
carnelian_mot_1ghz,synth_cells,52449
carnelian_mot_1ghz,timed_endpoints,46469
carnelian_mot_1ghz,wire_length_um,614395
carnelian_mot_1ghz_a1,bench_frame_cycles,29299
carnelian_mot_1ghz_a1,cell_area_um2,9083.06
carnelian_mot_1ghz_a1,core_area_um2,34020.1
carnelian_mot_1ghz_a1,die_area_um2,35676.6
carnelian_mot_1ghz_a1,excepted_endpoints,2376
carnelian_mot_1ghz_a1,exceptions,25
carnelian_mot_1ghz_a1,hold_slack_ns,0.010173
carnelian_mot_1ghz_a1,max_delays_ns,3.5
carnelian_mot_1ghz_a1,period_ns,1
carnelian_mot_1ghz_a1,power_mw,32.3733
carnelian_mot_1ghz_a1,setup_slack_ns,0.047789
carnelian_mot_1ghz_a1,synth_cells,53390
carnelian_mot_1ghz_a1,timed_endpoints,46473
carnelian_mot_1ghz_a1,wire_length_um,615982
carnelian_mot_1ghz_b0,bench_frame_cycles,29299
carnelian_mot_1ghz_b0,cell_area_um2,9168.79
carnelian_mot_1ghz_b0,core_area_um2,34020.1
carnelian_mot_1ghz_b0,die_area_um2,35676.6
carnelian_mot_1ghz_b0,excepted_endpoints,2376
carnelian_mot_1ghz_b0,exceptions,25
carnelian_mot_1ghz_b0,hold_slack_ns,0.007737
carnelian_mot_1ghz_b0,max_delays_ns,3.5
carnelian_mot_1ghz_b0,period_ns,1
carnelian_mot_1ghz_b0,power_mw,30.1169
carnelian_mot_1ghz_b0,setup_slack_ns,0.027449
carnelian_mot_1ghz_b0,synth_cells,53153
carnelian_mot_1ghz_b0,timed_endpoints,46577
carnelian_mot_1ghz_b0,wire_length_um,604444
carnelian_mot_a1,bench_frame_cycles,29299
carnelian_mot_a1,cell_area_um2,9036.17
carnelian_mot_a1,core_area_um2,34020.1
carnelian_mot_a1,die_area_um2,35676.6
carnelian_mot_a1,excepted_endpoints,2376
carnelian_mot_a1,exceptions,25
carnelian_mot_a1,hold_slack_ns,0.010557
carnelian_mot_a1,max_delays_ns,3.611
carnelian_mot_a1,period_ns,1.111
carnelian_mot_a1,power_mw,31.264
carnelian_mot_a1,setup_slack_ns,0.04705
carnelian_mot_a1,synth_cells,50970
carnelian_mot_a1,timed_endpoints,46473
carnelian_mot_a1,wire_length_um,599616
carnelian_mot_b0,bench_frame_cycles,29299
carnelian_mot_b0,cell_area_um2,9092.64
carnelian_mot_b0,core_area_um2,34020.1
carnelian_mot_b0,die_area_um2,35676.6
carnelian_mot_b0,excepted_endpoints,2376
carnelian_mot_b0,exceptions,25
carnelian_mot_b0,hold_slack_ns,0.007581
carnelian_mot_b0,max_delays_ns,3.611
carnelian_mot_b0,period_ns,1.111
carnelian_mot_b0,power_mw,29.3231
carnelian_mot_b0,setup_slack_ns,0.048885
carnelian_mot_b0,synth_cells,51451
carnelian_mot_b0,timed_endpoints,46577
carnelian_mot_b0,wire_length_um,604256
carnelian_mot_tall,bench_frame_cycles,29299
carnelian_mot_tall,cell_area_um2,9136.09
carnelian_mot_tall,core_area_um2,33935.1
carnelian_mot_tall,die_area_um2,35589.5
carnelian_mot_tall,excepted_endpoints,2376
carnelian_mot_tall,exceptions,25
carnelian_mot_tall,hold_slack_ns,0.008538
carnelian_mot_tall,max_delays_ns,3.611
carnelian_mot_tall,period_ns,1.111
carnelian_mot_tall,power_mw,29.3524
carnelian_mot_tall,setup_slack_ns,0.047112
carnelian_mot_tall,synth_cells,51451
carnelian_mot_tall,timed_endpoints,46569
carnelian_mot_tall,wire_length_um,616284
