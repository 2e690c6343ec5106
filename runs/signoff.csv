name,figure,value
rotuma_crf,bench_ack_relay_cycles,5
rotuma_crf,bench_cycles_per_write,65
rotuma_crf,bench_forward_latency_cycles,9
rotuma_crf,bench_traffic_end_ns,11992
rotuma_crf,bench_traffic_start_ns,2115
rotuma_crf,cell_area_um2,16986.3
rotuma_crf,core_area_um2,64282.6
rotuma_crf,die_area_um2,65840.9
rotuma_crf,excepted_endpoints,1004
rotuma_crf,exceptions,8
rotuma_crf,hold_slack_ns,0.010663
rotuma_crf,max_delays_ns,10.943
rotuma_crf,period_ns,0.943
rotuma_crf,power_mw,83.6579
rotuma_crf,setup_slack_ns,0.018998
rotuma_crf,synth_cells,87213
rotuma_crf,timed_endpoints,128404
rotuma_crf,wire_length_um,974570
