name,figure,value
rotuma_crf,bench_ack_relay_cycles,6
rotuma_crf,bench_cycles_per_write,65
rotuma_crf,bench_forward_latency_cycles,9
rotuma_crf,bench_traffic_end_ns,11854
rotuma_crf,bench_traffic_start_ns,1975
rotuma_crf,cell_area_um2,16343.6
rotuma_crf,core_area_um2,59906.4
rotuma_crf,die_area_um2,61411.1
rotuma_crf,excepted_endpoints,574
rotuma_crf,exceptions,8
rotuma_crf,hold_slack_ns,0.007345
rotuma_crf,max_delays_ns,10.943
rotuma_crf,period_ns,0.943
rotuma_crf,power_mw,80.9837
rotuma_crf,setup_slack_ns,0.003906
rotuma_crf,synth_cells,82454
rotuma_crf,timed_endpoints,101237
rotuma_crf,wire_length_um,905438
