name,figure,value
cdec_viterbi,bench_millicycles_per_step,2000
cdec_viterbi,cell_area_um2,299098
cdec_viterbi,core_area_um2,591540
cdec_viterbi,die_area_um2,600400
cdec_viterbi,excepted_endpoints,0
cdec_viterbi,exceptions,7
cdec_viterbi,hold_slack_ns,0.059953
cdec_viterbi,period_ns,10
cdec_viterbi,power_mw,24.8917
cdec_viterbi,setup_slack_ns,1.33267
cdec_viterbi,synth_cells,13623
cdec_viterbi,timed_endpoints,20536
cdec_viterbi,wire_length_um,644447
gemshorn_cdec,bench_busy_from_ns,225153
gemshorn_cdec,bench_busy_to_ns,693593
gemshorn_cdec,bench_frame_latency_cycles,14444
gemshorn_cdec,bench_lowrate_millicycles_per_step,2062
gemshorn_cdec,bench_millicycles_per_step,2005
gemshorn_cdec,bench_sdc_during_msc_latency_cycles,14444
gemshorn_cdec,bench_sdc_qpsk_1_4_millicycles_per_step_outside_requirement,4040
gemshorn_cdec,cell_area_um2,1.8017e+06
gemshorn_cdec,core_area_um2,9.30366e+06
gemshorn_cdec,die_area_um2,1.43641e+07
gemshorn_cdec,excepted_endpoints,31020
gemshorn_cdec,exceptions,31
gemshorn_cdec,hold_slack_ns,0.05016
gemshorn_cdec,max_delays_ns,10
gemshorn_cdec,period_ns,10
gemshorn_cdec,setup_slack_ns,0.092693
gemshorn_cdec,synth_cells,178262
gemshorn_cdec,timed_endpoints,122191
gemshorn_cdec,wire_length_um,7.77205e+06
