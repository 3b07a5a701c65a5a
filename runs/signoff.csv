name,figure,value
fec_slice,bench_frame_cycles,1536
fec_slice,cell_area_um2,12860.8
fec_slice,coded_throughput_gbps,45.3418
fec_slice,core_area_um2,67217.4
fec_slice,die_area_um2,69616.7
fec_slice,excepted_endpoints,632
fec_slice,exceptions,18
fec_slice,hold_slack_ns,0.003538
fec_slice,max_delays_ns,14.941
fec_slice,period_ns,0.941
fec_slice,power_mw,143.886
fec_slice,setup_slack_ns,0.017871
fec_slice,synth_cells,64013
fec_slice,timed_endpoints,75934
fec_slice,wire_length_um,682241
