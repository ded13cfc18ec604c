name,figure,value
seedsnipe_fec,bench_codeword_cycles,12
seedsnipe_fec,bench_idle_end_ns,3304.1
seedsnipe_fec,bench_idle_start_ns,936.1
seedsnipe_fec,bench_latency_cycles,358
seedsnipe_fec,bench_power_end_ns,2154.88
seedsnipe_fec,bench_power_start_ns,466.57
seedsnipe_fec,cell_area_um2,15413.2
seedsnipe_fec,core_area_um2,93078.7
seedsnipe_fec,die_area_um2,95794.1
seedsnipe_fec,excepted_endpoints,4
seedsnipe_fec,exceptions,8
seedsnipe_fec,hold_slack_ns,0.008218
seedsnipe_fec,latency_spread_cycles,0
seedsnipe_fec,max_delays_ns,0.7407
seedsnipe_fec,period_ns,0.7407
seedsnipe_fec,power_mw,224.341
seedsnipe_fec,setup_slack_ns,0.025053
seedsnipe_fec,synth_cells,85360
seedsnipe_fec,timed_endpoints,80704
seedsnipe_fec,wire_length_um,1.09146e+06
seedsnipe_fec_c6,bench_codeword_cycles,12
seedsnipe_fec_c6,bench_idle_end_ns,3384.02
seedsnipe_fec_c6,bench_idle_start_ns,1016.02
seedsnipe_fec_c6,bench_latency_cycles,466
seedsnipe_fec_c6,bench_power_end_ns,2154.88
seedsnipe_fec_c6,bench_power_start_ns,546.49
seedsnipe_fec_c6,cell_area_um2,25808.5
seedsnipe_fec_c6,core_area_um2,154315
seedsnipe_fec_c6,die_area_um2,157730
seedsnipe_fec_c6,excepted_endpoints,4
seedsnipe_fec_c6,exceptions,8
seedsnipe_fec_c6,hold_slack_ns,0.005866
seedsnipe_fec_c6,latency_spread_cycles,0
seedsnipe_fec_c6,max_delays_ns,0.7407
seedsnipe_fec_c6,period_ns,0.7407
seedsnipe_fec_c6,power_mw,411.438
seedsnipe_fec_c6,setup_slack_ns,0.018184
seedsnipe_fec_c6,synth_cells,140297
seedsnipe_fec_c6,timed_endpoints,147104
seedsnipe_fec_c6,wire_length_um,1.99106e+06
seedsnipe_fec_c6_bypass,bench_codeword_cycles,12
seedsnipe_fec_c6_bypass,bench_idle_end_ns,3384.02
seedsnipe_fec_c6_bypass,bench_idle_start_ns,1016.02
seedsnipe_fec_c6_bypass,bench_latency_cycles,466
seedsnipe_fec_c6_bypass,bench_power_end_ns,2154.88
seedsnipe_fec_c6_bypass,bench_power_start_ns,546.49
seedsnipe_fec_c6_bypass,cell_area_um2,25819.9
seedsnipe_fec_c6_bypass,core_area_um2,154315
seedsnipe_fec_c6_bypass,die_area_um2,157730
seedsnipe_fec_c6_bypass,excepted_endpoints,4
seedsnipe_fec_c6_bypass,exceptions,8
seedsnipe_fec_c6_bypass,hold_slack_ns,0.005867
seedsnipe_fec_c6_bypass,latency_spread_cycles,0
seedsnipe_fec_c6_bypass,max_delays_ns,0.7407
seedsnipe_fec_c6_bypass,period_ns,0.7407
seedsnipe_fec_c6_bypass,power_mw,411.457
seedsnipe_fec_c6_bypass,setup_slack_ns,0.018168
seedsnipe_fec_c6_bypass,synth_cells,140382
seedsnipe_fec_c6_bypass,timed_endpoints,147120
seedsnipe_fec_c6_bypass,wire_length_um,1.99385e+06
