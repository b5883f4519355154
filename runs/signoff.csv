name,figure,value
txg_req,bench_latency_24_lines_cycles,11
txg_req,bench_latency_24_lines_offset_cycles,12
txg_req,bench_latency_one_line_cycles,11
txg_req,bench_latency_short_cycles,11
txg_req,bench_stream_gbps,61.41
txg_req,bench_stream_idle_cycles,1
txg_req,cell_area_um2,2962.55
txg_req,core_area_um2,13369.3
txg_req,die_area_um2,13883.1
txg_req,excepted_endpoints,0
txg_req,exceptions,2
txg_req,hold_slack_ns,0.010593
txg_req,period_ns,1.04167
txg_req,power_mw,36.2125
txg_req,setup_slack_ns,0.078821
txg_req,synth_cells,15612
txg_req,timed_endpoints,18532
txg_req,wire_length_um,140160
txg_slice,bench_latency_24_lines_cycles,11
txg_slice,bench_latency_24_lines_offset_cycles,12
txg_slice,bench_latency_one_line_cycles,11
txg_slice,bench_latency_short_cycles,11
txg_slice,bench_stream_gbps,61.41
txg_slice,bench_stream_idle_cycles,1
txg_slice,cell_area_um2,9019.32
txg_slice,core_area_um2,41215.6
txg_slice,die_area_um2,42115.3
txg_slice,excepted_endpoints,0
txg_slice,exceptions,2
txg_slice,hold_slack_ns,0.005733
txg_slice,period_ns,1.04167
txg_slice,power_mw,71.9365
txg_slice,setup_slack_ns,0.019172
txg_slice,synth_cells,41475
txg_slice,timed_endpoints,60008
txg_slice,wire_length_um,1.04426e+06
