name,figure,value
txg_req,bench_latency_24_lines_cycles,11
txg_req,bench_latency_24_lines_offset_cycles,12
txg_req,bench_latency_one_line_cycles,11
txg_req,bench_latency_short_cycles,11
txg_req,bench_request_idle_cycles,0
txg_req,bench_stream_gbps,61.42
txg_req,bench_stream_idle_cycles,0
txg_req,cell_area_um2,3300.71
txg_req,core_area_um2,13687.3
txg_req,die_area_um2,13946.1
txg_req,excepted_endpoints,0
txg_req,exceptions,2
txg_req,hold_slack_ns,0.005107
txg_req,period_ns,1.04167
txg_req,power_mw,36.1976
txg_req,setup_slack_ns,0.073386
txg_req,synth_cells,17764
txg_req,timed_endpoints,20414
txg_req,wire_length_um,153853
txg_req_eco,bench_latency_24_lines_cycles,11
txg_req_eco,bench_latency_24_lines_offset_cycles,12
txg_req_eco,bench_latency_one_line_cycles,11
txg_req_eco,bench_latency_short_cycles,11
txg_req_eco,bench_request_idle_cycles,0
txg_req_eco,bench_stream_gbps,64
txg_req_eco,bench_stream_idle_cycles,0
txg_req_eco,cell_area_um2,3300.71
txg_req_eco,core_area_um2,13687.3
txg_req_eco,die_area_um2,13946.1
txg_req_eco,excepted_endpoints,0
txg_req_eco,exceptions,2
txg_req_eco,hold_slack_ns,0.005107
txg_req_eco,period_ns,1
txg_req_eco,power_mw,36.9727
txg_req_eco,setup_slack_ns,0.043833
txg_req_eco,synth_cells,17764
txg_req_eco,timed_endpoints,20414
txg_req_eco,wire_length_um,153853
txg_slice,bench_latency_24_lines_cycles,11
txg_slice,bench_latency_24_lines_offset_cycles,12
txg_slice,bench_latency_one_line_cycles,11
txg_slice,bench_latency_short_cycles,11
txg_slice,bench_request_idle_cycles,0
txg_slice,bench_stream_gbps,61.42
txg_slice,bench_stream_idle_cycles,0
txg_slice,cell_area_um2,9043.14
txg_slice,core_area_um2,41215.6
txg_slice,die_area_um2,42115.3
txg_slice,excepted_endpoints,0
txg_slice,exceptions,2
txg_slice,hold_slack_ns,0.006847
txg_slice,period_ns,1.04167
txg_slice,power_mw,72.9761
txg_slice,setup_slack_ns,0.020602
txg_slice,synth_cells,41784
txg_slice,timed_endpoints,60018
txg_slice,wire_length_um,1.04218e+06
txg_slice_eco,bench_latency_24_lines_cycles,11
txg_slice_eco,bench_latency_24_lines_offset_cycles,12
txg_slice_eco,bench_latency_one_line_cycles,11
txg_slice_eco,bench_latency_short_cycles,11
txg_slice_eco,bench_request_idle_cycles,0
txg_slice_eco,bench_stream_gbps,64
txg_slice_eco,bench_stream_idle_cycles,0
txg_slice_eco,cell_area_um2,9043.14
txg_slice_eco,core_area_um2,41215.6
txg_slice_eco,die_area_um2,42115.3
txg_slice_eco,excepted_endpoints,0
txg_slice_eco,exceptions,2
txg_slice_eco,hold_slack_ns,0.006847
txg_slice_eco,period_ns,1
txg_slice_eco,power_mw,74.6304
txg_slice_eco,setup_slack_ns,0.010185
txg_slice_eco,synth_cells,41784
txg_slice_eco,timed_endpoints,60018
txg_slice_eco,wire_length_um,1.04218e+06
txg_top,bench_latency_24_lines_cycles,11
txg_top,bench_latency_24_lines_offset_cycles,12
txg_top,bench_latency_one_line_cycles,11
txg_top,bench_latency_short_cycles,11
txg_top,bench_request_idle_cycles,0
txg_top,bench_stream_gbps,61.42
txg_top,bench_stream_idle_cycles,0
txg_top,cell_area_um2,4590.6
txg_top,core_area_um2,272056
txg_top,die_area_um2,274452
txg_top,excepted_endpoints,240
txg_top,exceptions,10
txg_top,hold_slack_ns,0.007858
txg_top,max_delays_ns,1
txg_top,period_ns,1.04167
txg_top,power_mw,349.072
txg_top,setup_slack_ns,0.078718
txg_top,synth_cells,17517
txg_top,timed_endpoints,34808
txg_top,wire_length_um,765626
txg_top_eco,bench_latency_24_lines_cycles,11
txg_top_eco,bench_latency_24_lines_offset_cycles,12
txg_top_eco,bench_latency_one_line_cycles,11
txg_top_eco,bench_latency_short_cycles,11
txg_top_eco,bench_request_idle_cycles,0
txg_top_eco,bench_stream_gbps,64
txg_top_eco,bench_stream_idle_cycles,0
txg_top_eco,cell_area_um2,4698.49
txg_top_eco,core_area_um2,272056
txg_top_eco,die_area_um2,274452
txg_top_eco,excepted_endpoints,240
txg_top_eco,exceptions,10
txg_top_eco,hold_slack_ns,0.007225
txg_top_eco,max_delays_ns,1
txg_top_eco,period_ns,1
txg_top_eco,power_mw,22.6218
txg_top_eco,setup_slack_ns,0.042111
txg_top_eco,synth_cells,17563
txg_top_eco,timed_endpoints,34808
txg_top_eco,wire_length_um,761200
